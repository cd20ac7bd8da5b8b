// IEEE 1149.1 TAP controller with IDCODE, BYPASS and the MBIST start and status registers.
// A start is a one-tck-cycle pulse from Update-DR, so trst_n can only end it and never
// creates a start of its own. The TAP's flops stay off the scan chains.
module pbuf_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_start,

  // MBIST status word from the core
  output logic        status_request,
  input  logic        status_answer,
  input  logic [17:0] status_hold
);

  localparam logic [3:0]  IR_CAPTURE = 4'b0101;
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST_START = 4'b0010;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0011;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A5B_0C4D;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic        answer_stage;
  logic        answer_sync;
  logic [17:0] status_word;
  logic        select_idcode;
  logic        select_start;
  logic        select_status;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
      instruction <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end

      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_start = (instruction == IR_MBIST_START);
  assign select_status = (instruction == IR_MBIST_STATUS);

  // MBIST status word
  // The word is requested with a toggle and taken once the core's answer
  // toggle has come back through two flops. The core holds the word from its
  // answer until the next request, which leaves here at the same edge, so
  // the word never changes while it is taken. After trst_n the answer is
  // taken as outstanding, so the first word taken is a whole one.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      answer_stage <= 1'b0;
      answer_sync <= 1'b0;
      status_request <= 1'b1;
    end else begin
      answer_stage <= status_answer;
      answer_sync <= answer_stage;
      if (answer_sync == status_request) begin
        status_request <= !status_request;
      end
    end
  end

  always_ff @(posedge tck) begin
    if (answer_sync == status_request) begin
      status_word <= status_hold;
    end
  end

  // data registers, one shift register with the selected length
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE_VALUE;
      end else if (select_status) begin
        dr_shift <= {14'd0, status_word};
      end else begin
        dr_shift <= 32'd0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (select_status) begin
        dr_shift[17:0] <= {tdi, dr_shift[17:1]};
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // MBIST start pulse
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= (state == UPDATE_DR) && select_start && dr_shift[0];
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
