// BIST status of the top read from AHB and the TAP while done and the fail bits reach their synchronizers apart.
`timescale 1ns/1ps

`define TPE_TOP_SRAM(PART, BANK) dut.u_part``PART.u_bank``BANK.u_sram.u_macro
`define TPE_STATUS_CDC dut.u_cdc_bist

module tpe_bist_status_top_tb;

  localparam real CORE_NS = 8.51;
  localparam real HCLK_NS = 20.0;
  localparam real TCK_NS = 40.0;
  localparam logic [11:0] REG_BIST_CTRL = 12'h01C;
  localparam logic [11:0] REG_BIST_STATUS = 12'h020;
  localparam logic [3:0] IR_BIST = 4'b0010;
  localparam int CLEAR_CYCLES = 700;          // core cycles to the readies after reset, 560 at most
  localparam real SETTLE_NS = 2000.0;         // beyond the status gap, the largest delay and both synchronizers
  localparam real BUSY_LIMIT_NS = 5000.0;
  localparam real RUN_LIMIT_NS = 80000.0;     // a March C- run takes about 45 us
  localparam real WATCHDOG_NS = 4.0e6;
  localparam int ROUNDS = 4;
  localparam int STATUS_GAP_CYCLES = 8;
  localparam int PRINT_LIMIT = 60;

  `include "tpe_bist_fault_inject.sv"

  // PORTS
  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = 32'd0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;

  wire         s_axis_tready;
  wire         line_req_ready;
  wire         m_axis_tvalid;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         tdo;
  wire  [7:0]  scan_out;

  // CLOCKS
  // Each destination clock has one low phase stretched between runs, so that its edges meet the status changes at
  // other phases.
  real hclk_stretch = 0.0;
  real tck_stretch = 0.0;

  always #(CORE_NS / 2) core_clk = !core_clk;

  initial begin : ahb_clock
    forever begin
      #(HCLK_NS / 2) hclk = 1'b1;
      #(HCLK_NS / 2) hclk = 1'b0;
      if (hclk_stretch > 0.0) begin
        #(hclk_stretch);
        hclk_stretch = 0.0;
      end
    end
  end

  initial begin : test_clock
    forever begin
      #(TCK_NS / 2) tck = 1'b1;
      #(TCK_NS / 2) tck = 1'b0;
      if (tck_stretch > 0.0) begin
        #(tck_stretch);
        tck_stretch = 0.0;
      end
    end
  end

  tpe_top dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (32'd0),
    .s_axis_tlast   (1'b0),
    .line_req_valid (1'b0),
    .line_req_ready (line_req_ready),
    .line_req_y     (8'd0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (3'd2),
    .hwdata         (hwdata),
    .hready         (1'b1),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .scan_clk_top   (1'b0),
    .scan_clk_part0 (1'b0),
    .scan_clk_part1 (1'b0),
    .scan_clk_part2 (1'b0),
    .scan_clk_part3 (1'b0)
  );

  `TPE_FAULT_SITE(0, `TPE_TOP_SRAM(0, 0) )
  `TPE_FAULT_SITE(1, `TPE_TOP_SRAM(0, 1) )
  `TPE_FAULT_SITE(2, `TPE_TOP_SRAM(0, 2) )
  `TPE_FAULT_SITE(3, `TPE_TOP_SRAM(0, 3) )
  `TPE_FAULT_SITE(4, `TPE_TOP_SRAM(1, 0) )
  `TPE_FAULT_SITE(5, `TPE_TOP_SRAM(1, 1) )
  `TPE_FAULT_SITE(6, `TPE_TOP_SRAM(1, 2) )
  `TPE_FAULT_SITE(7, `TPE_TOP_SRAM(1, 3) )
  `TPE_FAULT_SITE(8, `TPE_TOP_SRAM(2, 0) )
  `TPE_FAULT_SITE(9, `TPE_TOP_SRAM(2, 1) )
  `TPE_FAULT_SITE(10, `TPE_TOP_SRAM(2, 2) )
  `TPE_FAULT_SITE(11, `TPE_TOP_SRAM(2, 3) )
  `TPE_FAULT_SITE(12, `TPE_TOP_SRAM(3, 0) )
  `TPE_FAULT_SITE(13, `TPE_TOP_SRAM(3, 1) )
  `TPE_FAULT_SITE(14, `TPE_TOP_SRAM(3, 2) )
  `TPE_FAULT_SITE(15, `TPE_TOP_SRAM(3, 3) )

  wire [15:0] part_fail = {dut.u_part3.bist_fail, dut.u_part2.bist_fail, dut.u_part1.bist_fail, dut.u_part0.bist_fail};

  // DELAYED SYNCHRONIZER INPUTS
  // The d input of the first stage of done (bit 1) and of every fail bit (bits 2 to 17) is forced to a copy of its own
  // input, delayed for each destination. A delay is changed only while the status is steady, so no change in flight
  // is lost. Busy (bit 0) is left alone.
  localparam int AT_START = 0;                // done delayed, for the start after a failing run
  localparam int AT_END = 1;                  // fail bits delayed, for the end of a run

  wire [17:0] core_status = `TPE_STATUS_CDC.core_status;
  logic [17:0] ahb_input;
  logic [17:0] tap_input;
  real ahb_done_delay = 0.0;
  real ahb_fail_delay = 0.0;
  real tap_done_delay = 0.0;
  real tap_fail_delay = 0.0;
  int  delay_mode = AT_START;

  always @(core_status[0]) begin
    ahb_input[0] = core_status[0];
    tap_input[0] = core_status[0];
  end
  always @(core_status[1]) ahb_input[1] <= #(ahb_done_delay) core_status[1];
  always @(core_status[1]) tap_input[1] <= #(tap_done_delay) core_status[1];
  always @(core_status[17:2]) ahb_input[17:2] <= #(ahb_fail_delay) core_status[17:2];
  always @(core_status[17:2]) tap_input[17:2] <= #(tap_fail_delay) core_status[17:2];

  // Icarus evaluates a forced bit-select only once, so each bit is forced from a net of its own.
  for (genvar k = 1; k < 18; k++) begin : g_force
    wire ahb_bit = ahb_input[k];
    wire tap_bit = tap_input[k];
    initial begin
      force `TPE_STATUS_CDC.g_status[k].u_sync_ahb.d = ahb_bit;
      force `TPE_STATUS_CDC.g_status[k].u_sync_tap.d = tap_bit;
    end
  end

  task automatic set_delays(int mode, real ahb_delay, real tap_delay);
    delay_mode = mode;
    ahb_done_delay = (mode == AT_START) ? ahb_delay : 0.0;
    tap_done_delay = (mode == AT_START) ? tap_delay : 0.0;
    ahb_fail_delay = (mode == AT_END) ? ahb_delay : 0.0;
    tap_fail_delay = (mode == AT_END) ? tap_delay : 0.0;
  endtask

  // GAP AT THE SOURCE
  // The fail bits change only while done is 0, at least STATUS_GAP_CYCLES core_clk cycles after done falls and before
  // it rises, as the synchronizers' inputs show them without the delays.
  bit  gap_checks = 0;
  real done_changed_at = -1.0e9;
  real fail_changed_at = -1.0e9;
  real gap_before_rise = 1.0e9;               // shortest seen, in ns
  real gap_after_fall = 1.0e9;

  always @(core_status[1]) begin
    if (gap_checks && core_status[1] === 1'b1 && $realtime - fail_changed_at < STATUS_GAP_CYCLES * CORE_NS - 0.01) begin
      fail($sformatf("status inputs at %.1f ns: done rose %.1f ns after the fail bits changed, under %0d core_clk cycles",
                     $realtime, $realtime - fail_changed_at, STATUS_GAP_CYCLES));
    end
    if (gap_checks && core_status[1] === 1'b0 && $realtime == fail_changed_at) begin
      fail($sformatf("status inputs at %.1f ns: done fell together with a change of the fail bits", $realtime));
      gap_after_fall = 0.0;
    end
    if (gap_checks && core_status[1] === 1'b1 && $realtime - fail_changed_at < gap_before_rise) begin
      gap_before_rise = $realtime - fail_changed_at;
    end
    done_changed_at = $realtime;
  end

  always @(core_status[17:2]) begin
    if (gap_checks && (core_status[1] !== 1'b0 || $realtime - done_changed_at < STATUS_GAP_CYCLES * CORE_NS - 0.01)) begin
      fail($sformatf("status inputs at %.1f ns: fail bits became 0x%04h with done %b, %.1f ns after done changed",
                     $realtime, core_status[17:2], core_status[1], $realtime - done_changed_at));
    end
    if (gap_checks && $realtime - done_changed_at < gap_after_fall) gap_after_fall = $realtime - done_changed_at;
    fail_changed_at = $realtime;
  end

  // Destination edges that sample a delayed input while it still differs from its source, counted where the change
  // moves the fail bits: every end of a failing run, and a start after a failing run.
  bit windows_count = 0;
  int ahb_windows [2] = '{0, 0};
  int tap_windows [2] = '{0, 0};
  int ahb_windows_run [2];
  int tap_windows_run [2];

  always @(posedge hclk) begin
    if (windows_count && ahb_input[17:1] !== core_status[17:1]) ahb_windows[delay_mode]++;
  end

  always @(posedge tck) begin
    if (windows_count && tap_input[17:1] !== core_status[17:1]) tap_windows[delay_mode]++;
  end

  // CHECKS
  // Four views of the status: the synchronizers' outputs at every hclk and tck edge, and real reads of BIST_STATUS
  // and of the TAP's BIST register. A view that shows done 0 during a run expects that run's fail bits from then on;
  // until then done 1 stands for the run before.
  localparam int VIEW_HCLK = 0;
  localparam int VIEW_TCK = 1;
  localparam int VIEW_AHB = 2;
  localparam int VIEW_TAP = 3;

  string       view_name [4] = '{"hclk edge", "tck edge", "BIST_STATUS read", "TAP Capture-DR"};
  logic [15:0] view_expected [4] = '{16'd0, 16'd0, 16'd0, 16'd0};
  longint      view_done_checks [4] = '{0, 0, 0, 0};
  longint      view_misses [4] = '{0, 0, 0, 0};
  logic [15:0] run_fail = 16'd0;              // of the run started last
  string       run_label = "after reset";
  int errors = 0;
  int runs = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT) $display("FAIL: %s", message);
  endtask

  task automatic view_check(int view, logic done, logic [15:0] fail_bits, logic fail_any, bit has_any,
                            logic [31:0] raw, real at, logic [15:0] started_fail);
    string any_text = "";
    if (done === 1'b0) begin
      view_expected[view] = started_fail;
      return;
    end
    view_done_checks[view]++;
    if (done !== 1'b1 || fail_bits !== view_expected[view] || (has_any && fail_any !== |view_expected[view])) begin
      view_misses[view]++;
      if (has_any) any_text = $sformatf(" and fail %b", fail_any);
      fail($sformatf("%s at %.1f ns reads 0x%0h: done %b with fail bits 0x%04h%s, expected 0x%04h (%s, %s)",
                     view_name[view], at, raw, done, fail_bits, any_text, view_expected[view], run_label,
                     delay_label()));
    end
  endtask

  function automatic string delay_label();
    if (delay_mode == AT_START) begin
      return $sformatf("done delayed %.0f ns to hclk, %.0f ns to tck", ahb_done_delay, tap_done_delay);
    end
    return $sformatf("fail bits delayed %.0f ns to hclk, %.0f ns to tck", ahb_fail_delay, tap_fail_delay);
  endfunction

  always @(posedge hclk) begin
    #0.1;
    view_check(VIEW_HCLK, `TPE_STATUS_CDC.ahb_done, `TPE_STATUS_CDC.ahb_fail, 1'b0, 1'b0,
               {`TPE_STATUS_CDC.ahb_fail, `TPE_STATUS_CDC.ahb_done, `TPE_STATUS_CDC.ahb_busy}, $realtime, run_fail);
    reset_read_check(VIEW_HCLK, `TPE_STATUS_CDC.ahb_busy, `TPE_STATUS_CDC.ahb_done, `TPE_STATUS_CDC.ahb_fail, 1'b0, 1'b0,
                     {`TPE_STATUS_CDC.ahb_fail, `TPE_STATUS_CDC.ahb_done, `TPE_STATUS_CDC.ahb_busy}, $realtime);
  end

  always @(posedge tck) begin
    #0.1;
    view_check(VIEW_TCK, `TPE_STATUS_CDC.tap_done, `TPE_STATUS_CDC.tap_fail, 1'b0, 1'b0,
               {`TPE_STATUS_CDC.tap_fail, `TPE_STATUS_CDC.tap_done, `TPE_STATUS_CDC.tap_busy}, $realtime, run_fail);
    reset_read_check(VIEW_TCK, `TPE_STATUS_CDC.tap_busy, `TPE_STATUS_CDC.tap_done, `TPE_STATUS_CDC.tap_fail, 1'b0, 1'b0,
                     {`TPE_STATUS_CDC.tap_fail, `TPE_STATUS_CDC.tap_done, `TPE_STATUS_CDC.tap_busy}, $realtime);
  end

  // AHB-LITE
  // Back-to-back reads of BIST_STATUS, one address phase in every hclk cycle. A command written to ahb_command takes
  // the next address phase and the reads go on behind it.
  bit          ahb_reading = 0;
  logic [1:0]  ahb_command = 2'b00;
  longint      ahb_reads = 0;
  logic [31:0] ahb_last = 32'd0;

  initial begin : ahb_master
    bit read_address;
    bit write_address;
    bit read_data;
    bit write_data;
    logic [31:0] write_value;
    logic [15:0] started_fail;
    read_address = 0;
    write_address = 0;
    write_value = 32'd0;
    forever begin
      @(posedge hclk);
      read_data = read_address;
      write_data = write_address;
      started_fail = run_fail;
      #1;
      hwdata = write_data ? write_value : 32'd0;
      read_address = 0;
      write_address = 0;
      if (ahb_command != 2'b00) begin
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = 1'b1;
        haddr = REG_BIST_CTRL;
        write_value = {30'd0, ahb_command};
        write_address = 1;
        ahb_command = 2'b00;
      end else if (ahb_reading) begin
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = 1'b0;
        haddr = REG_BIST_STATUS;
        read_address = 1;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
      @(negedge hclk);
      if (read_data) begin
        ahb_last = hrdata;
        ahb_reads++;
        if (hrdata[15:3] !== 13'd0) fail($sformatf("BIST_STATUS read at %.1f ns returns 0x%08h", $realtime, hrdata));
        view_check(VIEW_AHB, hrdata[1], hrdata[31:16], hrdata[2], 1'b1, hrdata, $realtime, started_fail);
        reset_read_check(VIEW_AHB, hrdata[0], hrdata[1], hrdata[31:16], hrdata[2], 1'b1, hrdata, $realtime);
      end
    end
  end

  // TAP
  // tms and tdi change on the falling edge of tck, and tdo is taken at the rising edge.
  task automatic tap_step(logic mode, logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Back-to-back scans of the BIST register, from Update-DR straight to Select-DR, each with one Capture-DR. A command
  // written to tap_command goes into the next scan.
  bit          tap_reading = 0;
  logic [1:0]  tap_command = 2'b00;
  longint      tap_reads = 0;
  logic [17:0] tap_last = 18'd0;
  real         tap_capture_at = 0.0;          // the edge that leaves Capture-DR
  event        tap_captured;

  initial begin : tap_master
    logic out;
    logic [1:0] command;
    logic [17:0] captured;
    logic [15:0] started_fail;
    real captured_at;
    wait (tap_reading);
    tap_step(1'b1, 1'b0, out);
    forever begin
      command = tap_command;
      tap_command = 2'b00;
      tap_step(1'b0, 1'b0, out);
      captured_at = $realtime;
      started_fail = run_fail;
      tap_step(1'b0, 1'b0, out);
      tap_capture_at = $realtime;
      -> tap_captured;
      for (int i = 0; i < 18; i++) begin
        tap_step(i == 17, (i < 2) ? command[i] : 1'b0, out);
        captured[i] = out;
      end
      tap_last = captured;
      tap_reads++;
      view_check(VIEW_TAP, captured[1], captured[17:2], 1'b0, 1'b0, {14'd0, captured}, captured_at, started_fail);
      reset_read_check(VIEW_TAP, captured[0], captured[1], captured[17:2], 1'b0, 1'b0, {14'd0, captured}, captured_at);
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b1, 1'b0, out);
    end
  end

  // RUNS
  localparam int SEEN_AHB_BUSY = 0;
  localparam int SEEN_TAP_BUSY = 1;
  localparam int SEEN_AHB_DONE = 2;
  localparam int SEEN_TAP_DONE = 3;

  function automatic logic status_seen(int which);
    case (which)
      SEEN_AHB_BUSY: return `TPE_STATUS_CDC.ahb_busy;
      SEEN_TAP_BUSY: return `TPE_STATUS_CDC.tap_busy;
      SEEN_AHB_DONE: return `TPE_STATUS_CDC.ahb_done;
      default: return `TPE_STATUS_CDC.tap_done;
    endcase
  endfunction

  task automatic wait_for(int which, real limit_ns, string what);
    real start_ns = $realtime;
    while (status_seen(which) !== 1'b1 && $realtime - start_ns < limit_ns) @(posedge core_clk);
    if (status_seen(which) !== 1'b1) fail($sformatf("%s: %s still low after %.0f ns", run_label, what, limit_ns));
  endtask

  // One complete run: started with done delayed, ended with the fail bits delayed, then every view read as the
  // result of the run.
  task automatic bist_run(fault_t value, bit failing, bit from_tap, real ahb_delay, real tap_delay);
    logic [15:0] expected = failing ? (16'd1 << value.sram) : 16'd0;
    logic [31:0] status_expected = {expected, 13'd0, |expected, 1'b1, 1'b0};
    real start_ns = $realtime;
    string fault_text = "no fault";
    runs++;
    if (failing) fault_text = $sformatf("SRAM %0d %s", value.sram, fault_name(value));
    run_label = $sformatf("run %0d, %s, from %s", runs, fault_text, from_tap ? "TAP" : "AHB");
    if (failing) fault_set(value);

    set_delays(AT_START, ahb_delay, tap_delay);
    foreach (ahb_windows[mode]) begin
      ahb_windows_run[mode] = ahb_windows[mode];
      tap_windows_run[mode] = tap_windows[mode];
    end
    windows_count = run_fail != 16'd0;
    run_fail = expected;
    if (from_tap) tap_command = 2'b01;
    else ahb_command = 2'b01;
    wait_for(SEEN_AHB_BUSY, BUSY_LIMIT_NS, "busy in hclk");
    wait_for(SEEN_TAP_BUSY, BUSY_LIMIT_NS, "busy in tck");
    #(SETTLE_NS);

    set_delays(AT_END, ahb_delay, tap_delay);
    windows_count = failing;
    wait_for(SEEN_AHB_DONE, RUN_LIMIT_NS, "done in hclk");
    wait_for(SEEN_TAP_DONE, RUN_LIMIT_NS, "done in tck");
    #(SETTLE_NS);
    windows_count = 0;

    if (ahb_last !== status_expected) begin
      fail($sformatf("%s: last BIST_STATUS read 0x%08h, expected 0x%08h", run_label, ahb_last, status_expected));
    end
    if (tap_last !== {expected, 2'b10}) begin
      fail($sformatf("%s: last TAP capture 0x%05h, expected 0x%05h", run_label, tap_last, {expected, 2'b10}));
    end
    if (part_fail !== expected) begin
      fail($sformatf("%s: partition bist_fail 0x%04h, expected 0x%04h", run_label, part_fail, expected));
    end
    if (failing && fault_deposits == 0 && fault_forces == 0) fail($sformatf("%s: the fault was never applied", run_label));
    if (failing) fault_clear();

    $display("%s: %.1f us, BIST_STATUS 0x%08h, delay windows hit at the start %0d hclk %0d tck, at the end %0d hclk %0d tck",
             run_label, ($realtime - start_ns) / 1000.0, ahb_last,
             ahb_windows[AT_START] - ahb_windows_run[AT_START], tap_windows[AT_START] - tap_windows_run[AT_START],
             ahb_windows[AT_END] - ahb_windows_run[AT_END], tap_windows[AT_END] - tap_windows_run[AT_END]);
    $fflush();
    hclk_stretch = 7.3;
    tck_stretch = 13.1;
  endtask

  // CORE RESETS
  // Each reset follows a failing run, with done's synchronizer inputs 8 ns behind the fail bits at both destinations.
  // That is the largest whole figure inside the 8.51 ns bound of the status paths, and it puts an edge inside the
  // window for 40% of the hclk phases and 20% of the tck phases. rst_n is held for its minimum length, 3 hclk
  // periods, which is longer than 4 core_clk periods. The gap checks at the source stay on, because done falls at the
  // assertion and the fail bits change only after the release.
  localparam int RESETS = 32;
  localparam real RESET_NS = 3 * HCLK_NS;
  localparam real RESET_DONE_DELAY_NS = 8.0;
  localparam real STATUS_PATH_NS = CORE_NS;   // bound of each status path into hclk and tck
  localparam int CAPTURE_EDGE = 2;            // tck edges after the first one that follows the assertion

  real         hclk_rose_at = 0.0;
  real         tck_rose_at = 0.0;
  bit          reset_watch = 0;               // from the assertion to the end of the clear
  bit          release_counting = 0;
  int          resets = 0;
  real         reset_asserted_at = 0.0;
  real         reset_released_at = 0.0;
  logic [15:0] reset_fail = 16'd0;            // of the run before the reset
  bit          hclk_in_window;
  bit          tck_in_window;
  bit          hclk_window_changed;
  bit          tck_window_changed;
  int          hclk_window_resets = 0;
  int          tck_window_resets = 0;
  int          hclk_changed_resets = 0;
  int          tck_changed_resets = 0;
  int          release_edges;
  int          fail_clear_edge;
  real         fail_cleared_at;
  real         fail_clear_read_at;
  int          held_misses [4];
  string       held_example;
  int          clear_edge_min = 1 << 30;
  int          clear_edge_max = -1;
  real         clear_read_min = 1.0e9;
  real         clear_read_max = -1.0e9;

  function automatic real wrap(real value, real period);
    return value - period * $floor(value / period);
  endfunction

  function automatic bit same_phase(real first, real second, real period);
    real difference = wrap(first - second + period / 2, period) - period / 2;
    return difference < 0.005 && difference > -0.005;
  endfunction

  always @(posedge hclk) hclk_rose_at = $realtime;
  always @(posedge tck) tck_rose_at = $realtime;

  // Done in flight at a destination edge
  always @(posedge hclk) begin
    if (reset_watch && ahb_input[1] !== core_status[1]) begin
      hclk_in_window = 1;
      if (ahb_input[17:2] !== reset_fail) hclk_window_changed = 1;
    end
  end

  always @(posedge tck) begin
    if (reset_watch && tap_input[1] !== core_status[1]) begin
      tck_in_window = 1;
      if (tap_input[17:2] !== reset_fail) tck_window_changed = 1;
    end
  end

  // Release figure
  // Edge 1 is the first core_clk edge that samples rst_n high.
  always @(posedge core_clk) begin
    if (release_counting && rst_n === 1'b1) release_edges++;
  end

  always @(core_status[17:2]) begin
    if (reset_watch && fail_clear_edge < 0 && core_status[17:2] === 16'd0) begin
      fail_clear_edge = release_edges;
      fail_cleared_at = $realtime;
    end
  end

  // Every view from the assertion on: busy and done 0 once done has crossed, the fail bits of the run while rst_n is
  // low, none but those bits afterwards, and 0 once their clear has crossed. A view is timed by the edge that takes
  // its value, the address phase of a read and the edge that leaves Capture-DR.
  task automatic reset_read_check(int view, logic busy, logic done, logic [15:0] fail_bits, logic fail_any, bit has_any,
                                  logic [31:0] raw, real at);
    real period = (view == VIEW_HCLK || view == VIEW_AHB) ? HCLK_NS : TCK_NS;
    real edge_at = at;
    if (view == VIEW_AHB) edge_at = at - HCLK_NS / 2;
    if (view == VIEW_TAP) edge_at = at + TCK_NS;
    if (!reset_watch || edge_at < reset_asserted_at) return;

    if (edge_at > reset_asserted_at + STATUS_PATH_NS + 2 * period && {busy, done} !== 2'b00) begin
      fail($sformatf("%s at %.1f ns reads 0x%0h: busy %b done %b %.1f ns after rst_n fell (%s)", view_name[view], at,
                     raw, busy, done, edge_at - reset_asserted_at, run_label));
    end

    if (edge_at <= reset_asserted_at + RESET_NS) begin
      if (fail_bits !== reset_fail) begin
        if (held_misses[0] + held_misses[1] + held_misses[2] + held_misses[3] == 0) begin
          held_example = $sformatf("%s at %.1f ns reads 0x%0h", view_name[view], at, raw);
        end
        held_misses[view]++;
      end
    end else if ($isunknown(fail_bits) || (fail_bits & ~reset_fail) !== 16'd0) begin
      fail($sformatf("%s at %.1f ns reads 0x%0h: fail bits 0x%04h after rst_n, outside 0x%04h of the run (%s)",
                     view_name[view], at, raw, fail_bits, reset_fail, run_label));
    end else if (edge_at > fail_cleared_at + STATUS_PATH_NS + 2 * period && fail_bits !== 16'd0) begin
      fail($sformatf("%s at %.1f ns reads 0x%0h: fail bits 0x%04h %.1f ns after the status copy cleared them (%s)",
                     view_name[view], at, raw, fail_bits, edge_at - fail_cleared_at, run_label));
    end

    if (has_any && fail_any !== |fail_bits) begin
      fail($sformatf("%s at %.1f ns reads 0x%0h: fail %b against fail bits 0x%04h (%s)", view_name[view], at, raw,
                     fail_any, fail_bits, run_label));
    end
    if (view == VIEW_AHB && fail_bits === 16'd0 && fail_clear_read_at < 0.0) fail_clear_read_at = edge_at;
  endtask

  // One reset after a failing run, asserted at hclk_phase after an hclk edge and tck_phase after a tck edge.
  task automatic core_reset(fault_t value, real hclk_phase, real tck_phase);
    int cycles = 0;
    real scan_ns;
    real assert_at;
    real hclk_measured;
    real tck_measured;
    bist_run(value, 1'b1, resets % 2 == 1, RESET_DONE_DELAY_NS, RESET_DONE_DELAY_NS);
    resets++;
    reset_fail = run_fail;
    set_delays(AT_START, RESET_DONE_DELAY_NS, RESET_DONE_DELAY_NS);

    // Phases
    // One stretch of tck's low phase sets tck against hclk. Of the tck cycles that then give both phases, the one
    // taken puts a Capture-DR edge where the second stage of a done captured in flight still shows it.
    repeat (2) @(posedge tck);
    tck_stretch = wrap(hclk_phase - tck_phase - wrap(tck_rose_at - hclk_rose_at, HCLK_NS), HCLK_NS);
    repeat (2) @(posedge tck);
    @(tap_captured);
    scan_ns = tap_capture_at;
    @(tap_captured);
    scan_ns = tap_capture_at - scan_ns;
    assert_at = tap_capture_at + scan_ns - (CAPTURE_EDGE + 1) * TCK_NS + tck_phase;
    #(assert_at - $realtime);
    hclk_measured = $realtime - hclk_rose_at;
    tck_measured = wrap($realtime - tck_rose_at, TCK_NS);
    run_label = $sformatf("core reset %0d after run %0d, SRAM %0d, hclk phase %.2f ns, tck phase %.2f ns", resets, runs,
                          value.sram, hclk_measured, tck_measured);
    if (!same_phase(hclk_measured, hclk_phase, HCLK_NS) || !same_phase(tck_measured, tck_phase, TCK_NS)) begin
      fail($sformatf("%s: phases off, wanted %.2f and %.2f ns", run_label, hclk_phase, tck_phase));
    end

    // Assertion
    hclk_in_window = 0;
    tck_in_window = 0;
    hclk_window_changed = 0;
    tck_window_changed = 0;
    release_edges = 0;
    fail_clear_edge = -1;
    fail_cleared_at = 1.0e18;
    fail_clear_read_at = -1.0;
    foreach (held_misses[view]) held_misses[view] = 0;
    reset_asserted_at = $realtime;
    reset_watch = 1;
    rst_n = 1'b0;
    #0.1;
    if (core_status[1:0] !== 2'b00) begin
      fail($sformatf("%s: status copy busy %b done %b 0.1 ns after rst_n fell", run_label, core_status[0],
                     core_status[1]));
    end

    // Release and clear
    #(RESET_NS - 0.1);
    rst_n = 1'b1;
    reset_released_at = $realtime;
    release_counting = 1;
    while (!(s_axis_tready === 1'b1 && line_req_ready === 1'b1) && cycles < CLEAR_CYCLES) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cycles >= CLEAR_CYCLES) fail($sformatf("%s: readies not high after the reset clear", run_label));
    #(SETTLE_NS);
    reset_watch = 0;
    release_counting = 0;

    // Results
    if (held_misses[0] + held_misses[1] + held_misses[2] + held_misses[3] > 0) begin
      fail($sformatf("%s: fail bits not held while rst_n was low, %s, expected 0x%04h (%0d hclk edges, %0d tck edges, %0d BIST_STATUS reads, %0d TAP captures)",
                     run_label, held_example, reset_fail, held_misses[VIEW_HCLK], held_misses[VIEW_TCK],
                     held_misses[VIEW_AHB], held_misses[VIEW_TAP]));
    end
    if (ahb_last !== 32'd0) fail($sformatf("%s: BIST_STATUS reads 0x%08h after the clear, expected 0", run_label, ahb_last));
    if (tap_last !== 18'd0) fail($sformatf("%s: TAP capture 0x%05h after the clear, expected 0", run_label, tap_last));
    if (same_phase(reset_released_at, CORE_NS / 2, CORE_NS)) begin
      fail($sformatf("%s: release at %.2f ns meets a core_clk edge", run_label, reset_released_at));
    end
    if (fail_clear_edge >= 0) begin
      if (fail_clear_edge < clear_edge_min) clear_edge_min = fail_clear_edge;
      if (fail_clear_edge > clear_edge_max) clear_edge_max = fail_clear_edge;
    end
    if (fail_clear_read_at >= 0.0) begin
      if (fail_clear_read_at - reset_released_at < clear_read_min) clear_read_min = fail_clear_read_at - reset_released_at;
      if (fail_clear_read_at - reset_released_at > clear_read_max) clear_read_max = fail_clear_read_at - reset_released_at;
    end
    hclk_window_resets += hclk_in_window;
    tck_window_resets += tck_in_window;
    hclk_changed_resets += hclk_window_changed;
    tck_changed_resets += tck_window_changed;

    $display("%s: done in flight at hclk %0d tck %0d, fail bits 0 at core_clk edge %0d (%.1f ns), BIST_STATUS at %.1f ns (%.1f ns)",
             run_label, hclk_in_window, tck_in_window, fail_clear_edge, fail_cleared_at - reset_released_at,
             fail_clear_read_at, fail_clear_read_at - reset_released_at);
    $fflush();
  endtask

  // SEQUENCE
  // Each round takes one pair of delays, under a period of each destination clock, through a failing run, a passing
  // run and a failing run of another SRAM.
  real    ahb_delays [ROUNDS] = '{5.0, 10.0, 15.0, 19.0};
  real    tap_delays [ROUNDS] = '{10.0, 20.0, 30.0, 39.0};
  fault_t first_faults [ROUNDS];
  fault_t second_faults [ROUNDS];

  initial begin
    first_faults[0] = fault(0, FAULT_CELL_STUCK_1, 3, 7);
    second_faults[0] = fault(9, FAULT_CELL_STUCK_0, 200, 40);
    first_faults[1] = fault(5, FAULT_OUTPUT_STUCK_1, 0, 12);
    second_faults[1] = fault(14, FAULT_CELL_STUCK_1, 511, 63);
    first_faults[2] = fault(10, FAULT_CELL_STUCK_0, 64, 0);
    second_faults[2] = fault(3, FAULT_OUTPUT_STUCK_0, 0, 33);
    first_faults[3] = fault(15, FAULT_CELL_STUCK_1, 100, 20);
    second_faults[3] = fault(6, FAULT_CELL_STUCK_0, 301, 51);
  end

  initial begin
    logic unused;
    int cycles;

    cycles = 0;
    #(3 * TCK_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    tap_instruction(IR_BIST);
    while (!(s_axis_tready === 1'b1 && line_req_ready === 1'b1) && cycles < CLEAR_CYCLES) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cycles >= CLEAR_CYCLES) fail("readies not high after the reset clear");
    gap_checks = 1;
    ahb_reading = 1;
    tap_reading = 1;
    #(SETTLE_NS);
    if (ahb_last !== 32'd0 || tap_last !== 18'd0) begin
      fail($sformatf("after reset: BIST_STATUS 0x%08h, TAP capture 0x%05h", ahb_last, tap_last));
    end

    for (int round = 0; round < ROUNDS; round++) begin
      $display("round %0d: hclk delay %.0f ns, tck delay %.0f ns", round, ahb_delays[round], tap_delays[round]);
      bist_run(first_faults[round], 1'b1, round % 2 == 1, ahb_delays[round], tap_delays[round]);
      bist_run(first_faults[round], 1'b0, round % 2 == 0, ahb_delays[round], tap_delays[round]);
      bist_run(second_faults[round], 1'b1, round % 2 == 1, ahb_delays[round], tap_delays[round]);
    end

    // Core resets, hclk phases 1 ns apart and tck phases 1.25 ns apart
    $display("core resets: done delayed %.0f ns to hclk and tck, rst_n low %.0f ns", RESET_DONE_DELAY_NS, RESET_NS);
    for (int index = 0; index < RESETS; index++) begin
      core_reset(fault((index * 5) % 16, (index % 2 == 0) ? FAULT_CELL_STUCK_1 : FAULT_CELL_STUCK_0, (index * 37) % 512,
                       (index * 11) % 64),
                 (index % 20) + 0.5, ((index * 13) % 32) * 1.25 + 0.5);
    end

    // Without a destination edge inside a window the delays proved nothing.
    if (ahb_windows[AT_START] == 0) fail("no hclk edge sampled done in flight at a start after a failing run");
    if (tap_windows[AT_START] == 0) fail("no tck edge sampled done in flight at a start after a failing run");
    if (ahb_windows[AT_END] == 0) fail("no hclk edge sampled the fail bits in flight at the end of a failing run");
    if (tap_windows[AT_END] == 0) fail("no tck edge sampled the fail bits in flight at the end of a failing run");
    if (hclk_window_resets == 0) fail("no hclk edge sampled done in flight at a core reset");
    if (tck_window_resets == 0) fail("no tck edge sampled done in flight at a core reset");
    for (int view = 0; view < 4; view++) begin
      if (view_done_checks[view] == 0) fail($sformatf("no %s showed done 1", view_name[view]));
    end

    $display("views with done 1: %0d hclk edges, %0d tck edges, %0d of %0d BIST_STATUS reads, %0d of %0d TAP captures",
             view_done_checks[VIEW_HCLK], view_done_checks[VIEW_TCK], view_done_checks[VIEW_AHB], ahb_reads,
             view_done_checks[VIEW_TAP], tap_reads);
    $display("delay windows hit: at starts %0d hclk %0d tck, at ends %0d hclk %0d tck", ahb_windows[AT_START],
             tap_windows[AT_START], ahb_windows[AT_END], tap_windows[AT_END]);
    $display("views with done 1 and other fail bits: %0d hclk edges, %0d tck edges, %0d BIST_STATUS reads, %0d TAP captures",
             view_misses[VIEW_HCLK], view_misses[VIEW_TCK], view_misses[VIEW_AHB], view_misses[VIEW_TAP]);
    $display("status inputs: fail bits changed at least %.1f ns after done fell and %.1f ns before done rose",
             gap_after_fall, gap_before_rise);
    $display("core resets: %0d after failing runs, done in flight at an hclk edge in %0d (fail bits changed in %0d), at a tck edge in %0d (%0d)",
             resets, hclk_window_resets, hclk_changed_resets, tck_window_resets, tck_changed_resets);
    $display("core reset release: status copy fail bits 0 at core_clk edge %0d to %0d, first BIST_STATUS read of them 0 addressed %.1f to %.1f ns after it",
             clear_edge_min, clear_edge_max, clear_read_min, clear_read_max);
    if (errors == 0 && runs == 3 * ROUNDS + RESETS && resets == RESETS) begin
      $display("BIST STATUS PASS: %0d runs in %0d rounds of delays, %0d core resets after failing runs", runs - resets,
               ROUNDS, resets);
      $finish;
    end
    $display("BIST STATUS FAIL: %0d errors in %0d runs", errors, runs);
    $fatal(1);
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BIST STATUS FAIL: watchdog at %.0f ns after %0d runs", $realtime, runs);
    $fatal(1);
  end

endmodule
