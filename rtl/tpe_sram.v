// Wrapper of one 512x64 single-port SRAM macro with its BIST port.
module tpe_sram (
  input  wire        clk,
  input  wire        reset_n,           // read only by the enable guard check
  input  wire        test_mode,

  input  wire        enable,
  input  wire        write,
  input  wire        read,
  input  wire [8:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data,

  input  wire        bist_enable,
  input  wire        bist_memory_enable,
  input  wire        bist_write,
  input  wire        bist_read,
  input  wire [8:0]  bist_address,
  input  wire [63:0] bist_write_data
);

  // TEST MODE GATING
  // The three enables are forced low in test mode, so that shifting scan data through the
  // control registers never accesses the array.
  wire macro_enable;
  wire macro_bist_enable;
  wire macro_bist_memory_enable;

  assign macro_enable = enable & ~test_mode;
  assign macro_bist_enable = bist_enable & ~test_mode;
  assign macro_bist_memory_enable = bist_memory_enable & ~test_mode;

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_enable),
    .A_BIST_MEN  (macro_bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // BIST ENABLE GUARD CHECK
  // Both memory enables must be low in the cycle before and the cycle after every change of
  // A_BIST_EN, as the macro datasheet requires.
`ifndef SYNTHESIS
  // The check starts at a reset outside test mode, so that a random start state or shifted scan data in
  // simulation does not trip it.
  reg previous_bist_enable;
  reg previous_any_enable;
  reg checking;

  initial checking = 1'b0;

  always @(posedge clk or negedge reset_n) begin
    if (test_mode === 1'b1) begin
      checking <= 1'b0;
    end else if (reset_n === 1'b0) begin
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    previous_bist_enable <= macro_bist_enable;
    previous_any_enable <= macro_enable | macro_bist_memory_enable;
    if (checking && (reset_n === 1'b1) && (macro_bist_enable != previous_bist_enable)) begin
      assert (!macro_enable && !macro_bist_memory_enable && !previous_any_enable);
    end
  end
`endif

endmodule
