// AHB-Lite register file with zero wait states.
module tpe_ahb_regs (
  input  wire        hclk,
  input  wire        hresetn,           // asserted asynchronously, released in step with hclk
  input  wire        hsel,
  input  wire [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]  htrans,            // only NONSEQ and SEQ matter
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,            // no register field above bit 15
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        hready,
  output wire        hreadyout,         // always high
  output wire        hresp,             // always OKAY
  output wire [31:0] hrdata,
  output reg  [15:0] offset_i,          // OFFSET_I, hclk domain
  output reg  [15:0] offset_q,          // OFFSET_Q
  output reg  [15:0] gain_i,            // GAIN_I
  output reg  [15:0] gain_q,            // GAIN_Q
  output reg  [4:0]  shift,             // SHIFT
  output reg  [3:0]  decay,             // DECAY.K
  output reg         config_written,    // one cycle after a write to 0x004 to 0x018
  output wire        bist_start,        // BIST_CTRL start, taken at the edge that ends the write's data phase
  output wire        bist_abort,        // BIST_CTRL abort, taken at that same edge
  input  wire        bist_busy,         // status, synchronized to hclk
  input  wire        bist_done,         // status, synchronized to hclk
  input  wire [15:0] bist_fail          // per-SRAM fail, synchronized to hclk
);

  localparam [9:0] ADDR_ID          = 10'h000;
  localparam [9:0] ADDR_OFFSET_I    = 10'h001;
  localparam [9:0] ADDR_OFFSET_Q    = 10'h002;
  localparam [9:0] ADDR_GAIN_I      = 10'h003;
  localparam [9:0] ADDR_GAIN_Q      = 10'h004;
  localparam [9:0] ADDR_SHIFT       = 10'h005;
  localparam [9:0] ADDR_DECAY       = 10'h006;
  localparam [9:0] ADDR_BIST_CTRL   = 10'h007;
  localparam [9:0] ADDR_BIST_STATUS = 10'h008;

  localparam [31:0] BLOCK_ID = 32'h5450_0001;

  // ADDRESS PHASE
  wire       transfer = hsel & hready & htrans[1];
  reg  [1:0] address_lanes;            // byte lanes 1 and 0, the only ones with fields

  always @(*) begin
    case (hsize)
      3'd0:    address_lanes = {haddr[1:0] == 2'd1, haddr[1:0] == 2'd0};
      3'd1:    address_lanes = {~haddr[1], ~haddr[1]};
      default: address_lanes = 2'b11;
    endcase
  end

  reg       write_active;
  reg       read_active;
  reg [9:0] data_address;
  reg [1:0] data_lanes;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_active <= 1'b0;
      read_active  <= 1'b0;
      data_address <= 10'd0;
      data_lanes   <= 2'd0;
    end else begin
      write_active <= transfer & hwrite;
      read_active  <= transfer & ~hwrite;
      if (transfer) begin
        data_address <= haddr[11:2];
        data_lanes   <= address_lanes;
      end
    end
  end

  // WRITE DATA PHASE
  wire write_offset_i   = write_active & (data_address == ADDR_OFFSET_I);
  wire write_offset_q   = write_active & (data_address == ADDR_OFFSET_Q);
  wire write_gain_i     = write_active & (data_address == ADDR_GAIN_I);
  wire write_gain_q     = write_active & (data_address == ADDR_GAIN_Q);
  wire write_shift      = write_active & (data_address == ADDR_SHIFT);
  wire write_decay      = write_active & (data_address == ADDR_DECAY);
  wire write_bist_ctrl  = write_active & (data_address == ADDR_BIST_CTRL);
  wire write_config     = write_offset_i | write_offset_q | write_gain_i | write_gain_q | write_shift | write_decay;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      offset_i <= 16'h8000;
      offset_q <= 16'h8000;
      gain_i   <= 16'h0001;
      gain_q   <= 16'h0001;
      shift    <= 5'd8;
      decay    <= 4'd0;
    end else begin
      if (write_offset_i & data_lanes[0])
        offset_i[7:0] <= hwdata[7:0];
      if (write_offset_i & data_lanes[1])
        offset_i[15:8] <= hwdata[15:8];
      if (write_offset_q & data_lanes[0])
        offset_q[7:0] <= hwdata[7:0];
      if (write_offset_q & data_lanes[1])
        offset_q[15:8] <= hwdata[15:8];
      if (write_gain_i & data_lanes[0])
        gain_i[7:0] <= hwdata[7:0];
      if (write_gain_i & data_lanes[1])
        gain_i[15:8] <= hwdata[15:8];
      if (write_gain_q & data_lanes[0])
        gain_q[7:0] <= hwdata[7:0];
      if (write_gain_q & data_lanes[1])
        gain_q[15:8] <= hwdata[15:8];
      if (write_shift & data_lanes[0])
        shift <= hwdata[4:0];
      if (write_decay & data_lanes[0])
        decay <= hwdata[3:0];
    end
  end

  // COMMAND AND OFFER STROBES
  // The BIST commands are high in the write's data phase, so the command crossing takes them at the edge that ends it,
  // like the registers, and needs no later edge of hclk.
  assign bist_start = write_bist_ctrl & data_lanes[0] & hwdata[0];
  assign bist_abort = write_bist_ctrl & data_lanes[0] & hwdata[1];

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      config_written <= 1'b0;
    else
      config_written <= write_config;
  end

  // READ DATA PHASE
  // The fail bits only move between zero and a run's result, so their OR reads as its own old or new value even
  // though every bit is synchronized on its own.
  reg [31:0] read_word;

  always @(*) begin
    case (data_address)
      ADDR_ID:          read_word = BLOCK_ID;
      ADDR_OFFSET_I:    read_word = {16'd0, offset_i};
      ADDR_OFFSET_Q:    read_word = {16'd0, offset_q};
      ADDR_GAIN_I:      read_word = {16'd0, gain_i};
      ADDR_GAIN_Q:      read_word = {16'd0, gain_q};
      ADDR_SHIFT:       read_word = {27'd0, shift};
      ADDR_DECAY:       read_word = {28'd0, decay};
      ADDR_BIST_STATUS: read_word = {bist_fail, 13'd0, |bist_fail, bist_done, bist_busy};
      default:          read_word = 32'd0;
    endcase
  end

  assign hrdata    = read_active ? read_word : 32'd0;
  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

endmodule
