// Line drawing between successive points, clipped to the 256 x 256 window.
module tpe_segment (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        point_valid,
  output wire        point_ready,
  input  wire [31:0] point_x,         // signed
  input  wire [31:0] point_y,         // signed
  input  wire        point_last,      // ends the trajectory

  output wire [3:0]  pixel_valid,     // one bit per pixel slot, lowest slots first
  input  wire        pixel_ready,     // the whole group is taken
  output wire [31:0] pixel_x,         // slot k in bits 8k+7:8k
  output wire [31:0] pixel_y,         // slot k in bits 8k+7:8k

  output wire        idle             // no point or pixel in flight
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

  // One more than a 32-bit value, with the carry into each chunk from an all-ones test of the bits below it.
  function [31:0] plus_one;
    input [31:0] value;
    begin
      plus_one[7:0] = value[7:0] + 8'd1;
      plus_one[15:8] = value[15:8] + {7'd0, &value[7:0]};
      plus_one[23:16] = value[23:16] + {7'd0, &value[15:0]};
      plus_one[31:24] = value[31:24] + {7'd0, &value[23:0]};
    end
  endfunction

  // INPUT REGISTER
  // Points are registered as they arrive, so that no arithmetic hangs on the input pins.
  reg        input_valid;
  reg [31:0] end_x;
  reg [31:0] end_y;
  reg        end_last;                // ends the trajectory

  wire input_free;

  assign point_ready = ~input_valid | input_free;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      end_x <= 32'd0;
      end_y <= 32'd0;
      end_last <= 1'b0;
    end else if (point_ready) begin
      input_valid <= point_valid;
      end_x <= point_x;
      end_y <= point_y;
      end_last <= point_last;
    end
  end

  // START POINT
  reg [31:0] start_x;
  reg [31:0] start_y;
  reg        trajectory_start;        // the point in the input register begins a trajectory

  // POINT REGISTER
  // A new point is held with its differences to the previous one, which is kept beside them. The segment register
  // then forms lengths and the major axis from registers only.
  reg        point_held;
  reg [32:0] delta_x;                 // end less start, signed
  reg [32:0] delta_y;
  reg [31:0] from_x;                  // start point of the segment
  reg [31:0] from_y;
  reg        point_only;              // a lone point or a zero-length segment
  reg        end_inside;

  wire segment_ready;
  wire segment_free;
  wire point_free = ~point_held | segment_free;
  wire accept = input_valid & point_free;

  assign input_free = point_free;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_x <= 32'd0;
      start_y <= 32'd0;
      trajectory_start <= 1'b1;
    end else if (accept) begin
      start_x <= end_x;
      start_y <= end_y;
      trajectory_start <= end_last;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_held <= 1'b0;
      delta_x <= 33'd0;
      delta_y <= 33'd0;
      from_x <= 32'd0;
      from_y <= 32'd0;
      point_only <= 1'b0;
      end_inside <= 1'b0;
    end else if (point_free) begin
      point_held <= input_valid;
      delta_x <= wide_sum({end_x[31], end_x}, ~{start_x[31], start_x}, 1'b1);
      delta_y <= wide_sum({end_y[31], end_y}, ~{start_y[31], start_y}, 1'b1);
      from_x <= start_x;
      from_y <= start_y;
      point_only <= trajectory_start | ((end_x == start_x) & (end_y == start_y));
      end_inside <= (end_x[31:8] == 24'd0) & (end_y[31:8] == 24'd0);
    end
  end

  // AXIS LENGTHS
  wire        negative_x = delta_x[32];
  wire        negative_y = delta_y[32];
  wire [31:0] length_x = negative_x ? plus_one(~delta_x[31:0]) : delta_x[31:0];
  wire [31:0] length_y = negative_y ? plus_one(~delta_y[31:0]) : delta_y[31:0];

  // MAJOR AXIS
  // |dx| >= |dy| holds when dx + dy and dx - dy do not have opposite signs, which compares the differences
  // directly instead of waiting for their magnitudes.
  wire [33:0] delta_x_wide = {delta_x[32], delta_x};
  wire [33:0] delta_y_wide = {delta_y[32], delta_y};
  wire        sum_positive = $signed(delta_x_wide) > $signed(~delta_y_wide);
  wire        sum_zero = (delta_x_wide ^ delta_y_wide) == {delta_x_wide[32:0] | delta_y_wide[32:0], 1'b0};
  wire        difference_positive = $signed(delta_x) >= $signed(delta_y);
  wire        difference_zero = delta_x == delta_y;
  wire        x_major = (sum_positive & difference_positive) |
                        ((~sum_positive | sum_zero) & (~difference_positive | difference_zero));

  // WINDOW OFFSETS
  // Along an axis in the direction of travel, step n is inside 0..255 from n = low to low + 255.
  wire [32:0] from_x_wide = {from_x[31], from_x};
  wire [32:0] from_y_wide = {from_y[31], from_y};
  wire [32:0] low_x = wide_sum(negative_x ? from_x_wide : ~from_x_wide, negative_x ? -33'd255 : 33'd0, ~negative_x);
  wire [32:0] low_y = wide_sum(negative_y ? from_y_wide : ~from_y_wide, negative_y ? -33'd255 : 33'd0, ~negative_y);

  wire start_inside = (from_x[31:8] == 24'd0) & (from_y[31:8] == 24'd0);
  wire [7:0] to_x_low = from_x[7:0] + delta_x[7:0];
  wire [7:0] to_y_low = from_y[7:0] + delta_y[7:0];

  // SEGMENT REGISTER
  // A lone point is drawn as a one-pixel x-major segment that ends on it.
  reg        segment_valid;
  reg [31:0] major_length;
  reg [31:0] minor_length;
  reg        major_negative;
  reg        minor_negative;
  reg        segment_x_major;
  reg [32:0] major_low;
  reg [32:0] minor_low;
  reg [7:0]  major_start;
  reg [7:0]  minor_start;
  reg        contained;

  assign segment_free = ~segment_valid | segment_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
      major_length <= 32'd0;
      minor_length <= 32'd0;
      major_negative <= 1'b0;
      minor_negative <= 1'b0;
      segment_x_major <= 1'b0;
      major_low <= 33'd0;
      minor_low <= 33'd0;
      major_start <= 8'd0;
      minor_start <= 8'd0;
      contained <= 1'b0;
    end else if (segment_free) begin
      segment_valid <= point_held & ~(point_only & ~end_inside);
      if (point_only) begin
        major_length <= 32'd1;
        minor_length <= 32'd0;
        major_negative <= 1'b0;
        minor_negative <= 1'b0;
        segment_x_major <= 1'b1;
        major_start <= to_x_low - 8'd1;
        minor_start <= to_y_low;
        contained <= 1'b1;
      end else begin
        major_length <= x_major ? length_x : length_y;
        minor_length <= x_major ? length_y : length_x;
        major_negative <= x_major ? negative_x : negative_y;
        minor_negative <= x_major ? negative_y : negative_x;
        segment_x_major <= x_major;
        major_start <= x_major ? from_x[7:0] : from_y[7:0];
        minor_start <= x_major ? from_y[7:0] : from_x[7:0];
        contained <= start_inside & end_inside;
      end
      major_low <= x_major ? low_x : low_y;
      minor_low <= x_major ? low_y : low_x;
    end
  end

  // CLIPPER
  wire         load_valid;
  wire         load_ready;
  wire [32:0]  load_gap;
  wire [131:0] load_step;
  wire [131:0] load_wrap_step;
  wire [7:0]   load_minor_step;
  wire [8:0]   load_count;
  wire [7:0]   load_major;
  wire [7:0]   load_minor;
  wire         load_major_negative;
  wire         load_minor_negative;
  wire         load_x_major;
  wire         clip_idle;

  tpe_segment_clip u_clip (
    .clk                 (clk),
    .rst_n               (rst_n),
    .segment_valid       (segment_valid),
    .segment_ready       (segment_ready),
    .major_length        (major_length),
    .minor_length        (minor_length),
    .major_negative      (major_negative),
    .minor_negative      (minor_negative),
    .x_major             (segment_x_major),
    .major_low           (major_low),
    .minor_low           (minor_low),
    .major_start         (major_start),
    .minor_start         (minor_start),
    .contained           (contained),
    .load_valid          (load_valid),
    .load_ready          (load_ready),
    .load_gap            (load_gap),
    .load_step           (load_step),
    .load_wrap_step      (load_wrap_step),
    .load_minor_step     (load_minor_step),
    .load_count          (load_count),
    .load_major          (load_major),
    .load_minor          (load_minor),
    .load_major_negative (load_major_negative),
    .load_minor_negative (load_minor_negative),
    .load_x_major        (load_x_major),
    .idle                (clip_idle)
  );

  // STEPPER
  wire step_active;

  tpe_segment_step u_step (
    .clk                 (clk),
    .rst_n               (rst_n),
    .load_valid          (load_valid),
    .load_ready          (load_ready),
    .load_gap            (load_gap),
    .load_step           (load_step),
    .load_wrap_step      (load_wrap_step),
    .load_minor_step     (load_minor_step),
    .load_count          (load_count),
    .load_major          (load_major),
    .load_minor          (load_minor),
    .load_major_negative (load_major_negative),
    .load_minor_negative (load_minor_negative),
    .load_x_major        (load_x_major),
    .group_valid         (pixel_valid),
    .group_ready         (pixel_ready),
    .group_x             (pixel_x),
    .group_y             (pixel_y),
    .active              (step_active)
  );

  assign idle = ~input_valid & ~point_held & ~segment_valid & clip_idle & ~step_active & (pixel_valid == 4'd0);

endmodule
