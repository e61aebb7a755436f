// Four-state check that the top's control outputs are known after minimum-length resets.
`timescale 1ns/1ps

module tpe_reset_top_tb;

  localparam real CORE_NS = 8.51;
  localparam real HCLK_NS = 20.0;
  localparam real TCK_NS = 40.0;
  localparam real ASSERT_NS = 1.0;
  localparam real RST_N_NS = 3 * HCLK_NS;       // 4 core_clk and 3 hclk periods, so the hclk part binds
  localparam real HRESETN_NS = 2 * HCLK_NS;
  localparam real TRST_N_NS = TCK_NS;
  localparam int CHECK_CYCLES = 1200;           // core cycles, beyond the 560-cycle clear

  // PORTS
  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n;
  logic        hresetn;
  logic        trst_n;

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

  always #(CORE_NS / 2) core_clk = !core_clk;
  always #(HCLK_NS / 2) hclk = !hclk;
  always #(TCK_NS / 2) tck = !tck;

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
    .hsel           (1'b0),
    .haddr          (12'd0),
    .htrans         (2'd0),
    .hwrite         (1'b0),
    .hsize          (3'd2),
    .hwdata         (32'd0),
    .hready         (1'b1),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (1'b1),
    .tdi            (1'b0),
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

  // CHECK
  int errors = 0;
  int checks = 0;
  bit ready_seen = 0;
  bit scan_out_defined = 1;     // in the RTL only: the netlist's chains end on unreset data flops

  task automatic check(input string name, input logic [7:0] value, input real release_ns);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL: %s is %b at %.2f ns, %.2f ns after its reset's release", name, value, $realtime,
                 $realtime - release_ns);
      end
    end
  endtask

  // RESETS
  // All three are asserted together after time 0, so that the asynchronous resets see an edge, and
  // each is released at its minimum length. tms stays high through the release of trst_n.
  initial begin
    if ($test$plusargs("netlist")) begin
      scan_out_defined = 0;
    end
    #(ASSERT_NS);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    fork
      #(RST_N_NS) rst_n = 1'b1;
      #(HRESETN_NS) hresetn = 1'b1;
      #(TRST_N_NS) trst_n = 1'b1;
    join
  end

  // CORE OUTPUTS
  initial begin
    #(ASSERT_NS + RST_N_NS + 1.0);
    repeat (CHECK_CYCLES) begin
      check("s_axis_tready", s_axis_tready, ASSERT_NS + RST_N_NS);
      check("line_req_ready", line_req_ready, ASSERT_NS + RST_N_NS);
      check("m_axis_tvalid", m_axis_tvalid, ASSERT_NS + RST_N_NS);
      check("m_axis_tlast", m_axis_tlast, ASSERT_NS + RST_N_NS);
      if (scan_out_defined) begin
        check("scan_out", scan_out, ASSERT_NS + RST_N_NS);
      end
      ready_seen |= (s_axis_tready === 1'b1 && line_req_ready === 1'b1);
      @(negedge core_clk);
    end
    $display("reset: %0d checks over %0d core cycles after the releases, readies %s", checks, CHECK_CYCLES,
             ready_seen ? "rose" : "never rose");
    if (errors > 0 || !ready_seen) begin
      $display("RESET FAIL: %0d unknown values", errors);
      $fatal(1);
    end
    $display("RESET PASS");
    $finish;
  end

  // AHB OUTPUTS
  initial begin
    #(ASSERT_NS + HRESETN_NS + 1.0);
    forever begin
      check("hreadyout", hreadyout, ASSERT_NS + HRESETN_NS);
      check("hresp", hresp, ASSERT_NS + HRESETN_NS);
      @(negedge hclk);
    end
  end

  // TAP OUTPUT
  // tdo is low outside Shift-IR and Shift-DR, so it is never left floating.
  initial begin
    #(ASSERT_NS + TRST_N_NS + 1.0);
    forever begin
      check("tdo", tdo, ASSERT_NS + TRST_N_NS);
      @(posedge tck);
    end
  end

endmodule
