// IEEE 1149.1 test access port with IDCODE, BYPASS and a BIST data register.
module tpe_tap (
  input  wire        tck,
  input  wire        trst_n,            // asynchronous TAP reset
  input  wire        tms,
  input  wire        tdi,
  output reg         tdo,               // changes on the falling edge of tck
  output wire        bist_start,        // high in the cycle before Update-DR, tck domain
  output wire        bist_abort,        // high in the cycle before Update-DR, tck domain
  input  wire        bist_busy,         // status, synchronized to tck
  input  wire        bist_done,         // status, synchronized to tck
  input  wire [15:0] bist_fail          // per-SRAM fail, synchronized to tck
);

  localparam [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam [3:0] SELECT_DR_SCAN   = 4'h2;
  localparam [3:0] CAPTURE_DR       = 4'h3;
  localparam [3:0] SHIFT_DR         = 4'h4;
  localparam [3:0] EXIT1_DR         = 4'h5;
  localparam [3:0] PAUSE_DR         = 4'h6;
  localparam [3:0] EXIT2_DR         = 4'h7;
  localparam [3:0] UPDATE_DR        = 4'h8;
  localparam [3:0] SELECT_IR_SCAN   = 4'h9;
  localparam [3:0] CAPTURE_IR       = 4'hA;
  localparam [3:0] SHIFT_IR         = 4'hB;
  localparam [3:0] EXIT1_IR         = 4'hC;
  localparam [3:0] PAUSE_IR         = 4'hD;
  localparam [3:0] EXIT2_IR         = 4'hE;
  localparam [3:0] UPDATE_IR        = 4'hF;

  localparam [3:0] IDCODE = 4'b0001;
  localparam [3:0] BIST   = 4'b0010;

  localparam [31:0] IDCODE_VALUE = 32'h1054_0001;

  // CONTROLLER
  reg [3:0] state;
  reg [3:0] next_state;

  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // INSTRUCTION REGISTER
  reg [3:0] ir_shift;
  reg [3:0] instruction;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= 4'b0001;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // DATA REGISTERS
  // One shift register serves every instruction, and tdi enters at the top of the selected length.
  wire select_idcode = (instruction == IDCODE);
  wire select_bist   = (instruction == BIST);

  reg [31:0] dr_shift;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode)
        dr_shift <= IDCODE_VALUE;
      else if (select_bist)
        dr_shift <= {14'd0, bist_fail, bist_done, bist_busy};
      else
        dr_shift <= 32'd0;
    end else if (state == SHIFT_DR) begin
      if (select_idcode)
        dr_shift <= {tdi, dr_shift[31:1]};
      else if (select_bist)
        dr_shift <= {14'd0, tdi, dr_shift[17:1]};
      else
        dr_shift <= {31'd0, tdi};
    end
  end

  // BIST COMMANDS
  // A command is taken at the rising edge of tck that enters Update-DR. The shifted value no longer changes in Exit1-DR
  // and Exit2-DR, and the command crossing needs no later edge of tck, which the tester may stop in Run-Test/Idle.
  wire bist_update = (next_state == UPDATE_DR) & select_bist;

  assign bist_start = bist_update & dr_shift[0];
  assign bist_abort = bist_update & dr_shift[1];

  // TEST DATA OUTPUT
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
