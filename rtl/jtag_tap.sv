// IEEE 1149.1 test access port with BIST control, signature and status registers.
module jtag_tap #(
  parameter int NUM_SRAMS = 18
) (
  input  logic                       tck,
  input  logic                       trst_n,
  input  logic                       tms,
  input  logic                       tdi,
  output logic                       tdo,
  output logic                       mbist_start,
  input  logic                       mbist_done,
  input  logic [NUM_SRAMS-1:0]       mbist_fail,
  input  logic [NUM_SRAMS-1:0][15:0] mbist_signature,
  input  logic [7:0]                 status
);

  import btt_pkg::*;

  localparam int CTRL_W = NUM_SRAMS + 2;
  localparam int SIG_W = 16 * NUM_SRAMS;
  localparam int DR_W = (SIG_W > 32) ? SIG_W : 32;
  localparam int TOP_W = $clog2(DR_W);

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

  tap_state_t state;
  tap_state_t state_next;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // trst_n acts directly, without a synchronizer, so this TAP stays in step with the chip's other TAPs.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // CORE LEVELS
  logic       done_level;
  logic [7:0] status_level;

  sync_2ff #(
    .WIDTH(1)
  ) u_done_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(mbist_done),
    .q(done_level)
  );

  sync_2ff #(
    .WIDTH(8)
  ) u_status_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(status),
    .q(status_level)
  );

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // updated on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // DATA REGISTERS
  // One shift register serves every instruction. tdi enters at the selected register's top bit, so each keeps its own length.
  logic [DR_W-1:0] dr_shift;
  logic [DR_W-1:0] dr_capture;
  logic [DR_W-1:0] dr_shifted;
  logic [TOP_W-1:0] dr_top;

  always_comb begin
    dr_capture = '0;
    case (instruction)
      IR_IDCODE: begin
        dr_capture[31:0] = IDCODE;
        dr_top = TOP_W'(31);
      end
      IR_MBIST_CTRL: begin
        dr_capture[CTRL_W-1:0] = {mbist_fail & {NUM_SRAMS{done_level}}, done_level, mbist_start};
        dr_top = TOP_W'(CTRL_W - 1);
      end
      IR_MBIST_SIG: begin
        dr_capture[SIG_W-1:0] = done_level ? mbist_signature : '0;
        dr_top = TOP_W'(SIG_W - 1);
      end
      IR_STATUS: begin
        dr_capture[7:0] = status_level;
        dr_top = TOP_W'(31);
      end
      default: begin
        dr_top = '0;
      end
    endcase
  end

  always_comb begin
    dr_shifted = {1'b0, dr_shift[DR_W-1:1]};
    dr_shifted[dr_top] = tdi;
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // BIST START
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL) begin
      mbist_start <= dr_shift[0];
    end
  end

  // TEST DATA OUT
  // The falling edge loads the bit that the next rising edge shifts out, so tdo adds no bit to any register.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      case (state)
        SHIFT_IR: tdo <= ir_shift[0];
        SHIFT_DR: tdo <= dr_shift[0];
        default:  tdo <= 1'b0;
      endcase
    end
  end

endmodule
