`timescale 1ns/1ps

module mbist_netlist_tb;

  localparam real CLK_PERIOD = 2.0;
  localparam real RING_PERIOD = 8.0;
  localparam real TCK_PERIOD = 40.0;
  localparam int MACROS = 28;
  localparam longint TIMEOUT_CYCLES = 100000;
  localparam int INIT_CYCLES = 2000;
  localparam int ACTIVITY_DELAY = 16;
  localparam int ACTIVITY_CYCLES = 1000;

  localparam logic [3:0] IR_MBIST_CTRL = 4'h3;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic deq_ready;
  logic elig_valid;
  logic ring_out_valid;
  logic [15:0] elig_data;
  logic [31:0] ring_out_data;
  logic [31:0] scan_out;

  real clk_half = CLK_PERIOD / 2.0;
  int clk_ps;

  initial
    if ($value$plusargs("clk_ps=%d", clk_ps))
      clk_half = clk_ps / 2000.0;

  always #(clk_half) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  rrb dut (
    .clk(clk),
    .rst_n(rst_n),
    .deq_valid(1'b0),
    .deq_ready(deq_ready),
    .deq_tenant(10'd0),
    .deq_group(7'd0),
    .deq_class(3'd0),
    .deq_port(1'b0),
    .deq_length(15'd0),
    .bklg_valid(1'b0),
    .bklg_tenant(10'd0),
    .bklg_state(2'd0),
    .elig_valid(elig_valid),
    .elig_ready(1'b1),
    .elig_data(elig_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic error(input string message);
    $display("mbist: error: %s", message);
    errors++;
  endtask

  // tms and tdi change at the falling edge, tdo is read at the rising edge
  task automatic tap_step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_idle(input int count);
    bit ignored;
    repeat (count) tap_step(1'b0, 1'b0, ignored);
  endtask

  // from Run-Test/Idle through one shift and back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] value,
                          output logic [63:0] captured);
    bit out;
    bit ignored;
    captured = '0;
    tap_step(1'b1, 1'b0, ignored);
    if (instruction)
      tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic read_status(output bit done, output logic [MACROS-1:0] fails);
    logic [63:0] captured;
    tap_scan(1'b1, 4, {60'd0, IR_MBIST_STATUS}, captured);
    if (captured[3:0] !== 4'b0001)
      error($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
    tap_scan(1'b0, MACROS + 1, '0, captured);
    done = captured[0];
    fails = captured[MACROS:1];
  endtask

  initial begin
    bit done;
    logic [MACROS-1:0] fails;
    logic [MACROS-1:0] expected;
    logic [63:0] captured;
    int faulty;
    longint start;
    string vcd_file;
    realtime window_start;

    expected = '0;
    if ($value$plusargs("expect_fail=%d", faulty))
      expected[faulty] = 1'b1;

    // resets with the tap held in Test-Logic-Reset
    repeat (4) @(posedge tck);
    trst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    tap_idle(3);

    // the controller is reached through the tap alone, so the core gets a fixed time to initialize
    repeat (INIT_CYCLES) @(posedge clk);

    read_status(done, fails);
    if (done)
      error("done is set before a run");

    tap_scan(1'b1, 4, {60'd0, IR_MBIST_CTRL}, captured);
    tap_scan(1'b0, 1, 64'd1, captured);
    start = cycle;

    // activity of the march for the drop analysis: a window of its first cycles, after the start
    // has passed its synchronizer, and well inside the 1,280 cycles of march c- on 128 words
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      repeat (ACTIVITY_DELAY) @(posedge clk);
      window_start = $realtime;
      $dumpfile(vcd_file);
      $dumpvars(1, dut);
      repeat (ACTIVITY_CYCLES) @(posedge clk);
      $display("activity: window %0d %0d ps", longint'(window_start * 1000.0), longint'($realtime * 1000.0));
      $finish;
    end

    do begin
      read_status(done, fails);
    end while (!done && cycle - start < TIMEOUT_CYCLES);

    if (!done) begin
      error($sformatf("done not set within %0d cycles", TIMEOUT_CYCLES));
    end else begin
      $display("mbist: done within %0d cycles, fail flags %h, expected %h", cycle - start, fails, expected);
      if (fails !== expected)
        for (int m = 0; m < MACROS; m++)
          if (fails[m] !== expected[m])
            error($sformatf("macro %0d fail flag is %b, expected %b", m, fails[m], expected[m]));
    end

    // done and the flags hold while start stays set
    read_status(done, fails);
    if (!done || fails !== expected)
      error("done and fail flags did not hold");

    if (errors == 0)
      $display("mbist: PASS");
    else
      $fatal(1, "mbist: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
