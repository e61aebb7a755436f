// BIST commands from hclk and tck into core_clk, and BIST status back to both.
module tpe_cdc_bist (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        ahb_start,         // BIST_CTRL strobe, hclk domain
  input  wire        ahb_abort,         // BIST_CTRL strobe, hclk domain
  output wire        ahb_busy,          // status in hclk domain
  output wire        ahb_done,
  output wire [15:0] ahb_fail,
  input  wire        tck,
  input  wire        trst_n,
  input  wire        tap_start,         // Update-DR strobe, tck domain
  input  wire        tap_abort,         // Update-DR strobe, tck domain
  output wire        tap_busy,          // status in tck domain
  output wire        tap_done,
  output wire [15:0] tap_fail,
  input  wire        core_clk,
  input  wire        core_rst_n,        // synchronized core reset
  output reg         bist_start_pulse,  // one core_clk cycle
  output reg         bist_abort_pulse,  // one core_clk cycle
  input  wire        bist_busy,         // status of the BIST controller, core domain
  input  wire        bist_done,
  input  wire [15:0] bist_fail
);

  // COMMANDS
  wire ahb_core_start;
  wire ahb_core_abort;
  wire tap_core_start;
  wire tap_core_abort;

  tpe_cdc_command u_ahb_command (
    .src_clk   (hclk),
    .src_rst_n (hresetn),
    .src_start (ahb_start),
    .src_abort (ahb_abort),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_start (ahb_core_start),
    .dst_abort (ahb_core_abort)
  );

  tpe_cdc_command u_tap_command (
    .src_clk   (tck),
    .src_rst_n (trst_n),
    .src_start (tap_start),
    .src_abort (tap_abort),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_start (tap_core_start),
    .dst_abort (tap_core_abort)
  );

  // Starts from both sources in one cycle make one run, and an abort in the same cycle wins.
  wire any_start = ahb_core_start | tap_core_start;
  wire any_abort = ahb_core_abort | tap_core_abort;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_start_pulse <= 1'b0;
      bist_abort_pulse <= 1'b0;
    end else begin
      bist_start_pulse <= any_start & ~any_abort;
      bist_abort_pulse <= any_abort;
    end
  end

  // STATUS
  // The status leaves the core domain from its own copy. In it the fail bits change only while done is 0, at least
  // STATUS_GAP core_clk cycles (68 ns) after done and busy last changed, and done rises at least STATUS_GAP cycles after
  // the fail bits last changed. Each bit then passes a two-stage synchronizer of its own. The gap is longer than the path
  // bound of 8.51 ns plus a destination period (hclk 20 ns, tck 40 ns), so the fail bits have reached their second
  // stages, even after a metastable first stage, when done reaches its first: done reads 1 only with its run's fail
  // bits. The copy comes straight from flops, so no glitch is captured.
  //
  // The reset keeps that order too. core_rst_n clears busy, done, the age and the load flag at its assertion, but not
  // the fail bits, which have no reset: they keep their values while core_rst_n is low, and a read that still sees done
  // 1 sees them with it. After the release the copy loads the fail bits once, whatever they hold, when done has been 0
  // for STATUS_GAP cycles: they read 0 from then on (the BIST engines' fail bits are 0 after a reset). The load is
  // decided one cycle ahead into copy_load, a flop with a reset, so the fail bits' load enable comes from a flop and is
  // held at 0 from the instant of an assertion.
  localparam [3:0] STATUS_GAP = 4'd8;

  reg        status_busy;
  reg        status_done;
  reg [15:0] status_fail;
  reg [3:0]  status_age;                // cycles since the flags changed or the fail bits were loaded, up to STATUS_GAP
  reg        copy_load;                 // the fail bits load at this edge
  reg        copy_fresh;                // the fail bits were not loaded since the reset

  wire status_settled = (status_age == STATUS_GAP);
  wire flags_differ   = (bist_busy != status_busy) | (bist_done != status_done);
  wire fail_differs   = (bist_fail != status_fail);
  // A start lowers done at once. The end of a run first loads the fail bits and raises done STATUS_GAP cycles later.
  wire copy_flags     = flags_differ & (~bist_done | (~fail_differs & status_settled & ~copy_load & ~copy_fresh));
  wire copy_fail      = ~status_done & status_settled & ~copy_load & ~copy_flags & (copy_fresh | fail_differs);

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_busy <= 1'b0;
      status_done <= 1'b0;
      status_age  <= 4'd0;
      copy_load   <= 1'b0;
      copy_fresh  <= 1'b1;
    end else begin
      if (copy_flags) begin
        status_busy <= bist_busy;
        status_done <= bist_done;
      end
      copy_load <= copy_fail;
      if (copy_load)
        copy_fresh <= 1'b0;
      if (copy_flags | copy_load)
        status_age <= 4'd0;
      else if (!status_settled)
        status_age <= status_age + 4'd1;
    end
  end

  // No reset: see above.
  always @(posedge core_clk) begin
    if (copy_load)
      status_fail <= bist_fail;
  end

  wire [17:0] core_status = {status_fail, status_done, status_busy};

  wire [17:0] ahb_status;
  wire [17:0] tap_status;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 18; bit_index = bit_index + 1) begin : g_status
      tpe_sync #(.RESET_VALUE(1'b0)) u_sync_ahb (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (core_status[bit_index]),
        .q     (ahb_status[bit_index])
      );

      tpe_sync #(.RESET_VALUE(1'b0)) u_sync_tap (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (core_status[bit_index]),
        .q     (tap_status[bit_index])
      );
    end
  endgenerate

  assign ahb_busy = ahb_status[0];
  assign ahb_done = ahb_status[1];
  assign ahb_fail = ahb_status[17:2];
  assign tap_busy = tap_status[0];
  assign tap_done = tap_status[1];
  assign tap_fail = tap_status[17:2];

endmodule
