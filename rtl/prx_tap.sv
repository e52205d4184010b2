// Test access port

module prx_tap
  import prx_pkg::*;
(
  input  logic tck,
  input  logic rst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // BIST start handshake with clk_smp
  output logic bist_request,
  input  logic bist_acknowledge,

  // BIST status from clk_smp, results held while done is high
  input  logic                  bist_busy,
  input  logic                  bist_done,
  input  logic                  bist_passed,
  input  logic [ALL_MACROS-1:0] bist_fail
);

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

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_CTRL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        dr_long;
  logic [31:0] dr_capture;
  logic        busy_seen;
  logic        done_seen;
  logic        acknowledge_seen;
  logic        start_pending;

  // step the TAP controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // bring the BIST status into tck
  prx_sync u_busy_sync (
    .clk(tck),
    .rst_n(rst_n),
    .d(bist_busy),
    .q(busy_seen)
  );

  prx_sync u_done_sync (
    .clk(tck),
    .rst_n(rst_n),
    .d(bist_done),
    .q(done_seen)
  );

  prx_sync u_acknowledge_sync (
    .clk(tck),
    .rst_n(rst_n),
    .d(bist_acknowledge),
    .q(acknowledge_seen)
  );

  // capture, shift and update the instruction
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= IR_IDCODE;
      ir_shift <= 4'd0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: instruction <= ir_shift;
        default: ;
      endcase
    end
  end

  // Results are captured only while the synchronized done is high, because they are held
  // from the end of a run until after done has fallen.
  always_comb begin
    case (instruction)
      IR_IDCODE: dr_capture = IDCODE;
      IR_BIST_CTRL: dr_capture = {31'd0, start_pending | bist_request};
      IR_BIST_STATUS: dr_capture = {done_seen ? bist_fail : {ALL_MACROS{1'b0}}, 5'd0, done_seen & bist_passed, done_seen, busy_seen};
      default: dr_capture = 32'd0;
    endcase
  end

  assign dr_long = (instruction == IR_IDCODE) | (instruction == IR_BIST_STATUS);

  // capture and shift the data register
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR && dr_long) begin
      dr_shift <= {tdi, dr_shift[31:1]};
    end else if (state == SHIFT_DR) begin
      dr_shift[0] <= tdi;
    end
  end

  // start BIST through a four-phase handshake
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      if (state == UPDATE_DR && instruction == IR_BIST_CTRL && dr_shift[0]) begin
        start_pending <= 1'b1;
      end else if (start_pending && !bist_request && !acknowledge_seen) begin
        start_pending <= 1'b0;
      end

      if (start_pending && !bist_request && !acknowledge_seen) begin
        bist_request <= 1'b1;
      end else if (bist_request && acknowledge_seen) begin
        bist_request <= 1'b0;
      end
    end
  end

  // drive TDO on the falling edge
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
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
