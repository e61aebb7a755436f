// Four-state check that the partition's control outputs are known after a minimum-length reset.
`timescale 1ns/1ps

module tpe_reset_partition_tb;

  localparam real CLK_NS = 8.51;
  localparam real ASSERT_NS = 1.0;
  localparam real RST_N_NS = 4 * CLK_NS;
  localparam int CHECK_CYCLES = 1200;     // beyond the 560-cycle clear and credit grant

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n;
  wire  [7:0]  hit_credit;
  wire         rd_rsp_valid;
  wire  [63:0] rd_rsp_data;
  wire         bist_done;
  wire  [3:0]  bist_fail;
  wire  [7:0]  scan_out;

  always #(CLK_NS / 2) clk = !clk;

  tpe_partition dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hit_valid    (4'd0),
    .hit_word     (36'd0),
    .hit_lane     (12'd0),
    .hit_credit   (hit_credit),
    .rd_req_valid (1'b0),
    .rd_req_line  (8'd0),
    .rd_req_word  (3'd0),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_data  (rd_rsp_data),
    .cfg_decay    (4'd0),
    .bist_start   (1'b0),
    .bist_abort   (1'b0),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // CHECK
  int errors = 0;
  int checks = 0;
  bit done_seen = 0;
  bit scan_out_defined = 1;     // in the RTL only: the netlist's chains end on unreset data flops

  task automatic check(input string name, input logic [7:0] value);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL: %s is %b at %.2f ns, %.2f ns after the release of rst_n", name, value, $realtime,
                 $realtime - ASSERT_NS - RST_N_NS);
      end
    end
  endtask

  initial begin
    if ($test$plusargs("netlist")) begin
      scan_out_defined = 0;
    end
    // Assert after time 0, so that the asynchronous reset sees an edge.
    #(ASSERT_NS);
    rst_n = 1'b0;
    #(RST_N_NS);
    rst_n = 1'b1;
    #1;
    repeat (CHECK_CYCLES) begin
      check("hit_credit", hit_credit);
      check("rd_rsp_valid", rd_rsp_valid);
      check("bist_done", bist_done);
      check("bist_fail", bist_fail);
      if (scan_out_defined) begin
        check("scan_out", scan_out);
      end
      done_seen |= (bist_done === 1'b1);
      @(negedge clk);
    end
    $display("reset: rst_n low for %.2f ns, %0d checks over %0d cycles from 1 ns after the release, bist_done %s",
             RST_N_NS, checks, CHECK_CYCLES, done_seen ? "rose" : "never rose");
    if (errors > 0 || !done_seen) begin
      $display("RESET FAIL: %0d unknown values", errors);
      $fatal(1);
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
