// IEEE 1149.1 driver for the test access port
module ptw_tb_tap_driver (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  import ptw_tb_report::*;

  typedef enum int {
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

  bit checking = 1'b0;
  tap_state_t state = TEST_LOGIC_RESET;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic tap_state_t next_state(tap_state_t current, logic select);
    case (current)
      TEST_LOGIC_RESET: return select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return select ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return select ? UPDATE_IR : SHIFT_IR;
      default: return select ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Follow the controller and check that tdo is 0 outside the shift states
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      if (checking && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0)
        report::fail($sformatf("tdo %b outside Shift-IR and Shift-DR", tdo));
      state <= next_state(state, tms);
    end
  end

  // Drive on the falling edge, sample on the rising edge
  task automatic step(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic reset_by_tms();
    logic ignored;
    repeat (5) step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  task automatic idle_from_reset();
    logic ignored;
    step(1'b0, 1'b0, ignored);
  endtask

  // From Run-Test/Idle to Run-Test/Idle through Shift-IR
  task automatic shift_ir(logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    step(1'b1, 1'b0, bit_out);
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
  endtask

  // From Run-Test/Idle to Run-Test/Idle through Shift-DR
  task automatic shift_dr(int width, logic [63:0] data, output logic [63:0] captured);
    logic bit_out;
    captured = '0;
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < width; i++) begin
      step(i == width - 1, data[i], bit_out);
      captured[i] = bit_out;
    end
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
  endtask

endmodule
