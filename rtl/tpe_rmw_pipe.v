// Read-modify-write pipeline of one bank, with readout priority and result forwarding.
module tpe_rmw_pipe (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        test_mode,
  input  wire        hold,

  input  wire        request_valid,
  input  wire [8:0]  request_address,
  input  wire [3:0]  decay_shift,

  input  wire        head_valid,
  input  wire [8:0]  head_word,
  input  wire [7:0]  head_mask,
  output wire        pop,

  output wire        sram_enable,
  output wire        sram_write,
  output wire        sram_read,
  output wire [8:0]  sram_address,
  output wire [63:0] sram_write_data,
  input  wire [63:0] sram_read_data,

  output wire [63:0] readout_word,
  output wire        busy,
  output wire        read_all_zero,
  output wire        read_all_one
);

  // Issue tag (S1) and read tag (S2)
  reg         issue_valid;
  reg         issue_readout;
  reg  [8:0]  issue_word;
  reg  [7:0]  issue_mask;
  reg         read_valid;
  reg         read_readout;
  reg  [8:0]  read_word;
  reg  [7:0]  read_mask;
  reg  [63:0] read_register;

  // Pending hit writes (P0, P1), readout write-back (X), last write (L)
  reg         pending0_valid;
  reg  [8:0]  pending0_word;
  reg  [63:0] pending0_data;
  reg         pending1_valid;
  reg  [8:0]  pending1_word;
  reg  [63:0] pending1_data;
  reg         writeback_valid;
  reg  [8:0]  writeback_word;
  reg  [63:0] writeback_data;
  reg         last_valid;
  reg  [8:0]  last_word;
  reg  [63:0] last_data;

  // SLOT CHOICE
  // A readout read is never delayed. The write-back of a readout always finds its edge free
  // because line requests are at least four cycles apart.
  wire read_slot;
  wire write_back_slot;
  wire hit_write_slot;
  wire hit_read_slot;
  wire write_pending0;
  wire write_pending1;

  assign read_slot = request_valid & ~hold;
  assign write_back_slot = ~read_slot & writeback_valid;
  assign hit_write_slot = ~read_slot & ~writeback_valid & (pending0_valid | pending1_valid);
  assign hit_read_slot = ~read_slot & ~writeback_valid & ~pending0_valid & ~pending1_valid & head_valid & ~hold;
  assign write_pending0 = hit_write_slot & pending0_valid;
  assign write_pending1 = hit_write_slot & ~pending0_valid;
  assign pop = hit_read_slot;

  // SRAM PORT
  assign sram_enable = read_slot | write_back_slot | hit_write_slot | hit_read_slot;
  assign sram_write = write_back_slot | hit_write_slot;
  assign sram_read = read_slot | hit_read_slot;
  assign sram_address = read_slot ? request_address
                      : writeback_valid ? writeback_word
                      : pending0_valid ? pending0_word
                      : pending1_valid ? pending1_word
                      : head_word;
  assign sram_write_data = writeback_valid ? writeback_data
                         : pending0_valid ? pending0_data
                         : pending1_data;

  // ISSUE AND READ STAGES
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      issue_valid <= read_slot | hit_read_slot;
      read_valid <= issue_valid;
    end
  end

  always @(posedge clk) begin
    issue_readout <= read_slot;
    issue_word <= read_slot ? request_address : head_word;
    issue_mask <= head_mask;
    read_readout <= issue_readout;
    read_word <= issue_word;
    read_mask <= issue_mask;
  end

  // The read register takes A_DOUT on every edge with nothing in front of it, because clock to
  // A_DOUT leaves about 1.1 ns of the period at the slow corner.
  always @(posedge clk) begin
    read_register <= sram_read_data;
  end

  assign read_all_zero = ~|read_register;
  assign read_all_one = &read_register;

  // FORWARDING
  wire        match_pending0;
  wire        match_pending1;
  wire        match_writeback;
  wire        match_last;
  wire [63:0] source;

  assign match_pending0 = pending0_valid & (pending0_word == read_word);
  assign match_pending1 = pending1_valid & (pending1_word == read_word);
  assign match_writeback = writeback_valid & (writeback_word == read_word);
  assign match_last = last_valid & (last_word == read_word);
  assign source = match_pending0 ? pending0_data
                : match_pending1 ? pending1_data
                : match_writeback ? writeback_data
                : match_last ? last_data
                : read_register;

  assign readout_word = source;

  // MODIFY
  wire [63:0] incremented;
  wire [63:0] decayed;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      wire [7:0] count;
      wire [7:0] shifted;
      wire [7:0] step;

      assign count = source[8*lane +: 8];
      assign incremented[8*lane +: 8] = (read_mask[lane] && (count != 8'hff)) ? count + 8'd1 : count;

      assign shifted = count >> decay_shift;
      assign step = (shifted == 8'd0) ? 8'd1 : shifted;
      assign decayed[8*lane +: 8] = ((decay_shift == 4'd0) || (count == 8'd0)) ? count : count - step;
    end
  endgenerate

  // RESULTS
  // A result supersedes a pending register of its own word, so at most one pending register
  // matches any word and the older write is never issued after the newer one.
  wire hit_result;
  wire readout_result;
  wire pending0_free;
  wire pending1_free;
  wire store_pending0;
  wire store_pending1;

  assign hit_result = read_valid & ~read_readout;
  assign readout_result = read_valid & read_readout;
  assign pending0_free = ~pending0_valid | write_pending0 | (read_valid & match_pending0);
  assign pending1_free = ~pending1_valid | write_pending1 | (read_valid & match_pending1);
  assign store_pending0 = hit_result & pending0_free;
  assign store_pending1 = hit_result & ~pending0_free;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending0_valid <= 1'b0;
      pending1_valid <= 1'b0;
      writeback_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      if (store_pending0) begin
        pending0_valid <= 1'b1;
      end else if (write_pending0 | (read_valid & match_pending0)) begin
        pending0_valid <= 1'b0;
      end

      if (store_pending1) begin
        pending1_valid <= 1'b1;
      end else if (write_pending1 | (read_valid & match_pending1)) begin
        pending1_valid <= 1'b0;
      end

      if (readout_result) begin
        writeback_valid <= 1'b1;
      end else if (write_back_slot) begin
        writeback_valid <= 1'b0;
      end

      if (hold) begin
        last_valid <= 1'b0;
      end else if (sram_write) begin
        last_valid <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (store_pending0) begin
      pending0_word <= read_word;
      pending0_data <= incremented;
    end
    if (store_pending1) begin
      pending1_word <= read_word;
      pending1_data <= incremented;
    end
    if (sram_write) begin
      last_word <= sram_address;
      last_data <= sram_write_data;
    end
  end

  // WRITE-BACK REGISTER
  // Loaded once per readout of this bank, so it sits behind a clock gate.
  wire writeback_clk;

  tpe_clock_gate u_writeback_gate (
    .clk         (clk),
    .enable      (readout_result),
    .test_enable (test_mode),
    .gated_clk   (writeback_clk)
  );

  always @(posedge writeback_clk) begin
    writeback_word <= read_word;
    writeback_data <= decayed;
  end

  assign busy = issue_valid | read_valid | pending0_valid | pending1_valid | writeback_valid;

`ifndef SYNTHESIS
  // Checked only from a reset outside test mode on, so that a random start state or shifted scan data in
  // simulation does not trip it.
  reg reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge reset_n) begin
    if (test_mode === 1'b1) begin
      reset_seen <= 1'b0;
    end else if (reset_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && (reset_n === 1'b1) && (test_mode === 1'b0)) begin
      assert (!((request_valid === 1'b1) && (writeback_valid === 1'b1)));
      assert (!((store_pending1 === 1'b1) && (pending1_free === 1'b0)));
    end
  end
`endif

endmodule
