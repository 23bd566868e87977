module tap #(
  parameter logic [31:0] IDCODE = 32'h0052B0A1,
  parameter int MACROS = 28
) (
  input  logic tck,
  input  logic rst_n,                 // synchronized trst_n, asserted asynchronously
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en,

  // test registers
  output logic test_mode,
  output logic mbist_start,
  input  logic mbist_done,            // clk domain level
  input  logic [MACROS-1:0] mbist_fail  // clk domain, held while done is high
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
  } state_t;

  localparam logic [3:0] INSTR_IDCODE = 4'h1;
  localparam logic [3:0] INSTR_SCAN_MODE = 4'h2;
  localparam logic [3:0] INSTR_MBIST_CTRL = 4'h3;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'h4;
  localparam int STATUS_W = MACROS + 1;

  state_t state;
  state_t state_next;
  logic [3:0] instruction;
  logic [3:0] ir_shift;
  logic [31:0] dr_shift;
  logic done_sync;

  // controller
  // the tap flops reset asynchronously, so that test mode is clear before tck runs, and stay off the scan chains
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
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= '0;
      instruction <= INSTR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= INSTR_IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: instruction <= ir_shift;
        default: begin
        end
      endcase
    end
  end

  // done from clk, the fail flags are read only behind it
  sync_2ff #(
    .WIDTH(1)
  ) u_done_sync (
    .clk(tck),
    .d(mbist_done),
    .q(done_sync)
  );

  // data registers
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        INSTR_IDCODE: dr_shift <= IDCODE;
        INSTR_SCAN_MODE: dr_shift <= {31'd0, test_mode};
        INSTR_MBIST_CTRL: dr_shift <= {31'd0, mbist_start};
        INSTR_MBIST_STATUS: dr_shift <= {{(32 - STATUS_W){1'b0}}, (done_sync ? mbist_fail : {MACROS{1'b0}}), done_sync};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        INSTR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
        INSTR_MBIST_STATUS: dr_shift[STATUS_W-1:0] <= {tdi, dr_shift[STATUS_W-1:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // test mode and mbist start, cleared in test-logic-reset
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      test_mode <= 1'b0;
      mbist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
      mbist_start <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (instruction == INSTR_SCAN_MODE) begin
        test_mode <= dr_shift[0];
      end
      if (instruction == INSTR_MBIST_CTRL) begin
        mbist_start <= dr_shift[0];
      end
    end
  end

  // tdo from negative-edge flops, which stay off the scan chains
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
