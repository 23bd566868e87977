  // TAP controller states
  localparam int TAP_RESET = 0;
  localparam int TAP_IDLE = 1;
  localparam int TAP_SELECT_DR = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR = 4;
  localparam int TAP_EXIT1_DR = 5;
  localparam int TAP_PAUSE_DR = 6;
  localparam int TAP_EXIT2_DR = 7;
  localparam int TAP_UPDATE_DR = 8;
  localparam int TAP_SELECT_IR = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR = 11;
  localparam int TAP_EXIT1_IR = 12;
  localparam int TAP_PAUSE_IR = 13;
  localparam int TAP_EXIT2_IR = 14;
  localparam int TAP_UPDATE_IR = 15;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_SCAN_MODE = 4'h2;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h3;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h4;
  localparam logic [3:0] IR_BYPASS = 4'hf;
  localparam logic [31:0] IDCODE = 32'h0052b0a1;

  int tap_state;
  bit tap_checks;

  function automatic int tap_next(int state, bit mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // tdo_en, set at the falling edge, shows the state entered at the rising edge before it
  always @(posedge tck) begin
    if (trst_n !== 1'b1) begin
      tap_state = TAP_RESET;
    end else begin
      if (tap_checks && tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR))
        fail($sformatf("tdo_en is %b in TAP state %0d", tdo_en, tap_state));
      tap_state = tap_next(tap_state, tms);
    end
  end

  task automatic tap_step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_steps(int count, bit mode);
    bit ignored;
    repeat (count) tap_step(mode, 1'b0, ignored);
  endtask

  // five rising edges with TMS high reach Test-Logic-Reset from any state
  task automatic tap_logic_reset();
    tap_steps(6, 1'b1);
    tap_steps(2, 1'b0);
  endtask

  task automatic tap_shift(input int length, input bit [63:0] value, output bit [63:0] captured);
    bit out;
    captured = 0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], out);
      captured[i] = out;
      if (tdo !== 1'b0 && tdo !== 1'b1)
        fail("tdo is unknown while shifting");
    end
  endtask

  // one process shifts every scan, which keeps the sequencer small for Verilator
  bit scan_pending = 0;
  bit scan_instruction;
  int scan_length;
  bit [63:0] scan_value;
  bit [63:0] scan_captured;
  bit scan_done = 0;

  always begin
    bit ignored;
    wait (scan_pending);
    // a scan starts from Run-Test/Idle, and three idle cycles also cover the release of TRST
    if (tap_state == TAP_RESET)
      repeat (3) tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    if (scan_instruction)
      tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_shift(scan_length, scan_value, scan_captured);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    scan_pending = 0;
    scan_done = 1;
  end

  task automatic tap_scan(input bit instruction, input int length, input bit [63:0] value,
                          output bit [63:0] captured);
    scan_instruction = instruction;
    scan_length = length;
    scan_value = value;
    scan_done = 0;
    scan_pending = 1;
    wait (scan_done);
    captured = scan_captured;
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit [63:0] out;
    tap_scan(1, 4, {60'h0, code}, out);
    captured = out[3:0];
  endtask

  task automatic tap_dr(input int length, input bit [63:0] value, output bit [63:0] captured);
    tap_scan(0, length, value, captured);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic tap_read_idcode(input string label);
    bit [63:0] captured;
    tap_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("%s: IDCODE reads %h, expected %h", label, captured[31:0], IDCODE));
  endtask

  task automatic tap_mbist_status(output bit done, output bit [27:0] fails);
    bit [63:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(29, 64'h0, captured);
    done = captured[0];
    fails = captured[28:1];
  endtask

  // one TMS and one TDI bit a step, index 0 first
  task automatic tap_walk(input int count, input bit [63:0] modes, input bit [63:0] data, output bit [63:0] outs);
    bit out;
    outs = 0;
    for (int i = 0; i < count; i++) begin
      tap_step(modes[i], data[i], out);
      outs[i] = out;
    end
  endtask

  function automatic bit [63:0] step_bits(int positions [$]);
    bit [63:0] bits;
    bits = 0;
    foreach (positions[i])
      bits[positions[i]] = 1'b1;
    return bits;
  endfunction

  // pause states and updates without a shift
  task automatic tap_pause_checks();
    bit [63:0] outs;
    bit [63:0] captured;
    logic [31:0] value;

    // IR updated from its capture, which selects IDCODE
    tap_instruction(IR_BYPASS);
    tap_walk(6, step_bits('{0, 1, 3, 4}), 64'h0, outs);
    tap_read_idcode("instruction updated from its capture");

    // SCAN_MODE around Pause-IR
    tap_walk(16, step_bits('{0, 1, 5, 8, 11, 13, 14}), step_bits('{5}), outs);
    if ({outs[11], outs[10], outs[5], outs[4]} !== 4'b0001)
      fail($sformatf("instruction register shifted out %b around Pause-IR, expected 0001",
                     {outs[11], outs[10], outs[5], outs[4]}));
    tap_dr(1, 64'h1, captured);
    tap_dr(1, 64'h1, captured);
    if (captured[0] !== 1'b1)
      fail("SCAN_MODE loaded around Pause-IR does not read back the test mode it set");

    // test mode kept by an update without a shift
    tap_walk(5, step_bits('{0, 2, 3}), 64'h0, outs);
    tap_dr(1, 64'h0, captured);
    if (captured[0] !== 1'b1)
      fail("an update without a shift changed the SCAN_MODE test mode");
    tap_dr(1, 64'h0, captured);
    if (captured[0] !== 1'b0)
      fail("SCAN_MODE did not clear after the paused scans");

    // IDCODE around Pause-DR
    tap_instruction(IR_IDCODE);
    tap_walk(43, step_bits('{0, 14, 17, 38, 40, 41}), 64'h0, outs);
    for (int i = 0; i < 12; i++)
      value[i] = outs[3 + i];
    for (int i = 0; i < 20; i++)
      value[12 + i] = outs[19 + i];
    if (value !== IDCODE)
      fail($sformatf("IDCODE shifted around Pause-DR reads %h, expected %h", value, IDCODE));
  endtask
