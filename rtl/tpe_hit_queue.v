// Hit queue of one bank, merging a hit into the tail entry when it adds a new lane.
module tpe_hit_queue #(
  parameter DEPTH = 8
) (
  input  wire       clk,
  input  wire       reset_n,
  input  wire       test_mode,

  input  wire       push_valid,
  input  wire [8:0] push_word,
  input  wire [2:0] push_lane,
  output wire       merged,

  input  wire       pop,
  output wire       head_valid,
  output wire [8:0] head_word,
  output wire [7:0] head_mask,

  output wire       empty
);

  localparam integer LAST_ENTRY = DEPTH - 1;
  localparam [3:0] LAST_INDEX = LAST_ENTRY[3:0];
  localparam [4:0] FULL_COUNT = DEPTH[4:0];

  reg  [3:0] head_pointer;
  reg  [3:0] tail_pointer;  // next free entry
  reg  [4:0] count;
  reg  [8:0] last_word;     // copy of the tail entry
  reg  [7:0] last_mask;

  wire [3:0] last_pointer;
  wire [3:0] head_next;
  wire [3:0] tail_next;
  wire [7:0] lane_bit;
  wire       tail_leaving;
  wire       allocate;
  wire [7:0] write_mask;
  wire [9*DEPTH-1:0] entry_words;
  wire [8*DEPTH-1:0] entry_masks;

  // MERGE OR ALLOCATE
  assign lane_bit = 8'd1 << push_lane;
  assign tail_leaving = pop & (count == 5'd1);
  assign merged = push_valid & (count != 5'd0) & ~tail_leaving & (push_word == last_word) & ~|(last_mask & lane_bit);
  assign allocate = push_valid & ~merged;
  assign write_mask = merged ? (last_mask | lane_bit) : lane_bit;

  // POINTERS
  assign last_pointer = (tail_pointer == 4'd0) ? LAST_INDEX : tail_pointer - 4'd1;
  assign head_next = (head_pointer == LAST_INDEX) ? 4'd0 : head_pointer + 4'd1;
  assign tail_next = (tail_pointer == LAST_INDEX) ? 4'd0 : tail_pointer + 4'd1;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_pointer <= 4'd0;
      tail_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (pop) begin
        head_pointer <= head_next;
      end
      if (allocate) begin
        tail_pointer <= tail_next;
      end
      count <= count + {4'd0, allocate} - {4'd0, pop};
    end
  end

  always @(posedge clk) begin
    if (push_valid) begin
      last_word <= push_word;
      last_mask <= write_mask;
    end
  end

  // ENTRIES
  // Each entry is loaded only when it is allocated or merged into, so it sits behind its own
  // clock gate and its flops need no load multiplexer.
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire       entry_load;
      wire       entry_clk;
      reg  [8:0] word;
      reg  [7:0] mask;

      assign entry_load = (allocate & (tail_pointer == entry)) | (merged & (last_pointer == entry));

      tpe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= push_word;
        mask <= write_mask;
      end

      assign entry_words[9*entry +: 9] = word;
      assign entry_masks[8*entry +: 8] = mask;
    end
  endgenerate

  // HEAD
  assign head_valid = (count != 5'd0);
  assign head_word = entry_words[9*head_pointer +: 9];
  assign head_mask = entry_masks[8*head_pointer +: 8];
  assign empty = (count == 5'd0);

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
      assert (!((allocate === 1'b1) && (pop === 1'b0) && (count === FULL_COUNT)));
      assert (!((pop === 1'b1) && (count === 5'd0)));
    end
  end
`endif

endmodule
