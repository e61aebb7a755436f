// Self-checking top-level testbench of the trajectory persistence engine.
`timescale 1ns/1ps

module tpe_tb;

  // INTERFACE VALUES
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_OFFSET_I    = 12'h004;
  localparam logic [11:0] REG_OFFSET_Q    = 12'h008;
  localparam logic [11:0] REG_GAIN_I      = 12'h00C;
  localparam logic [11:0] REG_GAIN_Q      = 12'h010;
  localparam logic [11:0] REG_SHIFT       = 12'h014;
  localparam logic [11:0] REG_DECAY       = 12'h018;
  localparam logic [11:0] REG_BIST_CTRL   = 12'h01C;
  localparam logic [11:0] REG_BIST_STATUS = 12'h020;
  localparam logic [31:0] ID_VALUE        = 32'h5450_0001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1054_0001;
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_BIST         = 4'b0010;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam int CLEAR_LIMIT   = 560;
  localparam int CLEAR_CYCLES  = 526;       // release outside test mode, hresetn high until the readies rise
  localparam int READ_LATENCY  = 8;
  localparam int LATENCY_LIMIT = 10;
  localparam int FRAME_LIMIT   = 8192;
  localparam int CONFIG_SETTLE = 64;
  localparam int QUIET_SETTLE  = 16;        // a write on an idle crossing
  localparam int QUIET_BEFORE  = 48;
  localparam int MARCH_CYCLES  = 10 * 512;
  localparam int BIST_STALL    = 400;       // readies low this long can only be a BIST run or its clear
  localparam real HCLK_PERIOD  = 20.0;
  localparam real TCK_PERIOD   = 40.0;
  localparam real SCAN_PERIOD  = 40.0;

  // BENCH STATE
  int forks_done;            // branches of a fork that have finished

  // PORTS
  logic        core_clk = 0;
  logic        rst_n = 0;
  logic        s_axis_tvalid = 0;
  wire         s_axis_tready;
  logic [31:0] s_axis_tdata = 0;
  logic        s_axis_tlast = 0;
  logic        line_req_valid = 0;
  wire         line_req_ready;
  logic [7:0]  line_req_y = 0;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tlast;
  logic        hclk = 0;
  logic        hresetn = 0;
  logic        hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0]  htrans = 0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 0;
  logic [31:0] hwdata = 0;
  logic        hready = 1;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  logic        tck = 0;
  logic        trst_n = 0;
  logic        tms = 1;
  logic        tdi = 0;
  wire         tdo;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;
  logic        scan_clk_top = 0;
  logic        scan_clk_part0 = 0;
  logic        scan_clk_part1 = 0;
  logic        scan_clk_part2 = 0;
  logic        scan_clk_part3 = 0;

  tpe_top dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .line_req_valid (line_req_valid),
    .line_req_ready (line_req_ready),
    .line_req_y     (line_req_y),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_clk_top   (scan_clk_top),
    .scan_clk_part0 (scan_clk_part0),
    .scan_clk_part1 (scan_clk_part1),
    .scan_clk_part2 (scan_clk_part2),
    .scan_clk_part3 (scan_clk_part3)
  );

  // RUN CONTROL
  string       test_name = "";
  longint unsigned seed = 1;
  real         core_period = 8.51;
  real         core_half = 4.255;
  real         core_drive = 1.0;
  real         hclk_drive = 2.0;
  real         tck_drive = 2.0;
  real         watchdog_ns = 2.0e6;
  bit          setup_done = 0;
  bit          core_running = 1;
  bit          hclk_running = 1;
  bit          tck_running = 1;
  bit          monitors_on = 0;
  int          errors = 0;
  string       first_error = "";

  bit finished = 0;
  int error_limit = 25;

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failed checks, first: %s", errors, first_error);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    if (errors == 1) first_error = message;
    $display("ERROR [%0.1f ns] %s", $realtime, message);
    if (errors >= error_limit) finish_run();
  endfunction

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction

  function automatic void phase(string message);
    $display("[%0.0f ns] %s", $realtime, message);
  endfunction

  // The generator is the bench's own, so a run repeats exactly for one +seed whatever reseeds $urandom.
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span = int'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic real random_unit();
    return real'(random_word()) / 4294967296.0;
  endfunction

  // CLOCKS
  initial begin : core_clock
    wait (setup_done);
    forever begin
      wait (core_running);
      #(core_half) core_clk = 1;
      #(core_half) core_clk = 0;
    end
  end

  real hclk_phase = 0.0;
  real tck_phase = 0.0;

  initial begin : ahb_clock
    wait (setup_done);
    #(hclk_phase);
    forever begin
      wait (hclk_running);
      #(HCLK_PERIOD / 2) hclk = 1;
      #(HCLK_PERIOD / 2) hclk = 0;
    end
  end

  initial begin : test_clock
    wait (setup_done);
    #(tck_phase);
    forever begin
      wait (tck_running);
      #(TCK_PERIOD / 2) tck = 1;
      #(TCK_PERIOD / 2) tck = 0;
    end
  end

  initial begin : watchdog
    wait (setup_done);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // REFERENCE MODEL
  typedef struct packed {
    logic [15:0] offset_i;
    logic [15:0] offset_q;
    logic [15:0] gain_i;
    logic [15:0] gain_q;
    logic [4:0]  shift;
    logic [3:0]  decay;
  } config_t;

  function automatic config_t reset_config();
    config_t value;
    value.offset_i = 16'h8000;
    value.offset_q = 16'h8000;
    value.gain_i = 16'd1;
    value.gain_q = 16'd1;
    value.shift = 5'd8;
    value.decay = 4'd0;
    return value;
  endfunction

  function automatic config_t direct_config();
    config_t value = reset_config();
    value.offset_i = 16'd0;
    value.offset_q = 16'd0;
    value.shift = 5'd0;
    return value;
  endfunction

  config_t cfg_ahb = reset_config();     // register contents
  config_t cfg_core = reset_config();    // snapshot that the core uses
  config_t cfg_other = reset_config();   // second candidate while a snapshot is in flight

  logic [7:0] image      [256][256];     // exact counts, [y][x]
  logic [7:0] count_low  [256][256];     // bounds for words read during drawing
  logic [7:0] count_high [256][256];
  bit         dirty      [256];
  int         ambiguous_at [256][256];   // 1 + index of the ambiguous sample that may hit the pixel
  bit         pixel_used [256][256];
  longint     increments = 0;
  longint     samples_accepted = 0;
  int         epoch = 0;

  bit         trajectory_open = 0;
  longint     last_x = 0;
  longint     last_y = 0;

  function automatic longint map_axis(logic [15:0] value, logic [15:0] offset, logic [15:0] gain,
                                      logic [4:0] shift);
    longint difference;
    longint product;
    difference = longint'($signed(value)) - longint'($signed(offset));
    product = difference * longint'($signed(gain));
    return product >>> shift;
  endfunction

  function automatic void hit(longint x, longint y);
    if (x < 0 || x > 255 || y < 0 || y > 255) return;
    increments++;
    if (image[int'(y)][int'(x)] != 8'd255) image[int'(y)][int'(x)] += 8'd1;
    if (count_high[int'(y)][int'(x)] != 8'd255) count_high[int'(y)][int'(x)] += 8'd1;
    dirty[int'(y)] = 1;
  endfunction

  // floor((2 n minor + major) / (2 major)) needs up to 66 bits for 32-bit coordinates
  function automatic longint minor_offset(longint n, longint minor, longint major);
    logic [127:0] numerator;
    logic [127:0] denominator;
    logic [127:0] quotient;
    numerator = 128'(2) * 128'(n) * 128'(minor) + 128'(major);
    denominator = 128'(2) * 128'(major);
    quotient = numerator / denominator;
    return longint'(quotient[63:0]);
  endfunction

  function automatic longint larger(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic longint smaller(longint a, longint b);
    return a < b ? a : b;
  endfunction

  // Only the n for which the major coordinate is inside 0..255 are visited.
  function automatic void draw_segment(longint x0, longint y0, longint x1, longint y1);
    longint dx = x1 - x0;
    longint dy = y1 - y0;
    longint size_x = dx < 0 ? -dx : dx;
    longint size_y = dy < 0 ? -dy : dy;
    longint steps = larger(size_x, size_y);
    longint sign_x = dx < 0 ? -1 : 1;
    longint sign_y = dy < 0 ? -1 : 1;
    longint first;
    longint last;
    if (steps == 0) begin
      hit(x1, y1);
      return;
    end
    if (size_x >= size_y) begin
      if (sign_x > 0) begin
        first = larger(1, -x0);
        last = smaller(steps, 255 - x0);
      end else begin
        first = larger(1, x0 - 255);
        last = smaller(steps, x0);
      end
      for (longint n = first; n <= last; n++) begin
        hit(x0 + sign_x * n, y0 + sign_y * minor_offset(n, size_y, steps));
      end
    end else begin
      if (sign_y > 0) begin
        first = larger(1, -y0);
        last = smaller(steps, 255 - y0);
      end else begin
        first = larger(1, y0 - 255);
        last = smaller(steps, y0);
      end
      for (longint n = first; n <= last; n++) begin
        hit(x0 + sign_x * minor_offset(n, size_x, steps), y0 + sign_y * n);
      end
    end
  endfunction

  // h(y) of the image organization, which with x[1:0] picks the partition
  function automatic logic [1:0] row_hash(int y);
    logic [7:0] row = 8'(y);
    return row[3:2] ^ {row[4], row[5]} ^ row[7:6];
  endfunction

  function automatic logic [7:0] decayed(logic [7:0] count, logic [3:0] k);
    logic [7:0] step;
    if (k == 0 || count == 0) return count;
    step = count >> k;
    if (step == 0) step = 1;
    return count - step;
  endfunction

  // AMBIGUOUS SAMPLES
  // While a snapshot crosses, one-sample trajectories are sent whose two candidate pixels belong to no other sample.
  bit     ambiguous_on = 0;
  bit     settles_on_new = 1;                 // late samples use cfg_other, else cfg_core
  real    new_snapshot_after = 1.0e12;
  int     ambiguous_old_x[$];
  int     ambiguous_old_y[$];
  int     ambiguous_new_x[$];
  int     ambiguous_new_y[$];
  real    ambiguous_time[$];
  int     ambiguous_seen_old[$];
  int     ambiguous_seen_new[$];
  real    switch_time[$];                     // data phases of writes that alternate the two configurations
  bit     switch_to_new[$];

  function automatic void ambiguous_sample(logic [31:0] data, bit tlast, real accept_time);
    longint old_x = map_axis(data[15:0], cfg_core.offset_i, cfg_core.gain_i, cfg_core.shift);
    longint old_y = map_axis(data[31:16], cfg_core.offset_q, cfg_core.gain_q, cfg_core.shift);
    longint new_x = map_axis(data[15:0], cfg_other.offset_i, cfg_other.gain_i, cfg_other.shift);
    longint new_y = map_axis(data[31:16], cfg_other.offset_q, cfg_other.gain_q, cfg_other.shift);
    int index = ambiguous_old_x.size();
    if (trajectory_open || !tlast) begin
      fail("bench: an ambiguous sample must be a one-sample trajectory");
      return;
    end
    if (old_x == new_x && old_y == new_y) begin
      hit(old_x, old_y);
      return;
    end
    if (old_x < 0 || old_x > 255 || old_y < 0 || old_y > 255 || new_x < 0 || new_x > 255 || new_y < 0 || new_y > 255) begin
      fail("bench: ambiguous sample outside the window");
      return;
    end
    if (ambiguous_at[int'(old_y)][int'(old_x)] != 0 || ambiguous_at[int'(new_y)][int'(new_x)] != 0) begin
      fail("bench: ambiguous candidates overlap");
      return;
    end
    ambiguous_old_x.push_back(int'(old_x));
    ambiguous_old_y.push_back(int'(old_y));
    ambiguous_new_x.push_back(int'(new_x));
    ambiguous_new_y.push_back(int'(new_y));
    ambiguous_time.push_back(accept_time);
    ambiguous_seen_old.push_back(-1);
    ambiguous_seen_new.push_back(-1);
    ambiguous_at[int'(old_y)][int'(old_x)] = index + 1;
    ambiguous_at[int'(new_y)][int'(new_x)] = index + 1;
    dirty[int'(old_y)] = 1;
    dirty[int'(new_y)] = 1;
  endfunction

  function automatic void ambiguous_seen(int x, int y, int value);
    int index = ambiguous_at[y][x] - 1;
    if (ambiguous_old_x[index] == x && ambiguous_old_y[index] == y) ambiguous_seen_old[index] = value;
    else ambiguous_seen_new[index] = value;
  endfunction

  // With switches listed, a sample accepted more than QUIET_SETTLE cycles after a switch must use the configuration
  // that the switch wrote, and the latest sample on the configuration before it gives the switch's lag.
  function automatic void resolve_ambiguous();
    int old_count;
    int new_count;
    int old_step;
    int new_step;
    int late = 0;
    int moved = 0;
    int wanted;
    int last_switch;
    real settled_at;
    real lag;
    real lag_most = 0;
    for (int k = 0; k < ambiguous_old_x.size(); k++) begin
      if (ambiguous_seen_old[k] < 0 || ambiguous_seen_new[k] < 0) begin
        fail($sformatf("bench: ambiguous sample %0d was not read back", k));
        continue;
      end
      old_count = image[ambiguous_old_y[k]][ambiguous_old_x[k]];
      new_count = image[ambiguous_new_y[k]][ambiguous_new_x[k]];
      old_step = ambiguous_seen_old[k] - old_count;
      new_step = ambiguous_seen_new[k] - new_count;
      wanted = -1;
      settled_at = new_snapshot_after;
      if (ambiguous_time[k] > new_snapshot_after) wanted = settles_on_new;
      last_switch = -1;
      foreach (switch_time[n]) if (switch_time[n] <= ambiguous_time[k]) last_switch = n;
      if (last_switch >= 0) begin
        settled_at = switch_time[last_switch] + QUIET_SETTLE * core_period;
        wanted = ambiguous_time[k] > settled_at ? int'(switch_to_new[last_switch]) : -1;
        if (new_step == int'(!switch_to_new[last_switch])) begin
          lag = ambiguous_time[k] - switch_time[last_switch];
          if (lag > lag_most) lag_most = lag;
        end
      end
      if (old_step < 0 || new_step < 0 || old_step + new_step != 1) begin
        fail($sformatf("sample %0d accepted at %0.1f ns: pixel (%0d,%0d) under the old configuration rose by %0d and (%0d,%0d) under the new one by %0d, expected one of them by 1",
                       k, ambiguous_time[k], ambiguous_old_x[k], ambiguous_old_y[k], old_step,
                       ambiguous_new_x[k], ambiguous_new_y[k], new_step));
      end else if (wanted >= 0 && new_step != wanted) begin
        fail($sformatf("sample %0d accepted at %0.1f ns, after %0.1f ns, was mapped with the configuration written earlier",
                       k, ambiguous_time[k], settled_at));
      end
      if (wanted >= 0) late++;
      if (new_step == 1) moved++;
      image[ambiguous_old_y[k]][ambiguous_old_x[k]] = 8'(ambiguous_seen_old[k]);
      image[ambiguous_new_y[k]][ambiguous_new_x[k]] = 8'(ambiguous_seen_new[k]);
      ambiguous_at[ambiguous_old_y[k]][ambiguous_old_x[k]] = 0;
      ambiguous_at[ambiguous_new_y[k]][ambiguous_new_x[k]] = 0;
    end
    if (late == 0 && ambiguous_old_x.size() > 0) fail("bench: no ambiguous sample was accepted after the settling time");
    phase($sformatf("  %0d samples around the change, %0d on the new configuration, %0d of them past the settling time",
                    ambiguous_old_x.size(), moved, late));
    if (switch_time.size() > 0) begin
      phase($sformatf("  %0d writes, the last sample on the earlier configuration accepted %0.1f ns (%0.1f cycles) after a data phase",
                      switch_time.size(), lag_most, lag_most / core_period));
    end
    switch_time.delete();
    switch_to_new.delete();
    ambiguous_old_x.delete();
    ambiguous_old_y.delete();
    ambiguous_new_x.delete();
    ambiguous_new_y.delete();
    ambiguous_time.delete();
    ambiguous_seen_old.delete();
    ambiguous_seen_new.delete();
  endfunction

  // Edge by which every accepted sample has surely been drawn: two pixels a cycle, and the specified clipping time
  // for a segment with an end point outside the window.
  longint drawn_by = 0;

  function automatic bit outside(longint x, longint y);
    return x < 0 || x > 255 || y < 0 || y > 255;
  endfunction

  function automatic longint model_sample(logic [31:0] data, bit tlast, real accept_time, longint at_edge);
    longint earlier = increments;
    longint x;
    longint y;
    longint work;
    samples_accepted++;
    if (ambiguous_on) begin
      ambiguous_sample(data, tlast, accept_time);
      drawn_by = larger(drawn_by, at_edge) + 2;
      return increments - earlier;
    end
    x = map_axis(data[15:0], cfg_core.offset_i, cfg_core.gain_i, cfg_core.shift);
    y = map_axis(data[31:16], cfg_core.offset_q, cfg_core.gain_q, cfg_core.shift);
    if (trajectory_open) draw_segment(last_x, last_y, x, y);
    else hit(x, y);
    work = 2 + (increments - earlier + 1) / 2;
    if (trajectory_open && (outside(x, y) || outside(last_x, last_y))) work += 300;
    drawn_by = larger(drawn_by, at_edge) + work;
    last_x = x;
    last_y = y;
    trajectory_open = !tlast;
    return increments - earlier;
  endfunction

  function automatic void bounds_from_image();
    for (int y = 0; y < 256; y++) begin
      for (int x = 0; x < 256; x++) begin
        count_low[y][x] = image[y][x];
        count_high[y][x] = image[y][x];
      end
    end
  endfunction

  function automatic void wipe_image();
    for (int y = 0; y < 256; y++) begin
      for (int x = 0; x < 256; x++) begin
        image[y][x] = 0;
        count_low[y][x] = 0;
      end
    end
    epoch++;
  endfunction

  // READ EXPECTATIONS
  localparam int RING = 16;
  int         request_y     [RING];
  bit         request_exact [RING];
  int         request_epoch [RING];
  longint     request_edge  [RING];
  logic [7:0] expected_line [RING][256];
  int         request_head = 0;
  int         request_tail = 0;
  int         word_index = 0;
  int         lines_done = 0;
  longint     words_done = 0;
  bit         read_exact = 1;
  longint     first_word_edge = -1;    // of the request at the head
  longint     last_word_edge = -1;
  int         frame_mark = -1;
  longint     frame_first_edge = -1;
  longint     frame_last_edge = -1;
  longint     latency_edges[$];
  longint     rise_edges[$];
  bit         rise_watch = 0;
  longint     rise_request_edge = 0;
  int         word_errors = 0;
  bit         decay_open [256];          // lines decayed with either of two values, read back unchecked
  logic [7:0] line_seen  [256][256];
  bit         record_handshakes = 0;
  real        handshake_time[$];

  function automatic void on_request(int y, longint at_edge);
    int slot;
    if (request_tail - request_head >= RING) begin
      fail("bench: too many requests outstanding");
      return;
    end
    slot = request_tail % RING;
    request_y[slot] = y;
    request_exact[slot] = read_exact;
    request_epoch[slot] = epoch;
    request_edge[slot] = at_edge;
    if (record_handshakes) handshake_time.push_back($realtime + core_half);
    if (read_exact) begin
      for (int x = 0; x < 256; x++) begin
        expected_line[slot][x] = image[y][x];
        image[y][x] = decayed(image[y][x], cfg_core.decay);
      end
    end else if (cfg_core.decay != 0) begin
      fail("bench: words read during drawing are bounded only with DECAY.K = 0");
    end
    request_tail++;
  endfunction

  function automatic void on_word(logic [63:0] data, bit tlast, longint at_edge);
    int slot;
    int y;
    int x;
    int value;
    if (request_head == request_tail) begin
      fail($sformatf("m_axis word 0x%016h with no line request outstanding", data));
      return;
    end
    slot = request_head % RING;
    y = request_y[slot];
    if (tlast != (word_index == 31)) begin
      fail($sformatf("line %0d word %0d: m_axis_tlast is %0d", y, word_index, tlast));
    end
    for (int lane = 0; lane < 8; lane++) begin
      x = 8 * word_index + lane;
      value = int'(data[8 * lane +: 8]);
      if (ambiguous_at[y][x] != 0) begin
        ambiguous_seen(x, y, value);
      end else if (decay_open[y]) begin
        line_seen[y][x] = 8'(value);
      end else if (request_exact[slot]) begin
        if (value != int'(expected_line[slot][x])) begin
          word_errors++;
          fail($sformatf("line %0d word %0d lane %0d, pixel (%0d,%0d): expected %0d, seen %0d",
                         y, word_index, lane, x, y, expected_line[slot][x], value));
        end
      end else begin
        if (value < int'(count_low[y][x]) || value > int'(count_high[y][x])) begin
          word_errors++;
          fail($sformatf("line %0d word %0d lane %0d, pixel (%0d,%0d) read during drawing: expected %0d to %0d, seen %0d",
                         y, word_index, lane, x, y, count_low[y][x], count_high[y][x], value));
        end else if (request_epoch[slot] == epoch && value > int'(count_low[y][x])) begin
          count_low[y][x] = 8'(value);
        end
      end
    end
    if (word_index == 0) begin
      first_word_edge = at_edge;
      latency_edges.push_back(at_edge - request_edge[slot]);
      if (lines_done == frame_mark) frame_first_edge = at_edge;
    end
    last_word_edge = at_edge;
    words_done++;
    word_index++;
    if (word_index == 32) begin
      word_index = 0;
      request_head++;
      if (lines_done == frame_mark + 255) frame_last_edge = at_edge;
      lines_done++;
    end
  endfunction

  function automatic int requests_outstanding();
    return request_tail - request_head;
  endfunction

  // CORE-SIDE STIMULUS AND MONITORS
  localparam int GENERATOR_OFF = 0;
  localparam int GENERATOR_POINTS = 1;
  localparam int GENERATOR_RAW = 2;

  typedef struct packed {
    logic [31:0] data;
    logic        last;
  } sample_t;

  sample_t sample_queue[$];
  int      line_queue[$];
  int      generator = GENERATOR_OFF;
  int      box_x_min = 0;
  int      box_x_max = 255;
  int      box_y_min = 0;
  int      box_y_max = 255;
  int      tlast_percent = 0;
  int      valid_gap_percent = 0;
  int      request_gap_percent = 0;
  int      stall_percent = 0;

  longint  cycle = 0;
  bit      sample_present = 0;
  bit      request_present = 0;
  bit      sample_taken = 0;
  bit      request_taken = 0;
  bit      request_on_idle = 0;       // the coming handshake finds every earlier line sent and no BIST run ahead
  bit      ready_return_due = 0;
  bit      core_in_reset = 1;
  longint  reset_cycles = 0;
  bit      release_exact = 0;         // the readies must rise CLEAR_CYCLES or one more after the release
  bit      hold_valid = 0;
  logic [63:0] hold_data = 0;
  bit      hold_last = 0;
  longint  last_accept_edge = 0;
  longint  sample_low_run = 0;
  longint  request_low_run = 0;
  bit      bist_pending = 0;
  longint  bist_stall = 0;
  bit      rate_on = 0;
  longint  rate_edges[$];
  longint  rate_increments[$];
  longint  longest_accept_gap = 0;

  function automatic bit point_sample(int x, int y, output logic [31:0] data);
    longint i_value;
    longint q_value;
    longint spread;
    if (cfg_core.gain_i != 16'd1 || cfg_core.gain_q != 16'd1) return 0;
    spread = (longint'(1) << cfg_core.shift) - 1;
    i_value = longint'($signed(cfg_core.offset_i)) + (longint'(x) << cfg_core.shift) + (longint'(random_word()) & spread);
    q_value = longint'($signed(cfg_core.offset_q)) + (longint'(y) << cfg_core.shift) + (longint'(random_word()) & spread);
    if (i_value < -32768 || i_value > 32767 || q_value < -32768 || q_value > 32767) return 0;
    data = {q_value[15:0], i_value[15:0]};
    return 1;
  endfunction

  function automatic logic [31:0] point_data(int x, int y);
    logic [31:0] data;
    if (!point_sample(x, y, data)) begin
      fail($sformatf("bench: no sample maps to (%0d,%0d) in the present configuration", x, y));
      data = 0;
    end
    return data;
  endfunction

  function automatic bit next_sample(output logic [31:0] data, output logic last);
    sample_t entry;
    if (sample_queue.size() > 0) begin
      entry = sample_queue.pop_front();
      data = entry.data;
      last = entry.last;
      return 1;
    end
    if (generator == GENERATOR_POINTS) begin
      data = point_data(random_range(box_x_min, box_x_max), random_range(box_y_min, box_y_max));
      last = chance(tlast_percent);
      return 1;
    end
    if (generator == GENERATOR_RAW) begin
      data = random_word();
      last = chance(tlast_percent);
      return 1;
    end
    data = 0;
    last = 0;
    return 0;
  endfunction

  function automatic void drive_core();
    logic [31:0] data;
    logic last;
    if (sample_taken) sample_present = 0;
    if (request_taken) request_present = 0;
    if (!rst_n || test_mode) begin
      sample_present = 0;
      request_present = 0;
    end else begin
      if (!sample_present && !chance(valid_gap_percent)) begin
        if (next_sample(data, last)) begin
          sample_present = 1;
          s_axis_tdata = data;
          s_axis_tlast = last;
        end
      end
      if (!request_present && line_queue.size() > 0 && !chance(request_gap_percent)) begin
        request_present = 1;
        line_req_y = 8'(line_queue.pop_front());
      end
    end
    s_axis_tvalid = sample_present;
    if (!sample_present) begin
      s_axis_tdata = random_word();
      s_axis_tlast = random_word() % 2 == 1;
    end
    line_req_valid = request_present;
    if (!request_present) line_req_y = 8'(random_word());
    m_axis_tready = !chance(stall_percent);
  endfunction

  function automatic void model_core_reset();
    for (int y = 0; y < 256; y++) begin
      for (int x = 0; x < 256; x++) begin
        image[y][x] = 0;
        count_low[y][x] = 0;
        count_high[y][x] = 0;
      end
    end
    epoch++;
    trajectory_open = 0;
    drawn_by = 0;
    request_head = request_tail;
    word_index = 0;
    hold_valid = 0;
    bist_pending = 0;
  endfunction

  function automatic void sample_core();
    longint at_edge = cycle + 1;
    longint accepted;
    real accept_time = $realtime + core_half;
    if (!rst_n) begin
      if (!core_in_reset) model_core_reset();
      core_in_reset = 1;
      reset_cycles++;
      sample_taken = 0;
      request_taken = 0;
      ready_return_due = 0;
      sample_low_run = 0;
      request_low_run = 0;
      if (monitors_on && !test_mode) begin
        if (s_axis_tready) fail("s_axis_tready high while rst_n is low");
        if (line_req_ready) fail("line_req_ready high while rst_n is low");
        if (m_axis_tvalid && reset_cycles > 1) fail("m_axis_tvalid high while rst_n is low");
      end
      return;
    end
    core_in_reset = 0;
    reset_cycles = 0;
    if (!monitors_on || test_mode) return;

    // m_axis rules
    if (hold_valid) begin
      if (!m_axis_tvalid) fail("m_axis_tvalid fell before its word was taken");
      else if (m_axis_tdata != hold_data || m_axis_tlast != hold_last) begin
        fail($sformatf("m_axis word changed while stalled: 0x%016h/%0d became 0x%016h/%0d",
                       hold_data, hold_last, m_axis_tdata, m_axis_tlast));
      end
    end
    hold_valid = m_axis_tvalid && !m_axis_tready;
    hold_data = m_axis_tdata;
    hold_last = m_axis_tlast;
    if (m_axis_tvalid && requests_outstanding() == 0) fail("m_axis_tvalid high with no line request outstanding");
    if (rise_watch && m_axis_tvalid) begin
      rise_edges.push_back(cycle - rise_request_edge);
      rise_watch = 0;
    end

    // line_req_ready after a handshake
    if (request_taken && line_req_ready) fail("line_req_ready high in the cycle after an accepted line request");
    if (ready_return_due && !line_req_ready) fail("line_req_ready still low two cycles after a request on an idle engine");
    ready_return_due = request_taken && request_on_idle;

    // BIST quiesce seen at the readies
    if (bist_pending && (s_axis_tready || line_req_ready)
        && (sample_low_run >= BIST_STALL || request_low_run >= BIST_STALL)) begin
      bist_stall = larger(sample_low_run, request_low_run);
      bist_pending = 0;
      wipe_image();
    end
    sample_low_run = s_axis_tready ? 0 : sample_low_run + 1;
    request_low_run = line_req_ready ? 0 : request_low_run + 1;

    // transfers at the coming edge
    sample_taken = s_axis_tvalid && s_axis_tready;
    request_taken = line_req_valid && line_req_ready;
    request_on_idle = requests_outstanding() == 0 && !m_axis_tvalid && !bist_pending;
    if (sample_taken) begin
      accepted = model_sample(s_axis_tdata, s_axis_tlast, accept_time, at_edge);
      if (rate_on) begin
        rate_edges.push_back(at_edge);
        rate_increments.push_back(accepted);
      end
      if (rate_on && last_accept_edge > 0) longest_accept_gap = larger(longest_accept_gap, at_edge - last_accept_edge);
      last_accept_edge = at_edge;
    end
    if (request_taken) begin
      if (requests_outstanding() == 0 && !m_axis_tvalid) begin
        rise_watch = 1;
        rise_request_edge = at_edge;
      end
      on_request(int'(line_req_y), at_edge);
    end
    if (m_axis_tvalid && m_axis_tready) on_word(m_axis_tdata, m_axis_tlast, at_edge);
  endfunction

  initial begin : core_side
    wait (setup_done);
    forever begin
      @(posedge core_clk);
      cycle++;
      #(core_drive);
      drive_core();
      @(negedge core_clk);
      sample_core();
    end
  end

  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_after_drive();
    @(posedge core_clk);
    #(core_drive + 0.01);
  endtask

  task automatic wait_samples_sent(int limit);
    int waited = 0;
    generator = GENERATOR_OFF;
    while ((sample_queue.size() > 0 || sample_present) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("samples still waiting after %0d cycles (s_axis_tready stuck low?)", limit));
    wait_after_drive();
  endtask

  task automatic drain(int cycles);
    wait_samples_sent(20000);
    while (cycle < drawn_by) @(posedge core_clk);
    wait_core(cycles);
  endtask

  task automatic wait_reads(int limit);
    int waited = 0;
    while ((line_queue.size() > 0 || request_present || requests_outstanding() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("line reads unfinished after %0d cycles: %0d queued, %0d outstanding, word %0d, line_req_ready %0d, m_axis_tvalid %0d",
                     limit, line_queue.size() + request_present, requests_outstanding(), word_index, line_req_ready,
                     m_axis_tvalid));
    end
    wait_after_drive();
  endtask

  task automatic read_lines(int lines[$]);
    read_exact = 1;
    foreach (lines[k]) line_queue.push_back(lines[k]);
    wait_reads(200 + lines.size() * 4000 / (100 - (stall_percent > 95 ? 95 : stall_percent)));
    foreach (lines[k]) dirty[lines[k]] = 0;
  endtask

  task automatic read_dirty(int extra);
    int lines[$];
    for (int y = 0; y < 256; y++) begin
      if (dirty[y]) lines.push_back(y);
    end
    repeat (extra) lines.push_back(random_range(0, 255));
    phase($sformatf("  reading back %0d lines", lines.size()));
    read_lines(lines);
  endtask

  task automatic read_all_lines();
    int lines[$];
    for (int y = 0; y < 256; y++) lines.push_back(y);
    phase("  reading back all 256 lines");
    read_lines(lines);
  endtask

  task automatic read_box(int y_min, int y_max);
    int lines[$];
    for (int y = y_min; y <= y_max; y++) lines.push_back(y);
    read_lines(lines);
  endtask

  // readies after a core reset, counted in core_clk edges from the release
  task automatic wait_engine_ready(longint release_cycle, int limit, string what);
    longint edges;
    while (1) begin
      @(negedge core_clk);
      if (!hresetn) release_exact = 0;
      if (s_axis_tready && line_req_ready) break;
      if (cycle - release_cycle > limit + 3000) break;
    end
    edges = cycle - release_cycle;
    if (!(s_axis_tready && line_req_ready)) begin
      fail($sformatf("%s: readies still low %0d cycles after the release", what, edges));
    end else if (edges > limit) begin
      fail($sformatf("%s: readies rose %0d core_clk cycles after the release, limit %0d", what, edges, limit));
    end else if (release_exact && (edges < CLEAR_CYCLES || edges > CLEAR_CYCLES + 1)) begin
      fail($sformatf("%s: readies rose %0d core_clk cycles after the release, expected %0d or %0d", what, edges,
                     CLEAR_CYCLES, CLEAR_CYCLES + 1));
    end else begin
      phase($sformatf("  %s: readies high %0d cycles after the release", what, edges));
    end
    wait_after_drive();
  endtask

  task automatic wait_readies(int limit, string what);
    int waited = 0;
    while (1) begin
      @(negedge core_clk);
      if (s_axis_tready && line_req_ready) break;
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: readies still low after %0d cycles", what, limit));
        break;
      end
    end
    wait_after_drive();
  endtask

  // last falling edge of core_clk at which each ready was high
  real sample_ready_seen = 0;
  real request_ready_seen = 0;

  initial begin : ready_watch
    wait (setup_done);
    forever begin
      @(negedge core_clk);
      if (s_axis_tready) sample_ready_seen = $realtime;
      if (line_req_ready) request_ready_seen = $realtime;
    end
  end

  // A BIST command needs no edge of its source clock after the one that takes it. With the core ready, both readies
  // fall at most COMMAND_EDGES rising edges of core_clk after that edge.
  localparam int COMMAND_EDGES = 6;

  task automatic check_readies_fall(real command_edge, string when);
    real last_high;
    int edges;
    while ($realtime < command_edge + (COMMAND_EDGES + 1) * core_period) @(posedge core_clk);
    @(negedge core_clk);
    #0.01;
    last_high = sample_ready_seen > request_ready_seen ? sample_ready_seen : request_ready_seen;
    edges = int'($ceil((last_high + core_half - command_edge) / core_period - 0.001));
    if (s_axis_tready || line_req_ready) begin
      fail($sformatf("%s: readies still high %0.1f ns after the command edge at %0.1f ns (s_axis_tready %0d, line_req_ready %0d), limit %0d core_clk cycles",
                     when, $realtime - command_edge, command_edge, s_axis_tready, line_req_ready, COMMAND_EDGES));
    end else if (last_high < command_edge - core_period) begin
      fail($sformatf("bench: %s: readies already low before the command edge", when));
    end else if (edges > COMMAND_EDGES) begin
      fail($sformatf("%s: readies fell at core_clk edge %0d after the command edge, limit %0d", when, edges,
                     COMMAND_EDGES));
    end else begin
      phase($sformatf("  %s: readies low from core_clk edge %0d after the command edge", when, edges));
    end
  endtask

  // RESETS
  real    rst_n_release = 0;
  real    hresetn_release = 0;
  longint rst_n_release_cycle = 0;
  longint hresetn_release_cycle = 0;

  function automatic real rst_n_minimum();
    return larger(longint'(4.0 * core_period * 1000.0), longint'(3.0 * HCLK_PERIOD * 1000.0)) / 1000.0;
  endfunction

  // assert inside the high phase of core_clk, after the drive, so that no handshake is pending
  task automatic assert_rst_n();
    @(posedge core_clk);
    #(core_drive + 0.05 + random_unit() * (core_half - core_drive - 0.1));
    rst_n = 0;
  endtask

  task automatic release_rst_n();
    rst_n = 1;
    release_exact = hresetn && !test_mode;
    rst_n_release = $realtime;
    rst_n_release_cycle = cycle;
  endtask

  task automatic pulse_rst_n();
    assert_rst_n();
    #(rst_n_minimum());
    release_rst_n();
  endtask

  task automatic assert_hresetn();
    hresetn = 0;
  endtask

  // released in step with hclk, after at least two periods
  task automatic release_hresetn(real asserted_at);
    while (1) begin
      @(posedge hclk);
      if ($realtime + hclk_drive - asserted_at >= 2 * HCLK_PERIOD) break;
    end
    #(hclk_drive);
    hresetn = 1;
    hresetn_release = $realtime;
    hresetn_release_cycle = cycle;
    cfg_ahb = reset_config();
  endtask

  task automatic pulse_hresetn();
    real asserted_at;
    #(random_unit() * HCLK_PERIOD);
    assert_hresetn();
    asserted_at = $realtime;
    release_hresetn(asserted_at);
  endtask

  // MODEL OF THE AHB REGISTERS
  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address & 12'hFFC)
      REG_OFFSET_I, REG_OFFSET_Q, REG_GAIN_I, REG_GAIN_Q: return 32'h0000_FFFF;
      REG_SHIFT: return 32'h0000_001F;
      REG_DECAY: return 32'h0000_000F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] lane_mask(logic [11:0] address, logic [2:0] size);
    case (size)
      3'd0: return 32'hFF << (8 * address[1:0]);
      3'd1: return 32'hFFFF << (16 * address[1]);
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] register_value(config_t c, logic [11:0] address);
    case (address & 12'hFFC)
      REG_ID: return ID_VALUE;
      REG_OFFSET_I: return {16'h0, c.offset_i};
      REG_OFFSET_Q: return {16'h0, c.offset_q};
      REG_GAIN_I: return {16'h0, c.gain_i};
      REG_GAIN_Q: return {16'h0, c.gain_q};
      REG_SHIFT: return {27'h0, c.shift};
      REG_DECAY: return {28'h0, c.decay};
      default: return 32'h0;
    endcase
  endfunction

  function automatic config_t written_config(config_t c, logic [11:0] address, logic [31:0] value, logic [2:0] size);
    logic [31:0] mask = field_mask(address) & lane_mask(address, size);
    logic [31:0] word = (register_value(c, address) & ~mask) | (value & mask);
    case (address & 12'hFFC)
      REG_OFFSET_I: c.offset_i = word[15:0];
      REG_OFFSET_Q: c.offset_q = word[15:0];
      REG_GAIN_I: c.gain_i = word[15:0];
      REG_GAIN_Q: c.gain_q = word[15:0];
      REG_SHIFT: c.shift = word[4:0];
      REG_DECAY: c.decay = word[3:0];
      default: ;
    endcase
    return c;
  endfunction

  // the bus carries the addressed lanes and noise on the others
  function automatic logic [31:0] bus_data(logic [11:0] address, logic [31:0] value, logic [2:0] size);
    logic [31:0] mask = lane_mask(address, size);
    return (value & mask) | (random_word() & ~mask);
  endfunction

  // AHB-LITE MASTER
  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    logic        ready;
  } ahb_op_t;

  real ahb_write_end = 0;

  function automatic ahb_op_t ahb_op(bit write, logic [11:0] address, logic [31:0] value, logic [2:0] size);
    ahb_op_t op;
    op.sel = 1;
    op.trans = 2'b10;
    op.write = write;
    op.address = address;
    op.size = size;
    op.data = value;
    op.ready = 1;
    return op;
  endfunction

  function automatic ahb_op_t ahb_idle();
    ahb_op_t op = ahb_op(0, 12'(random_word()), 0, 3'd2);
    op.sel = 0;
    op.trans = 2'b00;
    return op;
  endfunction

  // One op per hclk cycle; an op that is taken gets its data phase in the next cycle, with noise on the lanes
  // that it does not address. A single process drives the bus, so that its code exists once.
  ahb_op_t     ahb_batch[$];
  logic [31:0] ahb_batch_data[$];
  bit          ahb_batch_aligned = 0;
  int          ahb_requested = 0;
  int          ahb_served = 0;

  initial begin : ahb_master
    bit data_phase;
    bit taken;
    ahb_op_t current;
    ahb_op_t previous;
    forever begin
      wait (ahb_requested != ahb_served);
      data_phase = 0;
      ahb_batch_data = {};
      if (!ahb_batch_aligned) begin
        @(posedge hclk);
        #(hclk_drive);
      end
      for (int i = 0; i <= ahb_batch.size(); i++) begin
        if (i < ahb_batch.size()) begin
          current = ahb_batch[i];
        end else begin
          current = ahb_op(random_word() % 2 == 1, 12'(random_word()), 0, 3'd2);
          current.sel = 0;
          current.trans = 2'b00;
        end
        hsel = current.sel;
        htrans = current.trans;
        hwrite = current.write;
        haddr = current.address;
        hsize = current.size;
        hready = current.ready;
        hwdata = (data_phase && previous.write) ? bus_data(previous.address, previous.data, previous.size) : random_word();
        @(negedge hclk);
        if (data_phase && !previous.write) ahb_batch_data.push_back(hrdata);
        taken = i < ahb_batch.size() && current.sel && current.ready && current.trans[1];
        @(posedge hclk);
        if (data_phase && previous.write) begin
          ahb_write_end = $realtime;
          if (hresetn) cfg_ahb = written_config(cfg_ahb, previous.address, previous.data, previous.size);
        end
        data_phase = taken;
        previous = current;
        #(hclk_drive);
      end
      hwdata = random_word();
      ahb_served++;
    end
  end

  task automatic ahb_run(input ahb_op_t ops[$], output logic [31:0] read_data[$], input bit aligned = 0);
    ahb_batch = ops;
    ahb_batch_aligned = aligned;
    ahb_requested++;
    wait (ahb_served == ahb_requested);
    read_data = ahb_batch_data;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] value, logic [2:0] size = 3'd2);
    ahb_op_t ops[$];
    logic [31:0] unused[$];
    ops.push_back(ahb_op(1, address, value, size));
    ahb_run(ops, unused);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] value, input logic [2:0] size = 3'd2);
    ahb_op_t ops[$];
    logic [31:0] data[$];
    ops.push_back(ahb_op(0, address, 0, size));
    ahb_run(ops, data);
    value = data[0];
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string when);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", when, address, value, expected));
  endtask

  task automatic check_registers(string when);
    for (int address = 0; address <= 'h18; address += 4) begin
      check_register(12'(address), register_value(cfg_ahb, 12'(address)), when);
    end
    check_register(REG_BIST_CTRL, 32'h0, when);
  endtask

  task automatic write_config(config_t value);
    if (value.decay != cfg_core.decay && (requests_outstanding() > 0 || line_queue.size() > 0 || request_present)) begin
      fail("bench: DECAY changed with line reads in flight");
    end
    if (value.offset_i != cfg_ahb.offset_i) ahb_write(REG_OFFSET_I, {16'h0, value.offset_i});
    if (value.offset_q != cfg_ahb.offset_q) ahb_write(REG_OFFSET_Q, {16'h0, value.offset_q});
    if (value.gain_i != cfg_ahb.gain_i) ahb_write(REG_GAIN_I, {16'h0, value.gain_i});
    if (value.gain_q != cfg_ahb.gain_q) ahb_write(REG_GAIN_Q, {16'h0, value.gain_q});
    if (value.shift != cfg_ahb.shift) ahb_write(REG_SHIFT, {27'h0, value.shift});
    if (value.decay != cfg_ahb.decay) ahb_write(REG_DECAY, {28'h0, value.decay});
    wait_core(CONFIG_SETTLE + 2);
    cfg_core = cfg_ahb;
  endtask

  // status bits outside busy, done and fail must read zero, and no SRAM fails in simulation
  task automatic read_status(output logic [31:0] status, input string when);
    ahb_read(REG_BIST_STATUS, status);
    if (status[31:2] != 0) fail($sformatf("%s: BIST_STATUS reads 0x%08h (fail or unused bits set)", when, status));
  endtask

  task automatic expect_status(logic [1:0] done_busy, string when);
    logic [31:0] status;
    read_status(status, when);
    if (status[1:0] != done_busy) begin
      fail($sformatf("%s: BIST_STATUS reads 0x%08h, expected done %0d busy %0d", when, status, done_busy[1], done_busy[0]));
    end
  endtask

  // AHB MONITOR
  initial begin : ahb_monitor
    wait (setup_done);
    forever begin
      @(negedge hclk);
      if (monitors_on && !test_mode) begin
        if (hreadyout !== 1'b1) fail("hreadyout low (the slave has no wait states)");
        if (hresp !== 1'b0) fail("hresp is not OKAY");
        if (!hresetn && hrdata !== 32'h0) fail($sformatf("hrdata 0x%08h while hresetn is low", hrdata));
      end
    end
  end

  // JTAG TAP
  localparam int TLR = 0, RTI = 1, SELECT_DR = 2, CAPTURE_DR = 3, SHIFT_DR = 4, EXIT1_DR = 5, PAUSE_DR = 6,
                 EXIT2_DR = 7, UPDATE_DR = 8, SELECT_IR = 9, CAPTURE_IR = 10, SHIFT_IR = 11, EXIT1_IR = 12,
                 PAUSE_IR = 13, EXIT2_IR = 14, UPDATE_IR = 15;

  int        tap_state = TLR;
  logic [3:0] tap_instruction = IR_IDCODE;
  real       tap_update_time = 0;
  bit        tap_at_exit1 = 0;

  function automatic int tap_next(int state, bit mode);
    case (state)
      TLR:        return mode ? TLR : RTI;
      RTI:        return mode ? SELECT_DR : RTI;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : RTI;
      SELECT_IR:  return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      default:    return mode ? SELECT_DR : RTI;
    endcase
  endfunction

  // tdo shows a register only in Shift-IR and Shift-DR
  initial begin : tap_monitor
    wait (setup_done);
    forever begin
      @(posedge tck);
      if (!trst_n) begin
        tap_state = TLR;
        if (monitors_on && tdo !== 1'b0) fail("tdo high while trst_n is low");
      end else begin
        if (monitors_on && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
          fail($sformatf("tdo high outside Shift-IR and Shift-DR (TAP state %0d)", tap_state));
        end
        tap_state = tap_next(tap_state, tms);
        if (tap_state == TLR) tap_instruction = IR_IDCODE;
        if (tap_state == UPDATE_DR) tap_update_time = $realtime;
      end
    end
  end

  always @(negedge trst_n) begin
    tap_state = TLR;
    tap_instruction = IR_IDCODE;
  end

  // A single process drives TMS and TDI on the falling edge and samples TDO on the rising edge, so that its code
  // exists once. A scan starts and ends in Run-Test/Idle, and pause_at >= 0 passes through Pause on that bit.
  // tap_at_exit1 is set during the step that leaves Exit1.
  bit          tap_request_scan = 0;
  bit          tap_request_instruction = 0;
  logic [63:0] tap_request_value = 0;
  int          tap_request_count = 0;
  int          tap_request_pause = -1;
  bit          tap_request_mode = 0;
  logic [63:0] tap_result = 0;
  int          tap_requested = 0;
  int          tap_served = 0;

  initial begin : tap_driver
    bit mode[$];
    bit data[$];
    int data_step[64];
    forever begin
      wait (tap_requested != tap_served);
      mode = {};
      data = {};
      if (!tap_request_scan) begin
        mode.push_back(tap_request_mode);
        data.push_back(random_word() % 2 == 1);
        data_step[0] = 0;
      end else begin
        if (tap_state != RTI) fail($sformatf("bench: TAP scan started in state %0d", tap_state));
        mode = tap_request_instruction ? '{1, 1, 0, 0} : '{1, 0, 0};
        data = tap_request_instruction ? '{0, 0, 0, 0} : '{0, 0, 0};
        for (int i = 0; i < tap_request_count; i++) begin
          data_step[i] = mode.size();
          mode.push_back(i == tap_request_count - 1 || i == tap_request_pause);
          data.push_back(tap_request_value[i]);
          if (i == tap_request_pause) begin
            mode = {mode, 1'b0, 1'b0, 1'b1, 1'b0};
            data = {data, 1'b0, 1'b0, 1'b0, 1'b0};
          end
        end
        mode = {mode, 1'b1, 1'b0};
        data = {data, 1'b0, 1'b0};
      end
      tap_result = 0;
      for (int k = 0; k < mode.size(); k++) begin
        @(negedge tck);
        #(tck_drive);
        tap_at_exit1 = tap_request_scan && k == mode.size() - 2;
        tms = mode[k];
        tdi = data[k];
        @(posedge tck);
        for (int i = 0; i < 64; i++) begin
          if (i < (tap_request_scan ? tap_request_count : 1) && data_step[i] == k) tap_result[i] = tdo;
        end
      end
      tap_at_exit1 = 0;
      tap_served++;
    end
  end

  task automatic tap_move(bit mode);
    tap_request_scan = 0;
    tap_request_mode = mode;
    tap_requested++;
    wait (tap_served == tap_requested);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5) tap_move(1);
    tap_move(0);
    if (tap_state != RTI) fail("bench: TAP not in Run-Test/Idle after five TMS ones");
  endtask

  task automatic tap_shift(bit instruction, logic [63:0] value, int count, output logic [63:0] captured,
                           input int pause_at = -1);
    tap_request_scan = 1;
    tap_request_instruction = instruction;
    tap_request_value = value;
    tap_request_count = count;
    tap_request_pause = pause_at;
    tap_requested++;
    wait (tap_served == tap_requested);
    captured = tap_result;
  endtask

  task automatic tap_ir(logic [3:0] instruction, input string when);
    logic [63:0] captured;
    tap_shift(1, {60'h0, instruction}, 4, captured);
    if (captured[3:0] != IR_CAPTURE) fail($sformatf("%s: Capture-IR loaded %04b, expected %04b", when, captured[3:0], IR_CAPTURE));
    tap_instruction = instruction;
  endtask

  task automatic tap_dr(logic [63:0] value, int count, output logic [63:0] captured);
    tap_shift(0, value, count, captured);
  endtask

  task automatic tap_bist(logic [1:0] command, output logic [17:0] status, input string when);
    logic [63:0] captured;
    if (tap_instruction != IR_BIST) tap_ir(IR_BIST, when);
    tap_dr({46'h0, 16'h0, command}, 18, captured);
    status = captured[17:0];
    if (status[17:2] != 0) fail($sformatf("%s: TAP BIST register captured 0x%05h (fail bits set)", when, status));
  endtask

  task automatic tap_expect_status(logic [1:0] done_busy, string when);
    logic [17:0] status;
    tap_bist(2'b00, status, when);
    if (status[1:0] != done_busy) begin
      fail($sformatf("%s: TAP BIST register captured done %0d busy %0d, expected done %0d busy %0d",
                     when, status[1], status[0], done_busy[1], done_busy[0]));
    end
  endtask

  // The register selected now is length bits long and captures capture_value in its low bits. Bits 16 and 17 of
  // the pattern end in bits 0 and 1 at Update-DR, so they are cleared for the BIST register to leave it without a
  // command.
  task automatic tap_expect_register(int length, logic [63:0] capture_value, int capture_bits, string when);
    logic [63:0] pattern = {random_word(), random_word()};
    logic [63:0] captured;
    logic [63:0] mask = (capture_bits >= 64) ? 64'hFFFF_FFFF_FFFF_FFFF : ((64'd1 << capture_bits) - 1);
    if (length == 18) pattern[17:16] = 2'b00;
    tap_dr(pattern, length + 16, captured);
    if ((captured & mask) != (capture_value & mask)) begin
      fail($sformatf("%s: data register captured 0x%0h, expected 0x%0h", when, captured & mask, capture_value & mask));
    end
    for (int i = 0; i < 16; i++) begin
      if (captured[length + i] != pattern[i]) begin
        fail($sformatf("%s: data register is not %0d bits long (bit %0d of the pattern missing at %0d)",
                       when, length, i, length + i));
        break;
      end
    end
  endtask

  // assert inside the low phase of tck with tms high, release one period later, and step to Run-Test/Idle on the
  // first rising edge after the release
  real trst_release = 0;

  task automatic pulse_trst_n();
    tms = 1;
    @(negedge tck);
    #(tck_drive + random_unit() * 8.0);
    trst_n = 0;
    #(TCK_PERIOD);
    trst_n = 1;
    trst_release = $realtime;
    #(1.0 + random_unit() * 4.0);
    tms = 0;
    @(posedge tck);
    #0.01;
    if (tap_state != RTI) fail("bench: TAP not in Run-Test/Idle after trst_n");
  endtask

  // SCAN
  task automatic scan_period(input bit [4:0] pulses, input bit staggered, input logic [7:0] chain_in,
                             output logic [7:0] chain_out);
    fork
      if (pulses[0]) begin
        scan_clk_top = 1;
        #(SCAN_PERIOD / 2) scan_clk_top = 0;
      end
      if (pulses[1]) begin
        #(staggered ? 8.0 : 0.0) scan_clk_part0 = 1;
        #(SCAN_PERIOD / 2) scan_clk_part0 = 0;
      end
      if (pulses[2]) begin
        #(staggered ? 16.0 : 0.0) scan_clk_part1 = 1;
        #(SCAN_PERIOD / 2) scan_clk_part1 = 0;
      end
      if (pulses[3]) begin
        #(staggered ? 24.0 : 0.0) scan_clk_part2 = 1;
        #(SCAN_PERIOD / 2) scan_clk_part2 = 0;
      end
      if (pulses[4]) begin
        #(staggered ? 32.0 : 0.0) scan_clk_part3 = 1;
        #(SCAN_PERIOD / 2) scan_clk_part3 = 0;
      end
    join_none
    #10.0 scan_in = chain_in;
    #29.0 chain_out = scan_out;
    #1.0;
  endtask

  // a tester period with no scan clock pulse, scan_en changing in its middle
  task automatic dead_period(bit enable);
    #(SCAN_PERIOD / 2) scan_en = enable;
    #(SCAN_PERIOD / 2);
  endtask

  // One capture period for the top and then one for each partition, each pulsing only if its bit of domains is set.
  // The line request inputs change 30 ns into the top's period, after its pulse, for its next edge.
  task automatic capture_round(bit request_valid, logic [7:0] request_line, input bit [4:0] domains = 5'b11111);
    scan_clk_top = domains[0];
    #(SCAN_PERIOD / 2) scan_clk_top = 0;
    #(SCAN_PERIOD / 4);
    line_req_valid = request_valid;
    line_req_y = request_line;
    #(SCAN_PERIOD / 4);
    scan_clk_part0 = domains[1];
    #(SCAN_PERIOD / 2) scan_clk_part0 = 0;
    #(SCAN_PERIOD / 2) scan_clk_part1 = domains[2];
    #(SCAN_PERIOD / 2) scan_clk_part1 = 0;
    #(SCAN_PERIOD / 2) scan_clk_part2 = domains[3];
    #(SCAN_PERIOD / 2) scan_clk_part2 = 0;
    #(SCAN_PERIOD / 2) scan_clk_part3 = domains[4];
    #(SCAN_PERIOD / 2) scan_clk_part3 = 0;
    #(SCAN_PERIOD / 2);
  endtask

  // rst_n over two periods without a scan clock pulse, which is longer than its minimum. With release_in 1 the release
  // comes 5 ns into a period without a pulse, which is followed by a period in which only partition 2 pulses, and with
  // release_in 2 it comes 5 ns into that pulse. Both then give a round in which partition 2 does not pulse, so that
  // partition 2 finishes its clear last and sets when the readies rise.
  localparam real RELEASE_DELAY = 5.0;

  task automatic capture_reset(string when, input int release_in = 0);
    #(SCAN_PERIOD / 2) rst_n = 0;
    #0.1;
    if (m_axis_tvalid) fail($sformatf("%s: m_axis_tvalid high while rst_n is low in test mode", when));
    if (s_axis_tready || line_req_ready) fail($sformatf("%s: a ready high while rst_n is low in test mode", when));
    if (release_in == 0) begin
      #(2 * SCAN_PERIOD - 0.1) rst_n = 1;
      #(SCAN_PERIOD / 2);
      return;
    end
    #(SCAN_PERIOD + SCAN_PERIOD / 2 - 0.1);
    if (release_in == 1) rst_n = #(RELEASE_DELAY) 1'b1;
    #(SCAN_PERIOD);
    scan_clk_part2 = 1;
    if (release_in == 2) rst_n = #(RELEASE_DELAY) 1'b1;
    #(SCAN_PERIOD / 2) scan_clk_part2 = 0;
    #(SCAN_PERIOD / 2);
    capture_round(0, line_req_y, 5'b10111);
  endtask

  // START OF EVERY RUN
  task automatic start_up();
    rst_n = 0;
    hresetn = 0;
    trst_n = 0;
    tms = 1;
    #(3 * TCK_PERIOD);
    monitors_on = 1;
    #(TCK_PERIOD);
    @(negedge tck);
    #(tck_drive);
    trst_n = 1;
    @(posedge hclk);
    #(hclk_drive);
    hresetn = 1;
    hresetn_release = $realtime;
    @(posedge core_clk);
    #(core_drive / 2);
    release_rst_n();
    wait_engine_ready(rst_n_release_cycle, CLEAR_LIMIT, "first reset");
    tap_move(0);
  endtask

  // SAMPLE STIMULUS
  function automatic logic [31:0] direct_sample(int x, int y);
    return {16'(y), 16'(x)};
  endfunction

  function automatic void push_sample(logic [31:0] data, bit last);
    sample_t entry;
    entry.data = data;
    entry.last = last;
    sample_queue.push_back(entry);
  endfunction

  function automatic void push_point(int x, int y, bit last);
    push_sample(point_data(x, y), last);
  endfunction

  function automatic void push_direct(int x, int y, bit last);
    push_sample(direct_sample(x, y), last);
  endfunction

  // x, y and tlast of each sample in turn, in mapped coordinates of the direct configuration
  function automatic void push_points(int points[$]);
    for (int k = 0; k + 2 < points.size(); k += 3) push_direct(points[k], points[k + 1], points[k + 2] != 0);
  endfunction

  // one-sample trajectories whose pixels under the present and the next configuration are both unused
  task automatic push_ambiguous(int count, int y_min, int y_max);
    logic [31:0] data;
    longint old_x;
    longint old_y;
    longint new_x;
    longint new_y;
    int pushed = 0;
    int tries = 0;
    while (pushed < count && tries < 100 * count) begin
      tries++;
      if (!point_sample(random_range(0, 255), random_range(y_min, y_max), data)) continue;
      old_x = map_axis(data[15:0], cfg_core.offset_i, cfg_core.gain_i, cfg_core.shift);
      old_y = map_axis(data[31:16], cfg_core.offset_q, cfg_core.gain_q, cfg_core.shift);
      new_x = map_axis(data[15:0], cfg_other.offset_i, cfg_other.gain_i, cfg_other.shift);
      new_y = map_axis(data[31:16], cfg_other.offset_q, cfg_other.gain_q, cfg_other.shift);
      if (new_x < 0 || new_x > 255 || new_y < 0 || new_y > 255) continue;
      if (old_x == new_x && old_y == new_y) continue;
      if (pixel_used[int'(old_y)][int'(old_x)] || pixel_used[int'(new_y)][int'(new_x)]) continue;
      pixel_used[int'(old_y)][int'(old_x)] = 1;
      pixel_used[int'(new_y)][int'(new_x)] = 1;
      push_sample(data, 1);
      pushed++;
    end
    if (pushed < count) fail("bench: ran out of unused pixels for ambiguous samples");
  endtask

  // samples still queued at a write may be mapped with either value, so the path is drained first
  task automatic ambiguous_begin(config_t next);
    wait_samples_sent(20000);
    if (trajectory_open) push_point(random_range(0, 31), random_range(0, 31), 1);
    drain(200);
    for (int y = 0; y < 256; y++) begin
      for (int x = 0; x < 256; x++) pixel_used[y][x] = 0;
    end
    cfg_other = next;
    ambiguous_on = 1;
    settles_on_new = 1;
    new_snapshot_after = 1.0e12;
  endtask

  // keeps one-sample trajectories flowing until well past the settling time
  task automatic ambiguous_until_settled(int y_min, int y_max);
    while ($realtime < new_snapshot_after + 30 * core_period) begin
      if (sample_queue.size() < 8) push_ambiguous(8, y_min, y_max);
      @(posedge core_clk);
    end
    wait_samples_sent(2000);
    ambiguous_on = 0;
    if (settles_on_new) cfg_core = cfg_other;
  endtask

  // TEST: THROUGHPUT
  task automatic test_throughput();
    longint start;
    longint sum = 0;
    int first = -1;
    int last = -1;
    real rate;
    phase("throughput: random in-window segments, s_axis_tvalid always high");
    tlast_percent = 0;
    generator = GENERATOR_POINTS;
    rate_on = 1;
    start = cycle;
    wait_core(12000);
    rate_on = 0;
    generator = GENERATOR_OFF;
    for (int k = 0; k < rate_edges.size(); k++) begin
      if (rate_edges[k] >= start + 1500 && first < 0) first = k;
      if (rate_edges[k] <= start + 12000) last = k;
    end
    if (first < 0 || last <= first) begin
      fail("throughput: too few samples accepted to measure a rate");
    end else begin
      for (int k = first + 1; k <= last; k++) sum += rate_increments[k];
      rate = real'(sum) / real'(rate_edges[last] - rate_edges[first]);
      phase($sformatf("  %0d segments, %0d increments in %0d cycles", last - first, sum,
                      rate_edges[last] - rate_edges[first]));
      $display("FIGURE increments_per_cycle %0.3f", rate);
    end
    phase("throughput: image after drawing");
    drain(600);
    read_all_lines();
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int frame_cycles;
    phase("workload: frame readout at full rate during random drawing");
    bounds_from_image();
    read_exact = 0;
    tlast_percent = 2;
    generator = GENERATOR_POINTS;
    wait_core(300);
    frame_mark = lines_done;
    for (int y = 0; y < 256; y++) line_queue.push_back(y);
    wait_reads(FRAME_LIMIT + 2000);
    frame_mark = -1;
    frame_cycles = int'(frame_last_edge - frame_first_edge + 1);
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE workload_from_ns %0.1f", (real'(frame_first_edge) - 0.5) * core_period);
    $display("FIGURE workload_to_ns %0.1f", (real'(frame_last_edge) - 0.5) * core_period);
    if (frame_cycles > FRAME_LIMIT) fail($sformatf("frame took %0d cycles, limit %0d", frame_cycles, FRAME_LIMIT));
    phase("workload: exact image after drawing stops");
    drain(800);
    read_all_lines();
  endtask

  // TEST: LATENCY
  task automatic test_latency();
    int lines[$];
    int points[$];
    config_t value;
    logic [7:0] counts_before[6][256];
    longint words_before;
    real decay_write_end;
    bit old_fits;
    bit new_fits;
    int groups_new = 0;
    int figure = -1;
    int outstanding_most = 0;
    phase("latency: drawing some content");
    tlast_percent = 20;
    generator = GENERATOR_POINTS;
    wait_core(400);
    drain(400);
    phase("latency: one line request on an idle engine");
    for (int k = 0; k < 4; k++) begin
      latency_edges.delete();
      rise_edges.delete();
      lines = '{random_range(0, 255)};
      wait_core(random_range(5, 40));
      read_lines(lines);
      if (latency_edges.size() != 1 || rise_edges.size() != 1) begin
        fail("latency: first word not seen");
        continue;
      end
      if (k == 0) begin
        figure = int'(latency_edges[0]);
        $display("FIGURE readout_latency_cycles %0d", figure);
      end else if (latency_edges[0] != figure) begin
        fail($sformatf("latency: %0d cycles on line %0d, %0d on the first", latency_edges[0], lines[0], figure));
      end
      if (rise_edges[0] != READ_LATENCY) begin
        fail($sformatf("latency: m_axis_tvalid rose %0d cycles after the request's handshake edge, expected %0d",
                       rise_edges[0], READ_LATENCY));
      end
      if (latency_edges[0] > LATENCY_LIMIT) begin
        fail($sformatf("latency: first word taken %0d cycles after the handshake edge, limit %0d",
                       latency_edges[0], LATENCY_LIMIT));
      end
      if (last_word_edge - first_word_edge != 31) begin
        fail($sformatf("latency: the 32 words of line %0d took %0d cycles", lines[0], last_word_edge - first_word_edge + 1));
      end
    end

    phase("latency: lines back to back, the same line twice with DECAY.K = 3");
    value = cfg_ahb;
    value.decay = 4'd3;
    write_config(value);
    lines = '{};
    for (int k = 0; k < 6; k++) lines.push_back(random_range(0, 255));
    lines.push_back(lines[5]);
    lines.push_back(lines[5]);
    frame_mark = lines_done;
    read_exact = 1;
    foreach (lines[k]) line_queue.push_back(lines[k]);
    while (line_queue.size() > 0 || request_present || requests_outstanding() > 0) begin
      @(negedge core_clk);
      if (requests_outstanding() - (word_index > 0 ? 1 : 0) > outstanding_most) begin
        outstanding_most = requests_outstanding() - (word_index > 0 ? 1 : 0);
      end
      if (cycle > frame_first_edge + 2000 && frame_first_edge > 0) break;
    end
    wait_after_drive();
    frame_mark = -1;
    if (last_word_edge - frame_first_edge + 1 != 32 * lines.size()) begin
      fail($sformatf("latency: %0d lines back to back took %0d cycles, expected %0d", lines.size(),
                     last_word_edge - frame_first_edge + 1, 32 * lines.size()));
    end
    if (outstanding_most > 2) begin
      fail($sformatf("latency: %0d requests accepted with no word sent (one in progress and one waiting at most)",
                     outstanding_most));
    end
    value.decay = 4'd0;
    write_config(value);

    // The write lands while the first of six lines is read and a long segment is drawn, and lines 44 and 45 are
    // requested more than 64 cycles after it. Every count in these rows is 1, which K = 0 keeps and K = 2 clears.
    phase("latency: DECAY written while lines are read and a segment is drawn");
    write_config(direct_config());
    points = {};
    for (int y = 40; y < 46; y++) points = {points, 0, y, 0, 255, y, 1};
    push_points(points);
    drain(200);
    lines = '{40, 41, 42, 43, 44, 45};
    foreach (lines[n]) begin
      for (int x = 0; x < 256; x++) counts_before[n][x] = image[lines[n]][x];
    end
    words_before = words_done;
    record_handshakes = 1;
    handshake_time.delete();
    read_exact = 1;
    foreach (lines[n]) line_queue.push_back(lines[n]);
    push_direct(0, 100, 0);
    push_direct(255, 123, 1);
    while (words_done == words_before) @(posedge core_clk);
    wait_core(random_range(0, 24));
    ahb_write(REG_DECAY, 32'd2);
    decay_write_end = ahb_write_end;
    wait_reads(1000);
    record_handshakes = 0;
    drain(400);
    wait_core(CONFIG_SETTLE + 2);
    cfg_core = cfg_ahb;
    foreach (lines[n]) decay_open[lines[n]] = 1;
    read_lines(lines);
    foreach (lines[n]) begin
      for (int group = 0; group < 8; group++) begin
        old_fits = 1;
        new_fits = 1;
        for (int x = 32 * group; x < 32 * group + 32; x++) begin
          if (line_seen[lines[n]][x] != decayed(counts_before[n][x], 4'd0)) old_fits = 0;
          if (line_seen[lines[n]][x] != decayed(counts_before[n][x], 4'd2)) new_fits = 0;
        end
        if (!old_fits && !new_fits) begin
          fail($sformatf("DECAY written in flight: line %0d pixels %0d to %0d decayed neither all with K = 0 nor all with K = 2",
                         lines[n], 32 * group, 32 * group + 31));
        end else if (!new_fits && groups_new > 0) begin
          fail($sformatf("DECAY written in flight: line %0d pixels %0d to %0d decayed with the old K after earlier pixels took the new one",
                         lines[n], 32 * group, 32 * group + 31));
        end else if (!new_fits && handshake_time[n] > decay_write_end + CONFIG_SETTLE * core_period) begin
          fail($sformatf("DECAY written in flight: line %0d, requested %0.1f ns after the write, decayed with the old K",
                         lines[n], handshake_time[n] - decay_write_end));
        end else if (!old_fits) begin
          groups_new++;
        end
      end
      decay_open[lines[n]] = 0;
      for (int x = 0; x < 256; x++) image[lines[n]][x] = decayed(line_seen[lines[n]][x], 4'd2);
    end
    phase($sformatf("  %0d of 48 groups of 32 pixels decayed with the new K", groups_new));
    read_lines(lines);
    read_box(100, 123);
    write_config(reset_config());
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [11:0] unmapped[$];
    logic [11:0] writable[$];
    logic [31:0] value;
    logic [31:0] data[$];
    ahb_op_t ops[$];
    ahb_op_t op;
    config_t next;
    real asserted_at;
    int lanes[$];

    unmapped = '{12'h024, 12'h028, 12'h02C, 12'h030, 12'h03C, 12'h040, 12'h07C, 12'h080, 12'h100, 12'h200,
                 12'h400, 12'h404, 12'h800, 12'h81C, 12'h820, 12'hFFC};
    writable = '{REG_OFFSET_I, REG_OFFSET_Q, REG_GAIN_I, REG_GAIN_Q, REG_SHIFT, REG_DECAY};

    phase("registers: reset values");
    check_registers("after reset");
    check_register(REG_BIST_STATUS, 32'h0, "after reset");

    phase("registers: unmapped addresses read zero and ignore writes");
    foreach (unmapped[k]) begin
      check_register(unmapped[k], 32'h0, "unmapped address");
      ahb_write(unmapped[k], random_word());
    end
    check_registers("after writes to unmapped addresses");

    phase("registers: field widths");
    foreach (writable[k]) begin
      ahb_write(writable[k], 32'hFFFF_FFFF);
      check_register(writable[k], field_mask(writable[k]), "all ones written");
      ahb_write(writable[k], 32'h0);
      check_register(writable[k], 32'h0, "zero written");
      ahb_write(writable[k], random_word());
      check_register(writable[k], register_value(cfg_ahb, writable[k]), "random value written");
    end
    ahb_write(REG_ID, random_word());
    ahb_write(REG_BIST_STATUS, 32'hFFFF_FFF8);
    ahb_write(REG_BIST_CTRL, 32'hFFFF_FFFC);
    check_registers("after writes to read-only registers");
    check_register(REG_BIST_STATUS, 32'h0, "after writes to read-only registers");

    phase("registers: byte and halfword lanes");
    foreach (writable[k]) begin
      for (int lane = 0; lane < 4; lane++) begin
        value = random_word();
        ahb_write(writable[k] + 12'(lane), value, 3'd0);
        check_register(writable[k], register_value(cfg_ahb, writable[k]), $sformatf("byte %0d written", lane));
      end
      for (int half = 0; half < 2; half++) begin
        value = random_word();
        ahb_write(writable[k] + 12'(2 * half), value, 3'd1);
        check_register(writable[k], register_value(cfg_ahb, writable[k]), $sformatf("halfword %0d written", half));
      end
    end

    phase("registers: narrow reads return the whole word");
    foreach (writable[k]) begin
      ahb_read(writable[k] + 12'd1, value, 3'd0);
      if (value != register_value(cfg_ahb, writable[k])) begin
        fail($sformatf("byte read of 0x%03h returned 0x%08h, expected 0x%08h", writable[k] + 12'd1, value,
                       register_value(cfg_ahb, writable[k])));
      end
      ahb_read(writable[k] + 12'd2, value, 3'd1);
      if (value != register_value(cfg_ahb, writable[k])) begin
        fail($sformatf("halfword read of 0x%03h returned 0x%08h, expected 0x%08h", writable[k] + 12'd2, value,
                       register_value(cfg_ahb, writable[k])));
      end
    end
    ahb_read(REG_ID + 12'd3, value, 3'd0);
    if (value != ID_VALUE) fail($sformatf("byte read of ID returned 0x%08h", value));

    phase("registers: transfers that are not taken");
    ops = {};
    op = ahb_op(1, REG_OFFSET_I, random_word(), 3'd2);
    op.sel = 0;
    ops.push_back(op);
    op = ahb_op(1, REG_OFFSET_Q, random_word(), 3'd2);
    op.trans = 2'b00;
    ops.push_back(op);
    op = ahb_op(1, REG_GAIN_I, random_word(), 3'd2);
    op.trans = 2'b01;
    ops.push_back(op);
    op = ahb_op(0, REG_ID, 0, 3'd2);
    op.sel = 0;
    ops.push_back(op);
    ahb_run(ops, data);
    if (data.size() != 0) fail("bench: a transfer was taken");
    check_registers("after transfers that are not taken");

    phase("registers: an address phase held by another slave's wait state");
    ops = {};
    op = ahb_op(1, REG_ID, random_word(), 3'd2);
    op.sel = 0;
    ops.push_back(op);
    value = random_word();
    op = ahb_op(1, REG_GAIN_Q, value, 3'd2);
    op.ready = 0;
    ops.push_back(op);
    op.ready = 1;
    ops.push_back(op);
    op = ahb_op(0, REG_GAIN_Q, 0, 3'd2);
    op.ready = 1;
    ops.push_back(op);
    ahb_run(ops, data);
    if (data.size() != 1 || data[0] != register_value(cfg_ahb, REG_GAIN_Q)) begin
      fail($sformatf("write held by hready low: GAIN_Q reads 0x%08h, expected 0x%08h", data.size() > 0 ? data[0] : 0,
                     register_value(cfg_ahb, REG_GAIN_Q)));
    end

    phase("registers: back-to-back transfers on one address");
    ops = {};
    for (int k = 0; k < 3; k++) begin
      value = random_word();
      ops.push_back(ahb_op(1, REG_OFFSET_I, value, 3'd2));
      ops.push_back(ahb_op(0, REG_OFFSET_I, 0, 3'd2));
      lanes.push_back(int'(value[15:0]));
    end
    ops.push_back(ahb_op(1, REG_SHIFT, 32'h0000_0013, 3'd2));
    ops.push_back(ahb_op(1, REG_SHIFT, 32'h0000_0005, 3'd0));
    ops.push_back(ahb_op(0, REG_SHIFT, 0, 3'd2));
    ahb_run(ops, data);
    for (int k = 0; k < 3; k++) begin
      if (data[k] != {16'h0, 16'(lanes[k])}) begin
        fail($sformatf("read right after a write of OFFSET_I returned 0x%08h, expected 0x%08h", data[k], lanes[k]));
      end
    end
    if (data[3] != 32'h5) fail($sformatf("SHIFT after two back-to-back writes reads 0x%08h, expected 0x5", data[3]));
    check_registers("after back-to-back transfers");

    phase("registers: hresetn, transfers during it, and a write in the first cycle after it");
    next = cfg_ahb;
    next.offset_i = 16'h1234;
    next.offset_q = 16'h4321;
    next.gain_i = 16'h0007;
    next.gain_q = 16'hFFF9;
    next.shift = 5'd17;
    next.decay = 4'd9;
    write_config(next);
    #(random_unit() * HCLK_PERIOD);
    asserted_at = $realtime;
    assert_hresetn();
    ops = {};
    ops.push_back(ahb_op(0, REG_OFFSET_I, 0, 3'd2));
    ops.push_back(ahb_op(1, REG_BIST_CTRL, 32'h1, 3'd2));
    ops.push_back(ahb_op(1, REG_SHIFT, 32'h3, 3'd2));
    ops.push_back(ahb_op(0, REG_ID, 0, 3'd2));
    ahb_run(ops, data);
    foreach (data[k]) if (data[k] != 0) fail($sformatf("read during hresetn returned 0x%08h", data[k]));
    release_hresetn(asserted_at);
    ops = {};
    value = 32'h0000_0003;
    ops.push_back(ahb_op(1, REG_GAIN_I, value, 3'd2));
    ops.push_back(ahb_op(0, REG_GAIN_I, 0, 3'd2));
    ahb_run(ops, data, 1);
    if (data.size() != 1 || data[0] != 32'h3) fail("write in the first hclk cycle after hresetn was lost");
    check_registers("after hresetn");
    wait_core(CONFIG_SETTLE + 2);
    expect_status(2'b00, "after BIST_CTRL was written during hresetn");
    if (sample_low_run > 0 || request_low_run > 0) fail("readies low after BIST_CTRL was written during hresetn");

    phase("registers: configuration written while samples are in flight");
    write_config(reset_config());
    tlast_percent = 5;
    box_y_min = 0;
    box_y_max = 63;
    generator = GENERATOR_POINTS;
    wait_core(200);
    generator = GENERATOR_OFF;
    next = reset_config();
    next.offset_i = 16'hA000;
    ambiguous_begin(next);
    push_ambiguous(60, 64, 127);
    wait_core(40);
    ahb_write(REG_OFFSET_I, {16'h0, next.offset_i});
    new_snapshot_after = ahb_write_end + CONFIG_SETTLE * core_period;
    ambiguous_until_settled(64, 127);
    tlast_percent = 5;
    box_x_min = 0;
    box_x_max = 223;
    box_y_min = 128;
    box_y_max = 191;
    generator = GENERATOR_POINTS;
    wait_core(200);
    drain(400);
    read_dirty(0);
    resolve_ambiguous();

    // The gaps are random, so the writes land at every phase of the crossing's handshake.
    phase("registers: single writes on an idle crossing, each in effect within 16 cycles");
    if (trajectory_open) push_point(int'(last_x), int'(last_y), 1);
    next = cfg_core;
    next.offset_i = cfg_core.offset_i + 16'h2000;
    ambiguous_begin(next);
    for (int k = 0; k < 8; k++) begin
      wait_core(random_range(QUIET_BEFORE, QUIET_BEFORE + 24));
      push_ambiguous(8, 64, 79);
      ahb_write(REG_OFFSET_I, {16'h0, k % 2 == 0 ? next.offset_i : cfg_core.offset_i});
      switch_time.push_back(ahb_write_end);
      switch_to_new.push_back(k % 2 == 0);
      while ($realtime < ahb_write_end + (QUIET_SETTLE + 6) * core_period) begin
        if (sample_queue.size() < 4) push_ambiguous(4, 64, 79);
        @(posedge core_clk);
      end
      wait_samples_sent(2000);
    end
    ambiguous_on = 0;
    drain(200);
    read_dirty(0);
    resolve_ambiguous();

    phase("registers: configurations reach the mapper");
    for (int k = 0; k < 4; k++) begin
      next = reset_config();
      next.offset_i = 16'(random_range(-32768, -20000));
      next.offset_q = 16'(random_range(-32768, -20000));
      next.gain_i = 16'(k == 0 ? -2 : random_range(1, 3));
      next.gain_q = 16'(k == 1 ? -1 : random_range(1, 3));
      next.shift = 5'(random_range(8, 10));
      write_config(next);
      for (int n = 0; n < 16; n++) push_sample(random_word(), n % 4 != 0);
      drain(200);
    end
    read_dirty(2);
    write_config(reset_config());
  endtask

  // TEST: TAP
  task automatic test_tap();
    logic [63:0] captured;
    bit walk[$];
    logic [3:0] codes[$];
    phase("tap: IDCODE on the first TCK edges after trst_n");
    pulse_trst_n();
    tap_expect_register(32, {32'h0, IDCODE_VALUE}, 32, "IDCODE after trst_n");
    tap_expect_register(32, {32'h0, IDCODE_VALUE}, 32, "IDCODE a second time");

    phase("tap: instruction capture, IDCODE and BYPASS codes");
    tap_ir(IR_IDCODE, "IDCODE selected");
    tap_expect_register(32, {32'h0, IDCODE_VALUE}, 32, "IDCODE selected");
    codes = '{4'b1111, 4'b0000, 4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1000, 4'b1001, 4'b1010, 4'b1011,
              4'b1100, 4'b1101, 4'b1110};
    foreach (codes[k]) begin
      tap_ir(codes[k], $sformatf("instruction %04b", codes[k]));
      tap_expect_register(1, 64'h0, 1, $sformatf("BYPASS under instruction %04b", codes[k]));
    end

    phase("tap: BIST register");
    tap_ir(IR_BIST, "BIST selected");
    tap_expect_register(18, 64'h0, 18, "BIST register");
    tap_expect_status(2'b00, "BIST register shifted with zeros");
    wait_core(50);
    expect_status(2'b00, "after the TAP shifted zeros into the BIST register");
    if (sample_low_run > 0) fail("s_axis_tready low after zeros were shifted into the BIST register");

    phase("tap: Pause-DR in the middle of a scan");
    tap_ir(IR_IDCODE, "IDCODE selected");
    tap_shift(0, 64'h0, 40, captured, 13);
    if (captured[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE through Pause-DR read 0x%08h", captured[31:0]));

    phase("tap: Pause-IR in the middle of an IR scan, and every state transition");
    tap_shift(1, {60'h0, IR_BYPASS}, 4, captured, 1);
    if (captured[3:0] != IR_CAPTURE) fail($sformatf("IR scan through Pause-IR captured %04b", captured[3:0]));
    tap_instruction = IR_BYPASS;
    tap_expect_register(1, 64'h0, 1, "BYPASS selected through Pause-IR");
    walk = '{1, 0, 1, 1, 1, 1, 0, 1, 0, 1, 0, 1, 1, 1, 0, 1, 0, 1, 0, 0, 1, 0, 1, 1, 0, 1, 1, 1, 0,
             1, 1, 0, 1, 0, 1, 1, 0};
    foreach (walk[k]) tap_move(walk[k]);
    if (tap_state != RTI) fail($sformatf("bench: TAP walk ended in state %0d", tap_state));
    tap_instruction = IR_IDCODE;
    tap_expect_register(32, {32'h0, IDCODE_VALUE}, 32, "IDCODE after the walk through every state");

    phase("tap: Test-Logic-Reset by TMS");
    tap_ir(IR_BYPASS, "BYPASS selected");
    tap_reset_by_tms();
    tap_expect_register(32, {32'h0, IDCODE_VALUE}, 32, "IDCODE after Test-Logic-Reset");
    tap_ir(IR_BIST, "BIST selected");
    tap_move(1);
    tap_move(0);
    tap_move(0);
    tap_move(0);
    repeat (5) tap_move(1);
    tap_move(0);
    tap_instruction = IR_IDCODE;
    tap_expect_register(32, {32'h0, IDCODE_VALUE}, 32, "IDCODE after Test-Logic-Reset from Shift-DR");

    phase("tap: trst_n in the middle of Shift-DR");
    tap_ir(IR_BYPASS, "BYPASS selected");
    tap_move(1);
    tap_move(0);
    tap_move(0);
    tap_move(0);
    tap_move(0);
    pulse_trst_n();
    tap_expect_register(32, {32'h0, IDCODE_VALUE}, 32, "IDCODE after trst_n from Shift-DR");

    phase("tap: IR scan right after trst_n");
    pulse_trst_n();
    tap_ir(IR_BYPASS, "first scan after trst_n");
    tap_expect_register(1, 64'h0, 1, "BYPASS after trst_n");
    tap_reset_by_tms();
  endtask

  // TEST: BIST
  task automatic poll_busy(int limit, output bit seen, input string when);
    logic [31:0] status;
    longint start = cycle;
    seen = 0;
    while (cycle - start < limit) begin
      read_status(status, when);
      if (status[0]) begin
        seen = 1;
        break;
      end
    end
  endtask

  task automatic wait_bist_end(int limit, string when);
    logic [31:0] status;
    longint start = cycle;
    while (cycle - start < limit) begin
      read_status(status, when);
      if (!status[0]) break;
      wait_core(100);
    end
    if (status[0]) fail($sformatf("%s: BIST still busy after %0d cycles", when, limit));
  endtask

  task automatic wait_wipe(int limit, string when);
    longint start = cycle;
    while (bist_pending && cycle - start < limit) @(posedge core_clk);
    if (bist_pending) begin
      fail($sformatf("%s: readies did not come back within %0d cycles", when, limit));
      bist_pending = 0;
      wipe_image();
    end
  endtask

  task automatic check_full_run(string when);
    if (bist_stall < MARCH_CYCLES || bist_stall >= 2 * MARCH_CYCLES) begin
      fail($sformatf("%s: readies were low for %0d cycles, one March C- run takes %0d", when, bist_stall, MARCH_CYCLES));
    end else begin
      phase($sformatf("  %s: readies low for %0d cycles", when, bist_stall));
    end
  endtask

  task automatic traffic_on(int y_min, int y_max);
    box_x_min = 0;
    box_x_max = 255;
    box_y_min = y_min;
    box_y_max = y_max;
    tlast_percent = 0;
    generator = GENERATOR_POINTS;
  endtask

  task automatic traffic_off();
    line_queue.delete();
    wait_reads(3000);
    drain(600);
    stall_percent = 0;
    read_exact = 1;
  endtask

  task automatic test_bist();
    bit seen;
    logic [17:0] status;
    real command_edge;
    ahb_op_t ops[$];
    logic [31:0] data[$];
    int done_reads;
    phase("bist: status after reset");
    expect_status(2'b00, "after reset");
    tap_expect_status(2'b00, "after reset");
    traffic_on(0, 63);
    wait_core(600);
    drain(400);

    phase("bist: start from AHB during traffic, with hresetn and trst_n during the run");
    bounds_from_image();
    read_exact = 0;
    stall_percent = 30;
    traffic_on(0, 63);
    for (int k = 0; k < 24; k++) line_queue.push_back(random_range(0, 255));
    wait_core(200);
    bist_pending = 1;
    ahb_write(REG_BIST_CTRL, 32'h1);
    wait_core(300);
    expect_status(2'b01, "during the run");
    tap_expect_status(2'b01, "during the run");
    pulse_hresetn();
    pulse_trst_n();
    cfg_ahb = reset_config();
    expect_status(2'b01, "after hresetn and trst_n during the run");
    wait_wipe(4 * MARCH_CYCLES, "run from AHB");
    check_full_run("run from AHB");
    expect_status(2'b10, "after the run");
    tap_expect_status(2'b10, "after the run");
    wait_core(300);
    traffic_off();
    read_dirty(0);

    phase("bist: rst_n clears the status");
    pulse_rst_n();
    wait_engine_ready(rst_n_release_cycle, CLEAR_LIMIT, "rst_n after a run");
    expect_status(2'b00, "after rst_n");
    tap_expect_status(2'b00, "after rst_n");

    phase("bist: start from the TAP on an idle engine");
    traffic_on(64, 127);
    wait_core(300);
    drain(400);
    bist_pending = 1;
    tap_bist(2'b01, status, "start from the TAP");
    wait_core(200);
    tap_expect_status(2'b01, "during the run from the TAP");
    wait_wipe(4 * MARCH_CYCLES, "run from the TAP");
    check_full_run("run from the TAP");
    tap_expect_status(2'b10, "after the run from the TAP");
    expect_status(2'b10, "after the run from the TAP");
    read_dirty(0);

    // The start lands while the clipper still works out where the segment enters the window, so the drain must
    // wait for it and the run must leave the segment's lines at zero.
    phase("bist: start from AHB right after a segment that enters the window from outside");
    write_config(direct_config());
    push_direct(-100, 50, 0);
    push_direct(100, 60, 1);
    wait_samples_sent(2000);
    bist_pending = 1;
    ahb_write(REG_BIST_CTRL, 32'h1);
    wait_wipe(4 * MARCH_CYCLES, "run after a clipped segment");
    check_full_run("run after a clipped segment");
    expect_status(2'b10, "after the run after a clipped segment");
    wait_core(100);
    read_dirty(0);

    // Every partition still holds queued hits of the rows when its engine takes the start.
    phase("bist: start from AHB at the end of long rows, with hits still queued in the banks");
    for (int pass = 0; pass < 6; pass++) push_direct(pass % 2 == 0 ? 0 : 255, 201, 0);
    push_direct(0, 201, 1);
    wait_samples_sent(2000);
    bist_pending = 1;
    ahb_write(REG_BIST_CTRL, 32'h1);
    wait_wipe(4 * MARCH_CYCLES, "run at the end of long rows");
    check_full_run("run at the end of long rows");
    expect_status(2'b10, "after the run at the end of long rows");
    wait_core(100);
    read_dirty(1);
    write_config(reset_config());

    phase("bist: AHB and TAP start together, and a start during the run");
    traffic_on(128, 191);
    wait_core(300);
    drain(400);
    tap_ir(IR_BIST, "BIST selected");
    bist_pending = 1;
    forks_done = 0;
    fork
      begin
        tap_bist(2'b01, status, "start from the TAP with AHB");
        forks_done++;
      end
      begin
        wait (tap_at_exit1);
        ahb_write(REG_BIST_CTRL, 32'h1);
        forks_done++;
      end
    join_none
    wait (forks_done == 2);
    wait_core(1500);
    ahb_write(REG_BIST_CTRL, 32'h1);
    wait_core(1000);
    tap_bist(2'b01, status, "start during the run");
    wait_wipe(4 * MARCH_CYCLES, "run from AHB and TAP");
    check_full_run("run from AHB and TAP");
    expect_status(2'b10, "after the joint run");
    read_dirty(0);

    phase("bist: abort from AHB during a run with traffic");
    bounds_from_image();
    read_exact = 0;
    traffic_on(0, 63);
    for (int k = 0; k < 12; k++) line_queue.push_back(random_range(0, 63));
    wait_core(300);
    bist_pending = 1;
    ahb_write(REG_BIST_CTRL, 32'h1);
    poll_busy(400, seen, "abort from AHB");
    if (!seen) fail("abort from AHB: BIST never busy");
    wait_core(800);
    ahb_write(REG_BIST_CTRL, 32'h2);
    wait_wipe(4 * MARCH_CYCLES, "aborted run");
    if (bist_stall >= MARCH_CYCLES) fail($sformatf("aborted run kept the readies low for %0d cycles", bist_stall));
    expect_status(2'b00, "after the abort");
    wait_core(300);
    traffic_off();
    read_dirty(0);

    phase("bist: abort from the TAP");
    traffic_on(64, 127);
    wait_core(300);
    drain(400);
    bist_pending = 1;
    ahb_write(REG_BIST_CTRL, 32'h1);
    poll_busy(400, seen, "abort from the TAP");
    if (!seen) fail("abort from the TAP: BIST never busy");
    tap_bist(2'b10, status, "abort from the TAP");
    wait_wipe(4 * MARCH_CYCLES, "run aborted from the TAP");
    tap_expect_status(2'b00, "after the abort from the TAP");
    read_dirty(0);

    phase("bist: rst_n during a run");
    traffic_on(0, 63);
    wait_core(300);
    drain(400);
    ahb_write(REG_BIST_CTRL, 32'h1);
    poll_busy(400, seen, "rst_n during a run");
    if (!seen) fail("rst_n during a run: BIST never busy");
    wait_core(500);
    pulse_rst_n();
    wait_engine_ready(rst_n_release_cycle, CLEAR_LIMIT, "rst_n during a run");
    expect_status(2'b00, "after rst_n during a run");
    wait_core(1000);
    if (sample_low_run > 0 || request_low_run > 0) fail("readies low after rst_n stopped a run");
    expect_status(2'b00, "1000 cycles after rst_n during a run");
    read_dirty(0);

    phase("bist: start and abort together during a run");
    traffic_on(128, 191);
    wait_core(300);
    drain(400);
    bist_pending = 1;
    ahb_write(REG_BIST_CTRL, 32'h1);
    poll_busy(400, seen, "start and abort together");
    wait_core(300);
    ahb_write(REG_BIST_CTRL, 32'h3);
    wait_wipe(4 * MARCH_CYCLES, "start and abort together");
    expect_status(2'b00, "after start and abort together");
    read_dirty(0);

    phase("bist: start and abort together on an idle engine");
    ahb_write(REG_BIST_CTRL, 32'h3);
    wait_core(1200);
    expect_status(2'b00, "after start and abort together on an idle engine");
    if (sample_low_run > 0 || request_low_run > 0) fail("readies low long after start and abort together");
    traffic_on(0, 63);
    wait_core(300);
    drain(400);
    read_dirty(0);

    // The tester may stop tck at 0 in Run-Test/Idle, so the command must not wait for a later edge of tck.
    phase("bist: start from the TAP, tck stopped at 0 after the edge into Run-Test/Idle");
    bist_pending = 1;
    tap_update_time = 0;
    tap_bist(2'b01, status, "start from the TAP before tck stops");
    tck_running = 0;
    command_edge = tap_update_time;
    check_readies_fall(command_edge, "start from the TAP, tck stopped");
    poll_busy(400, seen, "start from the TAP, tck stopped");
    if (!seen) begin
      fail("start from the TAP, tck stopped: BIST_STATUS never showed busy in 400 core_clk cycles");
      tck_running = 1;
    end
    wait_wipe(4 * MARCH_CYCLES, "run from the TAP, tck stopped");
    expect_status(2'b10, "after the run from the TAP, tck stopped");
    tck_running = 1;
    tap_expect_status(2'b10, "after the run from the TAP, tck restarted");

    phase("bist: start from the TAP, tck stopped, trst_n 10 tck periods after the edge into Update-DR");
    bist_pending = 1;
    tap_update_time = 0;
    tap_bist(2'b01, status, "start from the TAP before tck stops and trst_n");
    tck_running = 0;
    command_edge = tap_update_time;
    check_readies_fall(command_edge, "start from the TAP, tck stopped, trst_n later");
    #(command_edge + 10 * TCK_PERIOD - $realtime);
    tms = 1;
    trst_n = 0;
    #(TCK_PERIOD);
    trst_n = 1;
    poll_busy(400, seen, "start from the TAP, tck stopped, trst_n later");
    if (seen) begin
      wait_wipe(4 * MARCH_CYCLES, "run from the TAP, tck stopped, trst_n later");
      expect_status(2'b10, "after the run from the TAP, tck stopped, trst_n later");
    end else begin
      fail("start from the TAP, tck stopped, trst_n 10 tck periods later: command not executed (BIST_STATUS never busy)");
      bist_pending = 0;
    end
    tck_running = 1;
    tap_move(0);
    tap_expect_status(2'b10, "after trst_n and the restart of tck");

    phase("bist: start from AHB, hclk stopped after the edge that ends the data phase");
    bist_pending = 1;
    ahb_write(REG_BIST_CTRL, 32'h1);
    hclk_running = 0;
    command_edge = ahb_write_end;
    check_readies_fall(command_edge, "start from AHB, hclk stopped");
    tap_expect_status(2'b01, "start from AHB, hclk stopped");
    wait_core(1000);
    hclk_running = 1;
    wait_wipe(4 * MARCH_CYCLES, "run from AHB, hclk stopped");
    check_full_run("run from AHB, hclk stopped");
    expect_status(2'b10, "after the run from AHB, hclk restarted");

    // No SRAM fails in this bench, so every read with done 1 must show the fail bits at 0.
    phase("bist: back-to-back status reads across a start after a finished run");
    ops.push_back(ahb_op(1, REG_BIST_CTRL, 32'h1, 3'd2));
    repeat (32) ops.push_back(ahb_op(0, REG_BIST_STATUS, 0, 3'd2));
    bist_pending = 1;
    ahb_run(ops, data);
    done_reads = 0;
    foreach (data[k]) begin
      if (data[k][1] && data[k][31:2] != 0) begin
        fail($sformatf("read %0d after the start: BIST_STATUS 0x%08h, done 1 without the finished run's fail bits",
                       k, data[k]));
      end
      if (data[k][1]) done_reads = k + 1;
    end
    if (data.size() != 32 || !data[0][1] || data[31][1:0] != 2'b01) begin
      fail($sformatf("back-to-back reads do not span the start: first 0x%08h, last 0x%08h", data[0], data[data.size() - 1]));
    end else begin
      phase($sformatf("  done read 1 in the first %0d of 32 reads after the start", done_reads));
    end
    wait_wipe(4 * MARCH_CYCLES, "run after back-to-back reads");
    expect_status(2'b10, "after the run after back-to-back reads");
    read_dirty(0);
  endtask

  // TEST: RESETS
  task automatic test_resets();
    config_t shifted;
    config_t random_start;
    real asserted_at;
    logic [31:0] data[$];
    ahb_op_t ops[$];
    logic [3:0] code;

    shifted = reset_config();
    shifted.offset_i = 16'hA000;
    phase("resets: configuration and TAP state that must survive");
    write_config(shifted);
    tap_ir(IR_BIST, "BIST selected");

    phase("resets: rst_n alone in mid-traffic");
    bounds_from_image();
    read_exact = 0;
    stall_percent = 20;
    box_x_min = 0;
    box_x_max = 223;
    box_y_min = 0;
    box_y_max = 31;
    tlast_percent = 10;
    generator = GENERATOR_POINTS;
    for (int y = 0; y < 32; y++) line_queue.push_back(y);
    wait_core(400);
    assert_rst_n();
    generator = GENERATOR_OFF;
    sample_queue.delete();
    line_queue.delete();
    stall_percent = 0;
    push_point(100, 10, 0);
    push_point(140, 20, 1);
    #(rst_n_minimum());
    release_rst_n();
    wait_engine_ready(rst_n_release_cycle, CLEAR_LIMIT, "rst_n alone");
    read_exact = 1;
    check_registers("after rst_n alone");
    expect_status(2'b00, "after rst_n alone");
    tap_expect_register(18, 64'h0, 18, "BIST register kept selected through rst_n");
    generator = GENERATOR_POINTS;
    wait_core(300);
    drain(400);
    read_box(0, 31);

    phase("resets: hresetn alone in mid-traffic");
    box_y_min = 128;
    box_y_max = 143;
    generator = GENERATOR_POINTS;
    wait_core(200);
    push_point(10, 140, 1);
    drain(400);
    ambiguous_begin(reset_config());
    push_ambiguous(40, 64, 95);
    for (int y = 128; y < 144; y++) line_queue.push_back(y);
    wait_core(60);
    #(random_unit() * HCLK_PERIOD);
    asserted_at = $realtime;
    assert_hresetn();
    line_queue.delete();
    release_hresetn(asserted_at);
    // the write in the first cycle restores OFFSET_I, so every sample maps with one of two configurations
    ops = {};
    ops.push_back(ahb_op(1, REG_OFFSET_I, {16'h0, shifted.offset_i}, 3'd2));
    ahb_run(ops, data, 1);
    new_snapshot_after = ahb_write_end + CONFIG_SETTLE * core_period;
    settles_on_new = 0;
    ambiguous_until_settled(64, 95);
    wait_reads(2000);
    check_registers("after hresetn alone");
    tap_expect_register(18, 64'h0, 18, "BIST register kept selected through hresetn");
    read_box(128, 143);
    write_config(reset_config());
    drain(300);
    read_dirty(0);
    resolve_ambiguous();

    phase("resets: trst_n alone in mid-traffic");
    box_x_max = 255;
    box_y_min = 160;
    box_y_max = 191;
    generator = GENERATOR_POINTS;
    for (int y = 128; y < 144; y++) line_queue.push_back(y);
    wait_core(100);
    pulse_trst_n();
    tap_expect_register(32, {32'h0, IDCODE_VALUE}, 32, "IDCODE right after trst_n alone");
    check_registers("after trst_n alone");
    wait_core(200);
    wait_reads(3000);
    drain(400);
    read_box(160, 191);

    phase("resets: all together from a random start");
    random_start = reset_config();
    random_start.offset_i = 16'(random_range(-32768, -28000));
    random_start.offset_q = 16'(random_range(-32768, -28000));
    random_start.shift = 5'(random_range(6, 8));
    random_start.decay = 4'(random_range(1, 15));
    write_config(random_start);
    code = 4'(random_word());
    tap_ir(code, "random instruction");
    box_x_min = 0;
    box_x_max = 63;
    box_y_min = 200;
    box_y_max = 231;
    tlast_percent = 10;
    generator = GENERATOR_POINTS;
    for (int y = 128; y < 136; y++) line_queue.push_back(y);
    wait_core(random_range(100, 400));
    assert_rst_n();
    hresetn = 0;
    asserted_at = $realtime;
    tms = 1;
    trst_n = 0;
    generator = GENERATOR_OFF;
    sample_queue.delete();
    line_queue.delete();
    forks_done = 0;
    fork
      begin
        #(TCK_PERIOD);
        trst_n = 1;
        forks_done++;
      end
      begin
        release_hresetn(asserted_at);
        forks_done++;
      end
      begin
        #(rst_n_minimum());
        release_rst_n();
        forks_done++;
      end
    join_none
    wait (forks_done == 3);
    cfg_core = reset_config();
    tap_instruction = IR_IDCODE;
    wait_engine_ready(rst_n_release_cycle > hresetn_release_cycle ? rst_n_release_cycle : hresetn_release_cycle,
                      CLEAR_LIMIT, "all resets together");
    check_registers("after all resets");
    expect_status(2'b00, "after all resets");
    tap_move(0);
    tap_expect_register(32, {32'h0, IDCODE_VALUE}, 32, "IDCODE after all resets");
    read_dirty(0);
    box_x_max = 255;
    tlast_percent = 10;
    generator = GENERATOR_POINTS;
    wait_core(300);
    drain(400);
    read_dirty(0);
  endtask

  // TEST: RESETS AT EACH CYCLE OF A CROSSING
  task automatic test_sweep();
    config_t next;
    real asserted_at;
    bit seen;
    logic [17:0] status;
    int lost = 0;
    string lost_at = "";
    logic [31:0] status_before;

    phase("sweep: hresetn at each hclk cycle after a configuration write");
    for (int k = 0; k < 6; k++) begin
      ahb_write(REG_OFFSET_I, 32'hA000);
      #(k * HCLK_PERIOD + random_unit() * 2.0);
      asserted_at = $realtime;
      assert_hresetn();
      release_hresetn(asserted_at);
      wait_core(CONFIG_SETTLE + 4);
      cfg_core = reset_config();
      check_register(REG_OFFSET_I, 32'h8000, $sformatf("hresetn %0d cycles after the write", k));
      for (int n = 0; n < 6; n++) push_point(random_range(32, 255), 8 * k + random_range(0, 1), 1);
      drain(60);
      read_dirty(0);
    end

    phase("sweep: rst_n at each core cycle after a configuration write");
    for (int k = 0; k < 10; k++) begin
      next = cfg_ahb;
      next.offset_q = 16'h8000 + 16'(1024 * (k + 1));
      ahb_write(REG_OFFSET_Q, {16'h0, next.offset_q});
      repeat (k) @(posedge core_clk);
      pulse_rst_n();
      cfg_core = cfg_ahb;
      wait_engine_ready(rst_n_release_cycle, CLEAR_LIMIT, $sformatf("rst_n %0d cycles after the write", k));
      for (int n = 0; n < 6; n++) push_point(random_range(0, 255), random_range(64, 66), 1);
      drain(60);
      read_dirty(0);
    end
    write_config(reset_config());

    // A command is either executed or lost. It must be executed when its source's reset comes three source clock
    // periods or more after it, and a lost command leaves both status registers as they were. The last TAP command
    // runs to the end, so that the AHB commands find done set.
    phase("sweep: trst_n at each core cycle after a BIST command from the TAP");
    for (int k = -2; k < 11; k++) begin
      real offset = k < 0 ? 5.0 + 20.0 * (k + 2) : 41.0 + k * core_period;
      bit must_run = offset >= 3 * TCK_PERIOD;
      read_status(status_before, "before the TAP command");
      tap_update_time = 0;
      forks_done = 0;
      fork
        begin
          tap_bist(2'b01, status, "command before trst_n");
          forks_done++;
        end
        begin
          wait (tap_update_time > 0);
          #(offset);
          trst_n = 0;
          forks_done++;
        end
      join_none
      wait (forks_done == 2);
      tms = 1;
      #(TCK_PERIOD);
      trst_n = 1;
      tap_instruction = IR_IDCODE;
      #1.0;
      tms = 0;
      poll_busy(300, seen, "after trst_n");
      if (!seen) begin
        if (must_run) fail($sformatf("TAP BIST command lost although trst_n came %0.1f ns after Update-DR", offset));
        if (k >= 0) begin
          lost++;
          lost_at = {lost_at, $sformatf(" %0.1f", offset)};
        end
        expect_status(status_before[1:0], $sformatf("TAP command lost to trst_n %0.1f ns after Update-DR", offset));
        tap_expect_status(status_before[1:0], $sformatf("TAP command lost to trst_n %0.1f ns after Update-DR", offset));
      end else begin
        tap_expect_status(2'b01, $sformatf("TAP command run after trst_n %0.1f ns after Update-DR", offset));
        bist_pending = 1;
        if (k == 10) begin
          wait_wipe(4 * MARCH_CYCLES, "TAP command run after trst_n");
          check_full_run("TAP command run after trst_n");
        end else begin
          ahb_write(REG_BIST_CTRL, 32'h2);
          wait_wipe(3000, "abort after trst_n");
        end
      end
      wait_core(200);
      if (seen) begin
        expect_status(k == 10 ? 2'b10 : 2'b00, $sformatf("trst_n %0.1f ns after Update-DR", offset));
        tap_expect_status(k == 10 ? 2'b10 : 2'b00, $sformatf("trst_n %0.1f ns after Update-DR", offset));
      end
      if (sample_low_run > 0) fail($sformatf("readies low after trst_n %0.1f ns after Update-DR", offset));
    end
    phase($sformatf("  %0d of 11 TAP BIST commands lost when trst_n followed Update-DR by (ns)%s", lost, lost_at));

    phase("sweep: hresetn at each hclk cycle after a BIST command from AHB");
    lost = 0;
    lost_at = "";
    for (int k = 0; k < 6; k++) begin
      bit must_run;
      read_status(status_before, "before the AHB command");
      ahb_write(REG_BIST_CTRL, 32'h1);
      #(k * HCLK_PERIOD + random_unit() * 2.0);
      asserted_at = $realtime;
      must_run = asserted_at - ahb_write_end >= 3 * HCLK_PERIOD;
      assert_hresetn();
      release_hresetn(asserted_at);
      poll_busy(300, seen, "after hresetn");
      if (!seen) begin
        if (must_run) begin
          fail($sformatf("AHB BIST command lost although hresetn came %0.1f ns after the data phase",
                         asserted_at - ahb_write_end));
        end
        lost++;
        lost_at = {lost_at, $sformatf(" %0.1f", asserted_at - ahb_write_end)};
        expect_status(status_before[1:0], $sformatf("AHB command lost to hresetn %0d cycles after BIST_CTRL", k));
        tap_expect_status(status_before[1:0], $sformatf("AHB command lost to hresetn %0d cycles after BIST_CTRL", k));
      end else begin
        tap_expect_status(2'b01, $sformatf("AHB command run after hresetn %0d cycles after BIST_CTRL", k));
        bist_pending = 1;
        ahb_write(REG_BIST_CTRL, 32'h2);
        wait_wipe(3000, "abort after hresetn");
        wait_core(200);
        expect_status(2'b00, $sformatf("hresetn %0d cycles after BIST_CTRL", k));
      end
      if (sample_low_run > 0) fail($sformatf("readies low after hresetn %0d cycles after BIST_CTRL", k));
    end
    phase($sformatf("  %0d of 6 AHB BIST commands lost when hresetn followed the data phase by (ns)%s", lost, lost_at));
    traffic_on(0, 31);
    wait_core(200);
    drain(300);
    read_dirty(0);
  endtask

  // TEST: BACKPRESSURE
  task automatic test_backpressure();
    config_t value;
    int lines[$];
    ahb_op_t ops[$];
    ahb_op_t op;
    logic [31:0] data[$];
    phase("backpressure: gaps on s_axis and line requests, stalls on m_axis, during drawing");
    bounds_from_image();
    read_exact = 0;
    valid_gap_percent = 35;
    request_gap_percent = 50;
    stall_percent = 40;
    tlast_percent = 10;
    generator = GENERATOR_POINTS;
    for (int k = 0; k < 40; k++) line_queue.push_back(random_range(0, 255));
    forks_done = 0;
    fork
      begin
        wait_reads(8000);
        forks_done++;
      end
      begin
        for (int k = 0; k < 40; k++) begin
          ops = {};
          op = ahb_op(0, REG_ID, 0, 3'd2);
          op.sel = 0;
          ops.push_back(op);
          op = ahb_op(0, 12'(4 * random_range(0, 8)), 0, 3'd2);
          op.ready = 0;
          ops.push_back(op);
          op.ready = 1;
          ops.push_back(op);
          ahb_run(ops, data);
          if (data.size() != 1) fail("bench: held read not taken once");
          else if (op.address != REG_BIST_STATUS && data[0] != register_value(cfg_ahb, op.address)) begin
            fail($sformatf("read held by hready low: 0x%03h reads 0x%08h", op.address, data[0]));
          end
        end
        forks_done++;
      end
    join_none
    wait (forks_done == 2);
    generator = GENERATOR_OFF;
    drain(600);

    phase("backpressure: exact reads with stalls and DECAY.K = 5");
    value = cfg_ahb;
    value.decay = 4'd5;
    write_config(value);
    read_exact = 1;
    stall_percent = 50;
    request_gap_percent = 30;
    for (int k = 0; k < 40; k++) begin
      lines.push_back(random_range(0, 255));
      if (k % 5 == 0) lines.push_back(lines[lines.size() - 1]);
    end
    read_lines(lines);

    phase("backpressure: long m_axis stalls");
    value.decay = 4'd0;
    write_config(value);
    stall_percent = 90;
    request_gap_percent = 0;
    lines = {};
    for (int k = 0; k < 6; k++) lines.push_back(random_range(0, 255));
    read_lines(lines);
    stall_percent = 0;
    valid_gap_percent = 0;
    request_gap_percent = 0;
    read_dirty(0);
  endtask

  // TEST: EDGES
  task automatic test_edges();
    int points[$];
    int lines[$];
    config_t value;
    bit zero;
    write_config(direct_config());

    phase("edges: corners, borders and lines just outside the window");
    points = '{
      0, 0, 1, 255, 0, 1, 0, 255, 1, 255, 255, 1,
      0, 0, 0, 255, 0, 0, 255, 255, 0, 0, 255, 0,
      0, 0, 1, -1, -5, 0, -1, 300, 1, 256, 0, 0,
      256, 255, 1, -40, -1, 0, 300, -1, 1, 0, 256, 0,
      255, 256, 1, -1, 1, 0, 1, -1, 1, 254, -2, 0,
      258, 2, 1, -100, 50, 0, 400, 61, 0, 128, -300, 0,
      130, 600, 1, -3, 257, 0, 258, -2, 1
    };
    push_points(points);

    phase("edges: saturation");
    for (int k = 0; k < 300; k++) push_direct(7, 9, 1);
    push_direct(20, 30, 0);
    for (int k = 0; k < 300; k++) push_direct(k % 2 == 0 ? 27 : 20, 30, 0);
    push_direct(20, 31, 1);

    phase("edges: trajectory breaks and one-sample trajectories");
    points = '{
      40, 40, 0, 60, 40, 1, 60, 50, 0, 80, 50, 1,
      80, 60, 1
    };
    push_points(points);
    for (int k = 0; k < 50; k++) push_direct(random_range(0, 255), random_range(100, 110), 1);

    phase("edges: two equal samples after a break, and a path that doubles back");
    points = '{
      90, 90, 0, 90, 90, 1, 10, 100, 0, 50, 100, 0,
      10, 100, 0, 30, 120, 0, 10, 100, 1
    };
    push_points(points);
    drain(1500);
    read_dirty(2);

    // Most of these draw nothing, so every line is read to see that no pixel appears elsewhere.
    phase("edges: lines that cross both minor edges of the window");
    points = '{
      -1000, -10, 0, 300, 1000, 1, -1000, 265, 0, 300, -745, 1,
      1255, -10, 0, -45, 1000, 1, 1255, 265, 0, -45, -745, 1,
      -10, -1000, 0, 1000, 300, 1, 265, -1000, 0, -745, 300, 1,
      -10, 1255, 0, 1000, -45, 1, 265, 1255, 0, -745, -45, 1,
      -10, -9, 0, 300, 301, 1, 265, -9, 0, -45, 301, 1,
      -9, -10, 0, 301, 300, 1, -400, -20, 0, 500, 290, 1
    };
    push_points(points);
    drain(1500);
    read_all_lines();

    // Lines of the same bank are read meanwhile, which takes half of its SRAM cycles, so each queue fills and only
    // the credits keep a hit from being lost.
    phase("edges: one pixel in each of the sixteen banks, hit by every sample while lines of its bank are read");
    bounds_from_image();
    read_exact = 0;
    for (int y = 200; y < 204; y++) begin
      for (int x = 40; x < 44; x++) begin
        for (int k = 0; k < 100; k++) push_direct(x, y, 1);
      end
      for (int k = 0; k < 32; k++) line_queue.push_back(4 * random_range(0, 63) + y % 4);
      wait_samples_sent(20000);
      wait_reads(3000);
    end
    drain(2000);
    read_dirty(2);

    // The two pixels of a pair share bank and partition, and their words differ in one address bit. The pair's own
    // samples back the queue up, so a hit that merged into the other word's entry would be counted at the wrong pixel.
    phase("edges: hits alternating between words one address bit apart, in every bank and partition");
    for (int bank = 0; bank < 4; bank++) begin
      for (int part = 0; part < 4; part++) begin
        for (int address_bit = 0; address_bit < 9; address_bit++) begin
          int first_x = random_range(0, 255);
          int first_y = 4 * random_range(0, 63) + bank;
          int second_x;
          int second_y;
          if (address_bit < 3) first_x &= ~(32 << address_bit);
          else first_y &= ~(1 << (address_bit - 1));
          first_x = (first_x & ~3) | int'(2'(part) ^ row_hash(first_y));
          second_x = first_x ^ 4;
          second_y = first_y;
          if (address_bit < 3) second_x |= 32 << address_bit;
          else second_y |= 1 << (address_bit - 1);
          second_x = (second_x & ~3) | int'(2'(part) ^ row_hash(second_y));
          for (int k = 0; k < 4; k++) begin
            push_direct(first_x, first_y, 1);
            push_direct(second_x, second_y, 1);
          end
        end
      end
    end
    drain(400);
    read_dirty(0);

    phase("edges: whole rows of every bank with counts above 8, decayed once");
    points = {};
    for (int y = 120; y < 124; y++) begin
      for (int round = 0; round < 6; round++) begin
        points = {points, 0, y, 0, 255, y, 0};
      end
      points = {points, 0, y, 1};
    end
    push_points(points);
    drain(3000);
    lines = '{120, 121, 122, 123};
    value = direct_config();
    value.decay = 4'd1;
    write_config(value);
    read_lines(lines);
    value.decay = 4'd0;
    write_config(value);
    read_lines(lines);

    phase("edges: decay with K = 1 to 15, on every lane of every bank");
    for (int k = 0; k < 6; k++) push_direct(3 + k, 0, 1);
    for (int k = 0; k < 40; k++) push_direct(100 + k % 4, 0, 1);
    for (int k = 0; k < 130; k++) push_direct(200, 255, 1);

    // Pixels 0 to 31 of a row hold every lane of one bank in all four partitions.
    for (int y = 124; y < 128; y++) begin
      points = {};
      for (int pass = 0; pass < 200 + 18 * (y - 124); pass++) points = {points, pass % 2 == 0 ? 0 : 31, y, 0};
      points = {points, 0, y, 1};
      push_points(points);
    end
    drain(400);
    lines = '{0, 9, 30, 255, 124, 125, 126, 127};
    value = direct_config();
    for (int k = 1; k < 16; k++) begin
      value.decay = 4'(k);
      write_config(value);
      read_lines(lines);
    end
    value.decay = 4'd1;
    write_config(value);
    for (int round = 0; round < 12; round++) begin
      zero = 1;
      foreach (lines[n]) begin
        for (int x = 0; x < 256; x++) if (image[lines[n]][x] != 0) zero = 0;
      end
      read_lines(lines);
      if (zero) break;
    end
    if (!zero) fail("bench: decay did not reach zero in 12 reads");
    value.decay = 4'd0;
    write_config(value);
  endtask

  // TEST: SHIFT
  localparam int CHAIN_LIMIT = 8192;
  localparam int CHAIN_WINDOW = 64;

  task automatic chain_lengths(ref logic [7:0] shifted_in[$], ref logic [7:0] shifted_out[$], output int lengths[8],
                               output bit moved[8]);
    int total = shifted_in.size();
    bit match;
    for (int chain = 0; chain < 8; chain++) begin
      lengths[chain] = -1;
      moved[chain] = 0;
      for (int t = 1; t < total; t++) begin
        if (shifted_out[t][chain] != shifted_out[0][chain]) moved[chain] = 1;
      end
      if (!moved[chain]) continue;
      for (int lag = 1; lag <= total - CHAIN_WINDOW; lag++) begin
        match = 1;
        for (int t = lag; t < total; t++) begin
          if (shifted_out[t][chain] != shifted_in[t - lag][chain]) begin
            match = 0;
            break;
          end
        end
        if (match) begin
          lengths[chain] = lag;
          break;
        end
      end
    end
  endtask

  task automatic test_shift();
    logic [7:0] shifted_in[$];
    logic [7:0] shifted_out[$];
    logic [7:0] chain_in;
    logic [7:0] chain_out;
    int lengths[8];
    bit moved[8];
    int found = 0;
    int longest = 0;
    int shortest = 1 << 30;
    int second_shift;
    real shift_start;
    int rounds;
    int clear_most = 0;
    int clear_rounds[4];
    logic [7:0] line;

    phase("shift: entering test mode with every reset asserted");
    traffic_on(0, 15);
    wait_core(300);
    drain(400);
    tms = 1;
    assert_rst_n();
    hresetn = 0;
    trst_n = 0;
    #(3 * TCK_PERIOD);
    test_mode = 1;
    #(TCK_PERIOD);
    core_running = 0;
    hclk_running = 0;
    #(TCK_PERIOD);
    rst_n = 1;
    hresetn = 1;
    trst_n = 1;
    #(TCK_PERIOD);

    phase("shift: scan_en rises in a period without scan clock pulses");
    dead_period(1);
    // shifting stops once every chain has repeated the pattern for a window, or at the limit
    shift_start = $realtime;
    for (int t = 0; t < CHAIN_LIMIT + CHAIN_WINDOW; t++) begin
      chain_in = 8'(random_word());
      scan_period(5'b11111, 1, chain_in, chain_out);
      shifted_in.push_back(chain_in);
      shifted_out.push_back(chain_out);
      if (t % 256 == 255) begin
        chain_lengths(shifted_in, shifted_out, lengths, moved);
        found = 0;
        for (int chain = 0; chain < 8; chain++) found += lengths[chain] >= 0;
        if (found == 8) break;
      end
    end
    phase($sformatf("shift: %0d periods of random patterns through the eight chains", shifted_in.size()));
    $display("FIGURE shift_from_ns %0.1f", shift_start);
    $display("FIGURE shift_to_ns %0.1f", $realtime);
    found = 0;

    phase("shift: dead period, capture one domain per period, dead period");
    dead_period(0);
    for (int domain = 0; domain < 5; domain++) begin
      scan_period(5'(1 << domain), 0, 8'(random_word()), chain_out);
    end
    dead_period(1);

    chain_lengths(shifted_in, shifted_out, lengths, moved);
    for (int chain = 0; chain < 8; chain++) begin
      if (!moved[chain]) continue;
      if (lengths[chain] < 0) begin
        fail($sformatf("shift: scan_out[%0d] moves but never repeats scan_in[%0d] within %0d periods", chain, chain,
                       CHAIN_LIMIT));
        continue;
      end
      found++;
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
      phase($sformatf("  chain %0d flushes the pattern exactly after %0d periods", chain, lengths[chain]));
    end
    if (found == 0) begin
      note("shift: no scan chain in this netlist, flush not checked");
    end else if (found < 8) begin
      fail($sformatf("shift: only %0d of 8 chains found", found));
    end else if (real'(longest - shortest) > 0.02 * real'(longest)) begin
      fail($sformatf("shift: chain lengths %0d to %0d differ by more than 2%%", shortest, longest));
    end

    phase("shift: unload after capture");
    second_shift = found == 8 ? longest + CHAIN_WINDOW : 2 * CHAIN_WINDOW;
    shifted_in.delete();
    shifted_out.delete();
    for (int t = 0; t < second_shift; t++) begin
      chain_in = 8'(random_word());
      scan_period(5'b11111, 1, chain_in, chain_out);
      shifted_in.push_back(chain_in);
      shifted_out.push_back(chain_out);
    end
    if (found == 8) begin
      for (int chain = 0; chain < 8; chain++) begin
        for (int t = lengths[chain]; t < second_shift; t++) begin
          if (shifted_out[t][chain] != shifted_in[t - lengths[chain]][chain]) begin
            fail($sformatf("shift: chain %0d lost the pattern after capture at period %0d", chain, t));
            break;
          end
        end
      end
    end
    dead_period(0);
    scan_in = 0;

    // The reset lands zero to three rounds after the first word, one try each. The partitions answer every fourth
    // round, so one try cuts a response between a partition's edge and the top's, and a response that survived the
    // reset would leave as a word.
    phase("shift: line reads in capture periods, cut short by rst_n");
    m_axis_tready = 1;
    // The chains leave random values in the AHB side's BIST command crossing, which only hresetn clears. A start
    // pending there would run BIST after the clear and hold the readies low for the whole run.
    hresetn = 0;
    capture_reset("before the capture reads");
    hresetn = 1;
    for (int offset = 0; offset < 4; offset++) begin
      rounds = 0;
      while (!(s_axis_tready && line_req_ready) && rounds < CLEAR_LIMIT) begin
        capture_round(0, 0);
        rounds++;
      end
      if (!(s_axis_tready && line_req_ready)) begin
        fail($sformatf("capture reads: readies still low %0d rounds after rst_n", rounds));
        break;
      end
      clear_most = rounds > clear_most ? rounds : clear_most;
      clear_rounds[offset] = rounds;
      line = 8'(random_word());
      capture_round(1, line);
      capture_round(0, line);
      rounds = 0;
      while (!m_axis_tvalid && rounds < 2 * LATENCY_LIMIT) begin
        capture_round(0, line);
        rounds++;
      end
      if (!m_axis_tvalid) begin
        fail($sformatf("capture reads: no word %0d rounds after the request for line %0d", rounds, line));
        break;
      end
      repeat (offset) capture_round(0, line);
      capture_reset($sformatf("%0d rounds after the first word", offset), offset == 0 ? 1 : offset == 1 ? 2 : 0);
      for (int k = 0; k < 12; k++) begin
        capture_round(0, line);
        if (m_axis_tvalid) begin
          fail($sformatf("capture reads: m_axis_tvalid rose %0d rounds after an rst_n that cut line %0d short", k + 1, line));
          break;
        end
      end
    end
    phase($sformatf("  readies high at most %0d rounds after rst_n in test mode", clear_most));
    phase($sformatf("  readies high %0d rounds after a release before partition 2's pulse, %0d after a release inside it",
                    clear_rounds[1], clear_rounds[2]));
    if (clear_rounds[2] != clear_rounds[1] + 1) begin
      fail($sformatf("capture reads: a release 5 ns into partition 2's pulse gave the readies after %0d rounds, expected %0d (one more than a release before that pulse)",
                     clear_rounds[2], clear_rounds[1] + 1));
    end

    phase("shift: leaving test mode with every reset asserted");
    rst_n = 0;
    hresetn = 0;
    trst_n = 0;
    #(TCK_PERIOD);
    test_mode = 0;
    #(TCK_PERIOD);
    core_running = 1;
    hclk_running = 1;
    #(3 * TCK_PERIOD);
    trst_n = 1;
    @(posedge hclk);
    #(hclk_drive);
    hresetn = 1;
    cfg_ahb = reset_config();
    cfg_core = reset_config();
    @(posedge core_clk);
    #(core_drive / 2);
    release_rst_n();
    wait_engine_ready(rst_n_release_cycle, CLEAR_LIMIT, "after test mode");
    tap_move(0);
    tap_instruction = IR_IDCODE;

    phase("shift: functional check after test mode");
    check_registers("after test mode");
    tap_expect_register(32, {32'h0, IDCODE_VALUE}, 32, "IDCODE after test mode");
    traffic_on(0, 15);
    wait_core(400);
    drain(400);
    read_dirty(4);
  endtask

  // TEST: REVIEW FINDINGS
  task automatic test_review();
    int points[$];
    config_t value;
    int values[3];
    int order[9];
    int slopes[6][2];
    int dx;
    int dy;
    longint start;
    longint earlier;
    bit seen;

    phase("review: mapper at full scale");
    values = '{-32768, 0, 32767};
    for (int k = 0; k < 8; k++) begin
      value = reset_config();
      value.offset_i = k % 2 == 0 ? 16'h8000 : 16'h7FFF;
      value.offset_q = k % 2 == 0 ? 16'h7FFF : 16'h8000;
      case (k / 2)
        0: begin value.gain_i = 16'd1;      value.gain_q = 16'hFFFF; value.shift = 5'd8;  end
        1: begin value.gain_i = 16'hFFFF;   value.gain_q = 16'd1;    value.shift = 5'd8;  end
        2: begin value.gain_i = 16'h7FFF;   value.gain_q = 16'h8000; value.shift = 5'd23; end
        default: begin value.gain_i = 16'h8000; value.gain_q = 16'h7FFF; value.shift = 5'd23; end
      endcase
      write_config(value);
      for (int i = 0; i < 3; i++) begin
        for (int q = 0; q < 3; q++) push_sample({16'(values[q]), 16'(values[i])}, 1);
      end
      order = '{4, 0, 8, 2, 6, 1, 7, 3, 5};
      foreach (order[n]) push_sample({16'(values[order[n] % 3]), 16'(values[order[n] / 3])}, n == 8);
      drain(800);
    end

    phase("review: coordinates far outside the window");
    value = reset_config();
    value.offset_i = 16'h0000;
    value.offset_q = 16'h0000;
    value.gain_i = 16'h7FFF;
    value.gain_q = 16'd1;
    value.shift = 5'd0;
    write_config(value);
    push_sample({16'd3, 16'hFFFF}, 0);
    push_sample({16'd200, 16'h0001}, 0);
    push_sample({16'd100, 16'h0000}, 0);
    push_sample({16'd255, 16'hFFFF}, 0);
    push_sample({16'd0, 16'h0002}, 1);
    drain(1500);
    value.offset_i = 16'h7FFF;
    value.gain_i = 16'h8000;
    write_config(value);
    push_sample({16'd0, 16'h8000}, 0);
    push_sample({16'd255, 16'h7FFF}, 0);
    push_sample({16'd10, 16'h8000}, 0);
    push_sample({16'd128, 16'h7FFE}, 1);
    drain(1500);
    value.offset_i = 16'h8000;
    value.gain_i = 16'h7FFF;
    value.offset_q = 16'h8000;
    value.gain_q = 16'h7FFF;
    write_config(value);
    push_sample({16'h7FFE, 16'h7FFF}, 0);
    push_sample({16'h8000, 16'h8000}, 1);
    push_sample({16'h8000, 16'h8000}, 0);
    push_sample({16'h7FFF, 16'h7FFE}, 1);
    push_sample({16'h7FFF, 16'h8000}, 0);
    push_sample({16'h8000, 16'h7FFF}, 1);
    drain(1500);

    phase("review: worst slopes and phases");
    write_config(direct_config());
    slopes = '{'{16, 64}, '{48, 64}, '{80, 64}, '{64, 16}, '{64, 48}, '{64, 80}};
    rate_on = 1;
    start = cycle;
    earlier = increments;
    for (int s = 0; s < 6; s++) begin
      for (int mirror = 0; mirror < 2; mirror++) begin
        for (int ph = 0; ph < 16; ph++) begin
          dx = mirror == 0 ? slopes[s][0] : -slopes[s][0];
          dy = slopes[s][1];
          push_direct(100 + ph % 4, 4 * s + ph / 4, 0);
          push_direct(100 + ph % 4 + dx, 4 * s + ph / 4 + dy, 1);
        end
      end
    end
    wait_samples_sent(20000);
    rate_on = 0;
    note($sformatf("review: worst slopes accepted at %0.2f increments a cycle", real'(increments - earlier) / real'(cycle - start)));
    drain(400);
    read_dirty(0);

    phase("review: lines leaving and re-entering the window, zero-length segments");
    points = '{
      0, 0, 0, 1022, 255, 0, -300, 128, 0, 128, -500, 0,
      128, 128, 1, -500, -500, 0, 700, 700, 1, 300, 10, 0,
      -30, 40, 1
    };
    push_points(points);
    for (int k = 0; k < 20; k++) push_direct(50, 200, k == 19);
    drain(2000);
    read_dirty(0);

    phase("review: long horizontal rows of merged hits");
    rate_on = 1;
    longest_accept_gap = 0;
    last_accept_edge = 0;
    start = cycle;
    earlier = increments;
    for (int row = 0; row < 5; row++) begin
      push_direct(0, 210 + row, 0);
      for (int pass = 0; pass < 8; pass++) push_direct(pass % 2 == 0 ? 255 : 0, 210 + row, pass == 7);
    end
    wait_samples_sent(20000);
    rate_on = 0;
    note($sformatf("review: horizontal rows, longest wait between two samples %0d cycles", longest_accept_gap));
    if (longest_accept_gap > 300) fail($sformatf("review: a row segment of 255 pixels took %0d cycles", longest_accept_gap));
    drain(400);
    read_dirty(0);

    phase("review: BIST started and aborted during traffic");
    write_config(reset_config());
    bounds_from_image();
    read_exact = 0;
    traffic_on(0, 255);
    tlast_percent = 5;
    for (int k = 0; k < 10; k++) line_queue.push_back(random_range(0, 255));
    wait_core(300);
    bist_pending = 1;
    ahb_write(REG_BIST_CTRL, 32'h1);
    poll_busy(400, seen, "review abort");
    if (!seen) fail("review: BIST never busy");
    wait_core(200);
    ahb_write(REG_BIST_CTRL, 32'h2);
    wait_wipe(4 * MARCH_CYCLES, "review abort");
    expect_status(2'b00, "review: after the abort");
    wait_core(300);
    traffic_off();
    read_dirty(0);
  endtask

  // RUNS
  // Each run is a process of its own, which keeps the generated code of any one process small.
  int run_number = 0;
  bit run_ended = 0;

  initial begin wait (run_number == 1); test_throughput(); run_ended = 1; end
  initial begin wait (run_number == 2); test_workload(); run_ended = 1; end
  initial begin wait (run_number == 3); test_latency(); run_ended = 1; end
  initial begin wait (run_number == 4); test_registers(); run_ended = 1; end
  initial begin wait (run_number == 5); test_tap(); run_ended = 1; end
  initial begin wait (run_number == 6); test_bist(); run_ended = 1; end
  initial begin wait (run_number == 7); test_resets(); run_ended = 1; end
  initial begin wait (run_number == 8); test_sweep(); run_ended = 1; end
  initial begin wait (run_number == 9); test_backpressure(); run_ended = 1; end
  initial begin wait (run_number == 10); test_edges(); run_ended = 1; end
  initial begin wait (run_number == 11); test_shift(); run_ended = 1; end
  initial begin wait (run_number == 12); test_review(); run_ended = 1; end

  // MAIN
  initial begin : main
    int seed_value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if ($value$plusargs("seed=%d", seed_value)) seed = longint'(seed_value);
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.51;
    void'($value$plusargs("max_errors=%d", error_limit));
    core_half = core_period / 2.0;
    core_drive = core_period / 8.0;
    random_state = 64'h2545_F491_4F6C_DD1D ^ (seed * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) random_state = 1;
    repeat (4) void'(random_word());
    hclk_phase = random_unit() * HCLK_PERIOD;
    tck_phase = random_unit() * TCK_PERIOD;
    for (int y = 0; y < 256; y++) begin
      dirty[y] = 0;
      decay_open[y] = 0;
      for (int x = 0; x < 256; x++) begin
        image[y][x] = 0;
        count_low[y][x] = 0;
        count_high[y][x] = 0;
        ambiguous_at[y][x] = 0;
        pixel_used[y][x] = 0;
      end
    end
    case (test_name)
      "latency", "tap": watchdog_ns = 200000.0;
      "bist", "review", "shift": watchdog_ns = 2000000.0;
      "edges": watchdog_ns = 1200000.0;
      default: watchdog_ns = 800000.0;
    endcase
    $display("run %s, seed %0d, core_clk %0.3f ns, hclk phase %0.2f ns, tck phase %0.2f ns", test_name, seed,
             core_period, hclk_phase, tck_phase);
    setup_done = 1;
    start_up();
    case (test_name)
      "throughput": run_number = 1;
      "workload": run_number = 2;
      "latency": run_number = 3;
      "registers": run_number = 4;
      "tap": run_number = 5;
      "bist": run_number = 6;
      "resets": run_number = 7;
      "sweep": run_number = 8;
      "backpressure": run_number = 9;
      "edges": run_number = 10;
      "shift": run_number = 11;
      "review": run_number = 12;
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    if (run_number > 0) wait (run_ended);
    wait_reads(5000);
    phase($sformatf("done: %0d samples, %0d increments, %0d words in %0d lines", samples_accepted, increments,
                    words_done, lines_done));
    finish_run();
  end

endmodule
