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
  // The status leaves the core domain from its own copy, in which the fail bits and the flags {done, busy} never change
  // within STATUS_GAP core_clk cycles (68 ns) of each other, and the fail bits change only while done is 0. Each bit then
  // passes a two-stage synchronizer of its own. The gap is longer than the path bound of 8.51 ns plus a destination
  // period (hclk 20 ns, tck 40 ns), so the fail bits have reached their second stages, even after a metastable first
  // stage, when done reaches its first: done reads 1 only with its run's fail bits. Otherwise each bit reads its old or
  // its new value. The copy comes straight from flops, so no glitch is captured.
  localparam [3:0] STATUS_GAP = 4'd8;

  reg        status_busy;
  reg        status_done;
  reg [15:0] status_fail;
  reg [3:0]  status_age;                // cycles since a copied bit last changed, up to STATUS_GAP

  wire status_settled = (status_age == STATUS_GAP);
  wire flags_differ   = (bist_busy != status_busy) | (bist_done != status_done);
  wire fail_differs   = (bist_fail != status_fail);
  // A start lowers done at once. The end of a run first copies the fail bits and raises done STATUS_GAP cycles later.
  wire copy_flags     = flags_differ & (~bist_done | (~fail_differs & status_settled));
  wire copy_fail      = fail_differs & ~status_done & status_settled;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_busy <= 1'b0;
      status_done <= 1'b0;
      status_fail <= 16'd0;
      status_age  <= 4'd0;
    end else begin
      if (copy_flags) begin
        status_busy <= bist_busy;
        status_done <= bist_done;
      end
      if (copy_fail)
        status_fail <= bist_fail;
      if (copy_flags | copy_fail)
        status_age <= 4'd0;
      else if (!status_settled)
        status_age <= status_age + 4'd1;
    end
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
