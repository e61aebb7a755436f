// One bank: hit queue, read-modify-write pipeline and SRAM.
module tpe_bank #(
  parameter HIT_QUEUE_DEPTH = 8
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        test_mode,

  input  wire        hit_valid,
  input  wire [8:0]  hit_word,
  input  wire [2:0]  hit_lane,
  output wire [1:0]  credit,

  input  wire        request_valid,
  input  wire [8:0]  request_address,
  input  wire [3:0]  decay_shift,
  output wire [63:0] readout_word,

  input  wire        hold,
  output wire        idle,
  input  wire        bist_enable,
  input  wire        bist_memory_enable,
  input  wire        bist_write,
  input  wire        bist_read,
  input  wire [8:0]  bist_address,
  input  wire [63:0] bist_write_data,
  output wire        read_all_zero,
  output wire        read_all_one
);

  wire        merged;
  wire        pop;
  wire        head_valid;
  wire [8:0]  head_word;
  wire [7:0]  head_mask;
  wire        queue_empty;
  wire        pipe_busy;
  wire        sram_enable;
  wire        sram_write;
  wire        sram_read;
  wire [8:0]  sram_address;
  wire [63:0] sram_write_data;
  wire [63:0] sram_read_data;

  tpe_hit_queue #(
    .DEPTH (HIT_QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .push_valid (hit_valid),
    .push_word  (hit_word),
    .push_lane  (hit_lane),
    .merged     (merged),
    .pop        (pop),
    .head_valid (head_valid),
    .head_word  (head_word),
    .head_mask  (head_mask),
    .empty      (queue_empty)
  );

  tpe_rmw_pipe u_pipe (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .hold            (hold),
    .request_valid   (request_valid),
    .request_address (request_address),
    .decay_shift     (decay_shift),
    .head_valid      (head_valid),
    .head_word       (head_word),
    .head_mask       (head_mask),
    .pop             (pop),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_read       (sram_read),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data),
    .readout_word    (readout_word),
    .busy            (pipe_busy),
    .read_all_zero   (read_all_zero),
    .read_all_one    (read_all_one)
  );

  tpe_sram u_sram (
    .clk                (clk),
    .reset_n            (reset_n),
    .test_mode          (test_mode),
    .enable             (sram_enable),
    .write              (sram_write),
    .read               (sram_read),
    .address            (sram_address),
    .write_data         (sram_write_data),
    .read_data          (sram_read_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  // A merged hit returns its credit at once, an entry when it leaves the queue
  assign credit = {1'b0, merged} + {1'b0, pop};
  assign idle = queue_empty & ~pipe_busy & ~hit_valid & ~request_valid;

endmodule
