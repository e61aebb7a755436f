// Step constants of a segment, and the exact visible part of a segment that leaves the window.
module tpe_segment_clip (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         segment_valid,
  output wire         segment_ready,
  input  wire [31:0]  major_length,       // N
  input  wire [31:0]  minor_length,       // A, at most N
  input  wire         major_negative,
  input  wire         minor_negative,
  input  wire         x_major,
  input  wire [32:0]  major_low,          // signed, first step with the major coordinate inside
  input  wire [32:0]  minor_low,          // signed, lowest minor offset inside
  input  wire [7:0]   major_start,
  input  wire [7:0]   minor_start,
  input  wire         contained,          // both end points inside the window

  output wire         load_valid,
  input  wire         load_ready,
  output wire [32:0]  load_gap,           // 2N - e - 1 one step before the first pixel
  output wire [131:0] load_step,          // 2kA mod 2N for k = 1 to 4, k - 1 in bits 33k-1:33k-33
  output wire [131:0] load_wrap_step,     // 2N less each step, in the same order
  output wire [7:0]   load_minor_step,    // floor(kA/N) for k = 1 to 4, in bits 0, 2:1, 4:3, 7:5
  output wire [8:0]   load_count,         // pixels to draw, 1 to 256
  output wire [7:0]   load_major,         // coordinates one step before the first pixel
  output wire [7:0]   load_minor,
  output wire         load_major_negative,
  output wire         load_minor_negative,
  output wire         load_x_major,

  output wire         idle
);

  localparam [3:0] STATE_IDLE     = 4'd0;
  localparam [3:0] STATE_BOUND    = 4'd1;
  localparam [3:0] STATE_MULTIPLY = 4'd2;
  localparam [3:0] STATE_DIVIDE   = 4'd3;
  localparam [3:0] STATE_ADJUST   = 4'd4;
  localparam [3:0] STATE_SELECT   = 4'd5;
  localparam [3:0] STATE_CHECK    = 4'd6;
  localparam [3:0] STATE_FIX      = 4'd7;
  localparam [3:0] STATE_WRAP     = 4'd8;
  localparam [3:0] STATE_FINISH   = 4'd9;
  localparam [3:0] STATE_READY    = 4'd10;

  localparam [1:0] OPERATION_LOW   = 2'd0;
  localparam [1:0] OPERATION_HIGH  = 2'd1;
  localparam [1:0] OPERATION_STATE = 2'd2;

  reg [3:0]  state;
  reg [1:0]  operation;
  reg [4:0]  iteration;
  reg        need_high;

  reg [31:0] length;
  reg [31:0] minor;
  reg        equal;                       // A = N, a diagonal
  reg [32:0] step_2;
  reg [32:0] rest_1;                      // 2N less step 1
  reg [32:0] rest_2;                      // 2N less step 2
  reg        wrap_2;
  reg        negative_major;
  reg        negative_minor;
  reg        x_major_held;
  reg [7:0]  major_base;
  reg [7:0]  minor_base;
  reg [32:0] first_step;                  // signed, n low
  reg [32:0] last_step;                   // signed, n high
  reg [32:0] minor_low_less;
  reg [32:0] minor_high;
  reg [33:0] high_word;                   // product high part, then remainder, then gap
  reg [31:0] low_word;                    // multiplier, then quotient, then count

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

  // One less than a 32-bit value, with the borrow into each chunk from a zero test of the bits below it.
  function [31:0] less_one;
    input [31:0] value;
    begin
      less_one[7:0] = value[7:0] - 8'd1;
      less_one[15:8] = value[15:8] - {7'd0, value[7:0] == 8'd0};
      less_one[23:16] = value[23:16] - {7'd0, value[15:0] == 16'd0};
      less_one[31:24] = value[31:24] - {7'd0, value[23:0] == 24'd0};
    end
  endfunction

  wire take = segment_valid & segment_ready;

  assign segment_ready = (state == STATE_IDLE) | ((state == STATE_READY) & load_ready);

  // STEP CONSTANTS OF A NEW SEGMENT
  // With A < N, 4A mod 2N is 4A or 4A - 2N. The rest to 2N is kept as well. Each is formed mod 2^33, where it fits.
  wire        equal_next = minor_length == major_length;
  wire        above_next = {minor_length, 1'b0} >= {1'b0, major_length};
  wire [32:0] four_minor = {minor_length[30:0], 2'b00};
  wire [32:0] twice_major = {major_length, 1'b0};
  wire [32:0] twice_minor = {minor_length, 1'b0};
  wire [32:0] four_major = {major_length[30:0], 2'b00};
  wire [32:0] four_less_two = wide_sum(four_minor, ~twice_major, 1'b1);
  wire [32:0] four_from_four = wide_sum(four_major, ~four_minor, 1'b1);
  wire [32:0] four_from_two = wide_sum(twice_major, ~four_minor, 1'b1);
  wire [32:0] two_from_two = wide_sum(twice_major, ~twice_minor, 1'b1);
  wire [32:0] step_2_next = above_next ? four_less_two : four_minor;
  wire [32:0] rest_2_next = above_next ? four_from_four : four_from_two;
  wire [32:0] rest_1_next = equal_next ? twice_major : two_from_two;

  // LIMITS OF A NEW SEGMENT
  wire [32:0] major_high = wide_sum(major_low, 33'd255, 1'b0);
  wire [32:0] minor_less = wide_sum(minor_low, {33{1'b1}}, 1'b0);
  wire [32:0] minor_above = wide_sum(minor_low, 33'd255, 1'b0);
  wire [31:0] major_less = less_one(major_length);
  wire [31:0] length_less = less_one(length);

  // BOUNDS FROM THE WINDOW
  wire signed [33:0] length_signed = {2'b00, length};
  wire signed [33:0] minor_signed = {2'b00, minor};
  wire signed [33:0] first_signed = {first_step[32], first_step};
  wire signed [33:0] last_signed = {last_step[32], last_step};
  wire signed [33:0] low_less_signed = {minor_low_less[32], minor_low_less};
  wire signed [33:0] high_signed = {minor_high[32], minor_high};

  wire first_below_one = first_step[32] | (first_step[31:1] == 31'd0);
  wire last_below_one = last_step[32] | (last_step[31:0] == 32'd0);
  wire last_above_length = last_signed > length_signed;
  wire first_above_length = first_signed > length_signed;
  wire low_above_minor = low_less_signed >= minor_signed;
  wire high_below_minor = high_signed < minor_signed;
  wire bound_empty = last_below_one | first_above_length | low_above_minor | minor_high[32];
  wire need_low = ~minor_low_less[32];

  // SHARED ADDER
  // One adder serves the multiply (add the multiplicand when the multiplier bit is set) and the restoring divide
  // (subtract the divisor from the shifted remainder).
  wire [32:0] multiplicand = (operation == OPERATION_STATE) ? {1'b0, minor} :
                             (operation == OPERATION_LOW) ? {minor_low_less[31:0], 1'b1} :
                             {minor_high[31:0], 1'b1};
  wire [32:0] divisor = (operation == OPERATION_STATE) ? {1'b0, length} : {minor, 1'b0};
  wire        dividing = state == STATE_DIVIDE;

  wire [34:0] adder_a = dividing ? {high_word, low_word[31]} : {1'b0, high_word};
  wire [34:0] adder_b = dividing ? ~{2'b00, divisor} : (low_word[0] ? {2'b00, multiplicand} : 35'd0);
  wire        adder_carry = {adder_a[32:0], dividing} > {~adder_b[32:0], 1'b0};
  wire [1:0]  adder_top = adder_a[34:33] + adder_b[34:33] + {1'b0, adder_carry};
  wire [34:0] adder_sum = {adder_top, wide_sum(adder_a[32:0], adder_b[32:0], dividing)};

  // The quotient bit is the inverted bit 34 of the divide step's difference. It is formed from two compares, so that
  // it selects early, and the second compare keeps it exact when the shifted remainder reaches 2^34.
  wire        quotient_bit = (adder_a >= {2'b00, divisor}) & (adder_a < {2'b10, divisor});

  // BOUND ADJUSTMENT
  // The low bound is floor((N(2K-1) - 1) / 2A) + 1, the high bound floor((N(2K+1) - 1) / 2A), from the quotient and
  // remainder of N(2K-1) and N(2K+1) by 2A.
  wire        remainder_zero = high_word == 34'd0;
  wire [32:0] quotient = {1'b0, low_word};
  wire [32:0] quotient_more = wide_sum(quotient, 33'd0, 1'b1);
  wire [32:0] quotient_less = wide_sum(quotient, {33{1'b1}}, 1'b0);
  wire [32:0] low_candidate = remainder_zero ? quotient : quotient_more;
  wire [32:0] high_candidate = remainder_zero ? quotient_less : quotient;
  wire        low_raises = $signed(high_word[32:0]) > $signed(first_step);
  wire        high_lowers = $signed(high_word[32:0]) < $signed(last_step);
  wire        steps_crossed = $signed(first_step) > $signed(last_step);
  wire        first_is_one = first_step == 33'd1;
  wire [31:0] before_first = less_one(first_step[31:0]);

  // GAP BEFORE THE FIRST PIXEL
  // With sA = Q*N + R at s = n low - 1, the term 2sA + N splits into 2N*q + e, with a carry into q when 2R >= N.
  // The stepper keeps 2N - e - 1, which is N - 2R - 1, or 3N - 2R - 1 after a carry. The 2N is added a cycle later.
  // The sign of the start gap (bit 33 of a 34-bit difference) is formed from two compares, exactly as the
  // difference would give it, so that the minor offset does not wait for the subtraction.
  wire        state_carry = ({high_word[32:0], 1'b0} >= {2'd0, length}) & ({high_word[32:0], 1'b0} < {2'b10, length});
  wire [33:0] start_gap = {state_carry, wide_sum({1'b0, length}, ~{high_word[31:0], 1'b0}, 1'b0)};
  wire [32:0] wrapped_gap = wide_sum(high_word[32:0], {length, 1'b0}, 1'b0);
  wire [32:0] fixed_gap = high_word[33] ? wrapped_gap : high_word[32:0];
  wire [7:0]  minor_offset = low_word[7:0] + {7'd0, state_carry};

  wire [7:0]  major_offset = negative_major ? 8'd0 - before_first[7:0] : before_first[7:0];
  wire [7:0]  minor_move = negative_minor ? 8'd0 - low_word[7:0] : low_word[7:0];
  wire [8:0]  visible_count = last_step[8:0] - first_step[8:0] + 9'd1;

  // CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      operation <= OPERATION_LOW;
      iteration <= 5'd0;
      need_high <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE,
        STATE_READY: begin
          if (take)
            state <= contained ? STATE_READY : STATE_BOUND;
          else if (state == STATE_READY & load_ready)
            state <= STATE_IDLE;
        end
        STATE_BOUND: begin
          need_high <= high_below_minor;
          iteration <= 5'd0;
          if (bound_empty)
            state <= STATE_IDLE;
          else if (need_low | high_below_minor)
            state <= STATE_MULTIPLY;
          else
            state <= STATE_CHECK;
          operation <= need_low ? OPERATION_LOW : OPERATION_HIGH;
        end
        STATE_MULTIPLY: begin
          iteration <= iteration + 5'd1;
          if (iteration == 5'd31)
            state <= STATE_DIVIDE;
        end
        STATE_DIVIDE: begin
          iteration <= iteration + 5'd1;
          if (iteration == 5'd31)
            state <= (operation == OPERATION_STATE) ? STATE_FIX : STATE_ADJUST;
        end
        STATE_ADJUST: begin
          state <= STATE_SELECT;
        end
        STATE_SELECT: begin
          if (operation == OPERATION_LOW & need_high) begin
            operation <= OPERATION_HIGH;
            state <= STATE_MULTIPLY;
          end else begin
            state <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          operation <= OPERATION_STATE;
          if (steps_crossed)
            state <= STATE_IDLE;
          else if (first_is_one)
            state <= STATE_FINISH;
          else
            state <= STATE_MULTIPLY;
        end
        STATE_FIX: begin
          state <= STATE_WRAP;
        end
        STATE_WRAP: begin
          state <= STATE_FINISH;
        end
        STATE_FINISH: begin
          state <= STATE_READY;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // SEGMENT REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= 32'd0;
      minor <= 32'd0;
      equal <= 1'b0;
      step_2 <= 33'd0;
      rest_1 <= 33'd0;
      rest_2 <= 33'd0;
      wrap_2 <= 1'b0;
      negative_major <= 1'b0;
      negative_minor <= 1'b0;
      x_major_held <= 1'b0;
      minor_low_less <= 33'd0;
      minor_high <= 33'd0;
    end else if (take) begin
      length <= major_length;
      minor <= minor_length;
      equal <= equal_next;
      step_2 <= equal_next ? 33'd0 : step_2_next;
      rest_1 <= rest_1_next;
      rest_2 <= equal_next ? twice_major : rest_2_next;
      wrap_2 <= ~equal_next & above_next;
      negative_major <= major_negative;
      negative_minor <= minor_negative;
      x_major_held <= x_major;
      minor_low_less <= minor_less;
      minor_high <= minor_above;
    end
  end

  // WORKING REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      major_base <= 8'd0;
      minor_base <= 8'd0;
      first_step <= 33'd0;
      last_step <= 33'd0;
      high_word <= 34'd0;
      low_word <= 32'd0;
    end else begin
      if (take) begin
        major_base <= major_start;
        minor_base <= minor_start;
        first_step <= major_low;
        last_step <= major_high;
        high_word <= {2'b00, major_less};
        low_word <= major_length;
      end else begin
        case (state)
          STATE_BOUND: begin
            if (first_below_one)
              first_step <= 33'd1;
            if (last_above_length)
              last_step <= {1'b0, length};
            high_word <= 34'd0;
            low_word <= length;
          end
          STATE_MULTIPLY: begin
            high_word <= adder_sum[34:1];
            low_word <= {adder_sum[0], low_word[31:1]};
          end
          STATE_DIVIDE: begin
            high_word <= quotient_bit ? adder_sum[33:0] : adder_a[33:0];
            low_word <= {low_word[30:0], quotient_bit};
          end
          STATE_ADJUST: begin
            high_word <= (operation == OPERATION_LOW) ? {1'b0, low_candidate} : {high_candidate[32], high_candidate};
          end
          STATE_SELECT: begin
            if (operation == OPERATION_LOW & low_raises)
              first_step <= high_word[32:0];
            if (operation == OPERATION_HIGH & high_lowers)
              last_step <= high_word[32:0];
            high_word <= 34'd0;
            low_word <= length;
          end
          STATE_CHECK: begin
            high_word <= 34'd0;
            low_word <= before_first;
            if (first_is_one) begin
              high_word <= {2'b00, length_less};
              low_word <= 32'd0;
            end
          end
          STATE_FIX: begin
            high_word <= start_gap;
            low_word <= {24'd0, minor_offset};
          end
          STATE_WRAP: begin
            high_word <= {1'b0, fixed_gap};
          end
          STATE_FINISH: begin
            major_base <= major_base + major_offset;
            minor_base <= minor_base + minor_move;
            low_word <= {23'd0, visible_count};
          end
          default: begin
          end
        endcase
      end
    end
  end

  // OUTPUT CONSTANTS
  // Steps 3 and 4 wrap past 2N when 3A >= 2N or 4A >= 3N (A >= N/2), or 3A >= N or 4A >= N (A < N/2). Each test
  // is a compare of registers here: A >= 2N - 2A, 4A - 2N >= N, 4A >= 2N - 2A and 4A >= N. The candidates of steps
  // 3 and 4 are formed beside the tests, which only select.
  wire        wrap_3 = ~equal & (wrap_2 ? ({1'b0, minor} >= rest_1) : (step_2 >= rest_1));
  wire        wrap_4 = ~equal & (step_2 >= {1'b0, length});
  wire [32:0] step_1 = equal ? 33'd0 : {minor, 1'b0};
  wire [32:0] step_3_wrapped = wide_sum(step_1, ~rest_2, 1'b1);
  wire [32:0] step_3_plain = wide_sum(step_1, step_2, 1'b0);
  wire [32:0] step_4_wrapped = wide_sum(step_2, ~rest_2, 1'b1);
  wire [32:0] rest_3_wrapped = wide_sum(rest_1, rest_2, 1'b0);
  wire [32:0] rest_3_plain = wide_sum(rest_2, ~step_1, 1'b1);
  wire [32:0] rest_4_plain = wide_sum({rest_2[31:0], 1'b0}, ~{length, 1'b0}, 1'b1);
  wire [32:0] step_3 = wrap_3 ? step_3_wrapped : step_3_plain;
  wire [32:0] step_4 = wrap_4 ? step_4_wrapped : {step_2[31:0], 1'b0};
  wire [32:0] rest_3 = wrap_3 ? rest_3_wrapped : rest_3_plain;
  wire [32:0] rest_4 = wrap_4 ? {rest_2[31:0], 1'b0} : rest_4_plain;
  wire [1:0]  minor_step_2 = {equal, wrap_2};
  wire [1:0]  minor_step_3 = equal ? 2'd3 : {1'b0, wrap_2} + {1'b0, wrap_3};
  wire [2:0]  minor_step_4 = equal ? 3'd4 : {1'b0, wrap_2, wrap_4};

  assign load_valid = state == STATE_READY;
  assign load_gap = high_word[32:0];
  assign load_step = {step_4, step_3, step_2, step_1};
  assign load_wrap_step = {rest_4, rest_3, rest_2, rest_1};
  assign load_minor_step = {minor_step_4, minor_step_3, minor_step_2, equal};
  assign load_count = low_word[8:0];
  assign load_major = major_base;
  assign load_minor = minor_base;
  assign load_major_negative = negative_major;
  assign load_minor_negative = negative_minor;
  assign load_x_major = x_major_held;
  assign idle = state == STATE_IDLE;

endmodule
