// Four pixels a cycle along successive segments, the end of one joined to the start of the next.
module tpe_segment_step (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         load_valid,
  output wire         load_ready,
  input  wire [32:0]  load_gap,           // 2N - e - 1 one step before the first pixel
  input  wire [131:0] load_step,          // 2kA mod 2N for k = 1 to 4
  input  wire [131:0] load_wrap_step,     // 2N less each step
  input  wire [7:0]   load_minor_step,    // floor(kA/N) for k = 1 to 4
  input  wire [8:0]   load_count,         // pixels, 1 to 256
  input  wire [7:0]   load_major,
  input  wire [7:0]   load_minor,
  input  wire         load_major_negative,
  input  wire         load_minor_negative,
  input  wire         load_x_major,

  output reg  [3:0]   group_valid,        // slots 0 up
  input  wire         group_ready,
  output reg  [31:0]  group_x,
  output reg  [31:0]  group_y,

  output wire         active              // a segment or a spare group is waiting
);

  // Sum of two 33-bit operands and a carry. The carry into each upper chunk comes from a compare of the bits below
  // it, so that the longest carry path is a compare tree and one 8-bit chunk instead of a 33-bit ripple.
  function [32:0] wide_sum;
    input [32:0] augend;
    input [32:0] addend;
    input        carry_in;
    reg          carry_9;
    reg          carry_17;
    reg          carry_25;
    begin
      carry_9 = {augend[8:0], carry_in} > {~addend[8:0], 1'b0};
      carry_17 = {augend[16:0], carry_in} > {~addend[16:0], 1'b0};
      carry_25 = {augend[24:0], carry_in} > {~addend[24:0], 1'b0};
      wide_sum[8:0] = augend[8:0] + addend[8:0] + {8'd0, carry_in};
      wide_sum[16:9] = augend[16:9] + addend[16:9] + {7'd0, carry_9};
      wide_sum[24:17] = augend[24:17] + addend[24:17] + {7'd0, carry_17};
      wide_sum[32:25] = augend[32:25] + addend[32:25] + {7'd0, carry_25};
    end
  endfunction

  // CURRENT SEGMENT
  reg [8:0]   remaining;                  // zero when no segment is drawn
  reg         full;                       // four or more remaining, kept beside the count for its fanout
  reg [32:0]  gap;
  reg [131:0] step;
  reg [32:0]  wrap_step;                  // 2N less step 4
  reg [7:0]   minor_step;
  reg [7:0]   major;
  reg [7:0]   minor;
  reg         major_negative;
  reg         minor_negative;
  reg         x_major;

  // NEXT SEGMENT
  reg         next_valid;
  reg [32:0]  next_gap;
  reg [131:0] next_step;
  reg [131:0] next_wrap_step;
  reg [7:0]   next_minor_step;
  reg [8:0]   next_count;
  reg [7:0]   next_major;
  reg [7:0]   next_minor;
  reg         next_major_negative;
  reg         next_minor_negative;
  reg         next_x_major;

  reg [4:0]   move_borrow;                // pixels lent to the current group if the next segment moves up

  reg         spare_valid;
  reg [3:0]   spare_mask;
  reg [31:0]  spare_x;
  reg [31:0]  spare_y;

  // CARRIES
  // A step beyond the gap means the minor axis carries one more at that pixel. Each carry is a compare of its own,
  // never the borrow of a gap subtraction, so that it comes from a short tree.
  wire [3:0] carries;
  wire [3:0] next_carries;

  genvar pixel;
  generate
    for (pixel = 0; pixel < 4; pixel = pixel + 1) begin : g_carry
      assign carries[pixel] = step[pixel * 33 +: 33] > gap;
      assign next_carries[pixel] = next_step[pixel * 33 +: 33] > next_gap;
    end
  endgenerate

  // PIXEL COORDINATES
  wire [31:0] majors;
  wire [31:0] minors_plain;
  wire [31:0] minors_carried;

  tpe_segment_pixels u_current (
    .minor_step     (minor_step),
    .major          (major),
    .minor          (minor),
    .major_negative (major_negative),
    .minor_negative (minor_negative),
    .majors         (majors),
    .minors_plain   (minors_plain),
    .minors_carried (minors_carried)
  );

  wire [31:0] next_majors;
  wire [31:0] next_minors_plain;
  wire [31:0] next_minors_carried;

  tpe_segment_pixels u_next (
    .minor_step     (next_minor_step),
    .major          (next_major),
    .minor          (next_minor),
    .major_negative (next_major_negative),
    .minor_negative (next_minor_negative),
    .majors         (next_majors),
    .minors_plain   (next_minors_plain),
    .minors_carried (next_minors_carried)
  );

  wire [7:0]  last_minor = carries[3] ? minors_carried[31:24] : minors_plain[31:24];
  wire [31:0] next_minors = {next_carries[3] ? next_minors_carried[31:24] : next_minors_plain[31:24],
                             next_carries[2] ? next_minors_carried[23:16] : next_minors_plain[23:16],
                             next_carries[1] ? next_minors_carried[15:8] : next_minors_plain[15:8],
                             next_carries[0] ? next_minors_carried[7:0] : next_minors_plain[7:0]};

  // SLOT SHARE
  // The current segment fills the first slots and the next segment the rest, so a cycle is not short at a segment
  // end while the next segment is ready.
  wire       group_free = ~spare_valid;
  wire [2:0] own = full ? 3'd4 : remaining[2:0];
  wire [2:0] room = 3'd4 - own;
  wire [2:0] offered = ~next_valid ? 3'd0 : (next_count < {6'd0, room}) ? next_count[2:0] : room;
  wire [2:0] offered_end = own + offered;
  wire       load = load_valid & load_ready;

  // SLOT PIXELS
  // Each slot is formed twice, with and without its carry, and the carry selects last, so that nothing but one
  // multiplexer follows the compare on the way into the group and spare registers.
  wire [31:0] slot_x_plain;
  wire [31:0] slot_y_plain;
  wire [31:0] slot_x_carried;
  wire [31:0] slot_y_carried;
  wire [3:0]  slot_carries;

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      wire [1:0] index = slot[1:0] - own[1:0];
      wire       from_current = slot[2:0] < own;
      wire       slot_x_major = from_current ? x_major : next_x_major;
      wire [7:0] slot_major = from_current ? majors[slot * 8 +: 8] : next_majors[index * 8 +: 8];
      wire [7:0] slot_plain = from_current ? minors_plain[slot * 8 +: 8] : next_minors_plain[index * 8 +: 8];
      wire [7:0] slot_carried = from_current ? minors_carried[slot * 8 +: 8] : next_minors_carried[index * 8 +: 8];

      assign slot_carries[slot] = from_current ? carries[slot] : next_carries[index];
      assign slot_x_plain[slot * 8 +: 8] = slot_x_major ? slot_major : slot_plain;
      assign slot_y_plain[slot * 8 +: 8] = slot_x_major ? slot_plain : slot_major;
      assign slot_x_carried[slot * 8 +: 8] = slot_x_major ? slot_major : slot_carried;
      assign slot_y_carried[slot * 8 +: 8] = slot_x_major ? slot_carried : slot_major;
    end
  endgenerate

  // A joined group can hold one bank twice, at the seam of two segments. The router sends the later pixel a cycle
  // after the earlier one, which costs less than a bank compare here on the carry path.
  wire [3:0] slot_valid = (offered_end == 3'd4) ? 4'b1111 :
                          (offered_end == 3'd3) ? 4'b0111 :
                          (offered_end == 3'd2) ? 4'b0011 :
                          (offered_end == 3'd1) ? 4'b0001 : 4'b0000;

  // The next segment moves up whenever the current one ends, advanced by the pixels it lent. A segment that the
  // group finishes moves up with nothing remaining.
  wire next_moves = group_free & ~full & next_valid;

  assign load_ready = ~next_valid | next_moves;
  assign active = (remaining != 9'd0) | next_valid | spare_valid;

  // GROUP REGISTER
  // A spare register catches the group made while the output waits, so the stepper moves on a registered
  // condition and never on the router's ready.
  wire        output_free = (group_valid == 4'd0) | group_ready;
  wire        made = slot_valid[0];
  wire        spare_load = ~spare_valid & made & ~output_free;
  wire [31:0] carry_mask = {{8{slot_carries[3]}}, {8{slot_carries[2]}}, {8{slot_carries[1]}}, {8{slot_carries[0]}}};

  wire [31:0] group_x_plain = ~output_free ? group_x : spare_valid ? spare_x : slot_x_plain;
  wire [31:0] group_y_plain = ~output_free ? group_y : spare_valid ? spare_y : slot_y_plain;
  wire [31:0] group_x_carried = ~output_free ? group_x : spare_valid ? spare_x : slot_x_carried;
  wire [31:0] group_y_carried = ~output_free ? group_y : spare_valid ? spare_y : slot_y_carried;
  wire [31:0] spare_x_plain = spare_load ? slot_x_plain : spare_x;
  wire [31:0] spare_y_plain = spare_load ? slot_y_plain : spare_y;
  wire [31:0] spare_x_carried = spare_load ? slot_x_carried : spare_x;
  wire [31:0] spare_y_carried = spare_load ? slot_y_carried : spare_y;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 4'd0;
      group_x <= 32'd0;
      group_y <= 32'd0;
      spare_valid <= 1'b0;
      spare_mask <= 4'd0;
      spare_x <= 32'd0;
      spare_y <= 32'd0;
    end else begin
      if (output_free) begin
        group_valid <= spare_valid ? spare_mask : slot_valid;
      end
      group_x <= (carry_mask & group_x_carried) | (~carry_mask & group_x_plain);
      group_y <= (carry_mask & group_y_carried) | (~carry_mask & group_y_plain);
      spare_x <= (carry_mask & spare_x_carried) | (~carry_mask & spare_x_plain);
      spare_y <= (carry_mask & spare_y_carried) | (~carry_mask & spare_y_plain);
      if (spare_valid) begin
        spare_valid <= ~output_free;
      end else if (made & ~output_free) begin
        spare_valid <= 1'b1;
        spare_mask <= slot_valid;
      end
    end
  end

  // MOVE OF THE NEXT SEGMENT
  wire [32:0] lent_step = ({33{move_borrow[1]}} & next_step[32:0]) | ({33{move_borrow[2]}} & next_step[65:33]) |
                          ({33{move_borrow[3]}} & next_step[98:66]) | ({33{move_borrow[4]}} & next_step[131:99]);
  wire [32:0] lent_wrap_step = ({33{move_borrow[1]}} & next_wrap_step[32:0]) |
                               ({33{move_borrow[2]}} & next_wrap_step[65:33]) |
                               ({33{move_borrow[3]}} & next_wrap_step[98:66]) |
                               ({33{move_borrow[4]}} & next_wrap_step[131:99]);
  wire        lent_carry = |(move_borrow[4:1] & next_carries);
  wire [32:0] moved_gap = lent_carry ? wide_sum(next_gap, lent_wrap_step, 1'b0) :
                                       wide_sum(next_gap, ~lent_step, 1'b1);
  wire [7:0]  moved_major = ({8{move_borrow[0]}} & next_major) | ({8{move_borrow[1]}} & next_majors[7:0]) |
                            ({8{move_borrow[2]}} & next_majors[15:8]) | ({8{move_borrow[3]}} & next_majors[23:16]) |
                            ({8{move_borrow[4]}} & next_majors[31:24]);
  wire [7:0]  moved_minor = ({8{move_borrow[0]}} & next_minor) | ({8{move_borrow[1]}} & next_minors[7:0]) |
                            ({8{move_borrow[2]}} & next_minors[15:8]) | ({8{move_borrow[3]}} & next_minors[23:16]) |
                            ({8{move_borrow[4]}} & next_minors[31:24]);
  wire [8:0]  moved_remaining = ({9{move_borrow[0]}} & next_count) | ({9{move_borrow[1]}} & (next_count - 9'd1)) |
                                ({9{move_borrow[2]}} & (next_count - 9'd2)) |
                                ({9{move_borrow[3]}} & (next_count - 9'd3)) |
                                ({9{move_borrow[4]}} & (next_count - 9'd4));

  // The slots that the current segment will fill in the next cycle are known a cycle ahead: its remainder as it
  // stands after waiting or after four pixels, the remainder of a segment that moves up now, or none after it drew
  // its last pixels alone. The count that the next segment lends at a move is therefore kept in a register, which
  // takes the select off the wide move path.
  wire [1:0] planned_own = (full | ~group_free) ? remaining[1:0] : next_moves ? moved_remaining[1:0] : 2'd0;
  wire [2:0] planned_room = 3'd4 - {1'b0, planned_own};
  wire       planned_valid = load | (next_valid & ~next_moves);
  wire [8:0] planned_count = load ? load_count : next_count;
  wire [2:0] planned_borrow = ~planned_valid ? 3'd0 :
                              (planned_count < {6'd0, planned_room}) ? planned_count[2:0] : planned_room;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_borrow <= 5'd0;
    end else begin
      move_borrow <= {planned_borrow == 3'd4, planned_borrow == 3'd3, planned_borrow == 3'd2,
                      planned_borrow == 3'd1, planned_borrow == 3'd0};
    end
  end

  // SEGMENT STATE
  // The gap steps on by 2N less the step after a carry and falls by the step otherwise, which keeps it in 0 to 2N - 1.
  wire [32:0] current_gap = carries[3] ? wide_sum(gap, wrap_step, 1'b0) : wide_sum(gap, ~step[131:99], 1'b1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 9'd0;
      full <= 1'b0;
      gap <= 33'd0;
      step <= 132'd0;
      wrap_step <= 33'd0;
      minor_step <= 8'd0;
      major <= 8'd0;
      minor <= 8'd0;
      major_negative <= 1'b0;
      minor_negative <= 1'b0;
      x_major <= 1'b0;
    end else if (group_free) begin
      if (full) begin
        remaining <= remaining - 9'd4;
        full <= remaining[8:3] != 6'd0;
        gap <= current_gap;
        major <= majors[31:24];
        minor <= last_minor;
      end else if (next_moves) begin
        remaining <= moved_remaining;
        full <= moved_remaining[8:2] != 7'd0;
        gap <= moved_gap;
        step <= next_step;
        wrap_step <= next_wrap_step[131:99];
        minor_step <= next_minor_step;
        major <= moved_major;
        minor <= moved_minor;
        major_negative <= next_major_negative;
        minor_negative <= next_minor_negative;
        x_major <= next_x_major;
      end else begin
        remaining <= 9'd0;
        full <= 1'b0;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_gap <= 33'd0;
      next_step <= 132'd0;
      next_wrap_step <= 132'd0;
      next_minor_step <= 8'd0;
      next_count <= 9'd0;
      next_major <= 8'd0;
      next_minor <= 8'd0;
      next_major_negative <= 1'b0;
      next_minor_negative <= 1'b0;
      next_x_major <= 1'b0;
    end else if (load) begin
      next_valid <= 1'b1;
      next_gap <= load_gap;
      next_step <= load_step;
      next_wrap_step <= load_wrap_step;
      next_minor_step <= load_minor_step;
      next_count <= load_count;
      next_major <= load_major;
      next_minor <= load_minor;
      next_major_negative <= load_major_negative;
      next_minor_negative <= load_minor_negative;
      next_x_major <= load_x_major;
    end else if (next_moves) begin
      next_valid <= 1'b0;
    end
  end

endmodule
