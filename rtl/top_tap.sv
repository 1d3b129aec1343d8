// IEEE 1149.1 TAP with IDCODE, BYPASS and the two MBIST instructions. The
// data registers share one 204-bit shift register, whose input end moves
// with the instruction's register length. A launch is a level held for one
// tck period after Update-DR, which the core sees through sync_2ff and takes
// on its rising edge. MBIST_STATUS is captured from the core's view only
// while the synchronized valid flag is high, else as busy, and that flag goes
// back to the core as the acknowledgment of the view handshake.
module top_tap
  import hist_pkg::*;
(
  input  logic                       tap_tck,
  input  logic                       tap_trst_n,
  input  logic                       tap_tms,
  input  logic                       tap_tdi,
  output logic                       tap_tdo,
  input  logic                       test_mode,
  input  logic                       core_rst_async_n,

  output logic                       tap_launch_request,
  input  logic [24+9*NUM_MACROS-1:0] tap_status,
  input  logic                       tap_status_valid,
  output logic                       tap_status_ack
);

  localparam int STATUS_BITS = 24 + 9 * NUM_MACROS;
  localparam logic [31:0] IDCODE_VALUE = 32'h1484_9001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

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

  // tck reset
  logic tck_rst_n;

  // only the asynchronous-assert output is used on tck
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_tck_reset (
    .clk(tap_tck),
    .rst_pin_n(tap_trst_n),
    .test_mode(test_mode),
    .rst_async_n(tck_rst_n),
    .rst_sync_n()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // controller
  tap_state_t state_q;
  tap_state_t state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;

  always_ff @(posedge tap_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      ir_shift_q <= IR_IDCODE;
      ir_q <= IR_IDCODE;
    end else begin
      if (state_q == CAPTURE_IR) begin
        ir_shift_q <= 4'b0001;
      end
      if (state_q == SHIFT_IR) begin
        ir_shift_q <= {tap_tdi, ir_shift_q[3:1]};
      end
      if (state_q == UPDATE_IR) begin
        ir_q <= ir_shift_q;
      end
      if (state_q == TEST_LOGIC_RESET) begin
        ir_q <= IR_IDCODE;
      end
    end
  end

  logic select_idcode;
  logic select_ctrl;
  logic select_status;

  assign select_idcode = ir_q == IR_IDCODE;
  assign select_ctrl = ir_q == IR_MBIST_CTRL;
  assign select_status = ir_q == IR_MBIST_STATUS;

  // status valid from the core
  // Cleared while the TAP's reset and the core's asynchronous reset are both
  // low, so that the two resets of the specification's length leave the
  // handshake known without a tck edge. A TAP reset alone leaves it following
  // the core's flag, because forced low it could let the core reload the view
  // while a valid that the first flop had already taken was still on its way.
  // The clear may end on core_clk with the flag high at the input, as when a
  // core reset comes while tck is stopped after a TAP reset. Only the first
  // flop can then go metastable, as in any synchronizer.
  logic valid_rst_n;
  logic status_valid_tck;

  // Kit gate, so that no synthesis or repair restructures the clear
  sg13g2_or2_1 u_valid_reset (
    .A(tck_rst_n),
    .B(core_rst_async_n),
    .X(valid_rst_n)
  );

  sync_2ff u_valid_sync (
    .clk(tap_tck),
    .rst_n(valid_rst_n),
    .d(tap_status_valid),
    .q(status_valid_tck)
  );

  assign tap_status_ack = status_valid_tck;

  // data registers
  // These flops have no reset, because every shift starts with a capture.
  logic [STATUS_BITS-1:0] dr_q;
  logic [STATUS_BITS-1:0] capture_value;
  logic [STATUS_BITS-1:0] shift_value;

  always_comb begin
    capture_value = '0;
    if (select_idcode) begin
      capture_value[31:0] = IDCODE_VALUE;
    end
    if (select_status) begin
      if (status_valid_tck) begin
        capture_value = tap_status;
      end else begin
        capture_value[1] = 1'b1;
      end
    end
  end

  always_comb begin
    shift_value = {tap_tdi, dr_q[STATUS_BITS-1:1]};
    if (select_idcode) begin
      shift_value[31] = tap_tdi;
    end
    if (!select_idcode && !select_status) begin
      shift_value[0] = tap_tdi;
    end
  end

  always_ff @(posedge tap_tck) begin
    if (state_q == CAPTURE_DR) begin
      dr_q <= capture_value;
    end
    if (state_q == SHIFT_DR) begin
      dr_q <= shift_value;
    end
  end

  // launch level, one tck period long
  logic launch_q;

  always_ff @(posedge tap_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      launch_q <= 1'b0;
    end else begin
      launch_q <= state_q == UPDATE_DR && select_ctrl && dr_q[0];
    end
  end

  assign tap_launch_request = launch_q;

  // TDO from a falling-edge flop
  logic tdo_q;

  always_ff @(negedge tap_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_q[0];
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tap_tdo = tdo_q;

endmodule
