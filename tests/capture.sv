`timescale 1ns/1ps

module capture_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam real CAPTURE_PERIOD = 0.833;
  localparam real TCK_PERIOD = 20.0;
  localparam real CORE_PERIOD = 1.0 / 1.2;
  localparam int MAX_CYCLES = 2048;
  localparam logic [3:0] IR_SCAN_MODE = 4'h2;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic tdo;
  logic tdo_en;
  logic deq_ready;
  logic elig_valid;
  logic [15:0] elig_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;

  // functional inputs, held at these values through the capture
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
    .elig_ready(1'b0),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [31:0] load [MAX_CYCLES];
  logic [63:0] unload [MAX_CYCLES];
  int errors = 0;
  int compared = 0;
  int unknown = 0;
  int dump;
  logic fill_macros = 1'b0;

  // tap
  bit tck_running = 1'b1;

  always #(TCK_PERIOD / 2.0) if (tck_running) tck = ~tck;

  task automatic tap_step(input bit mode, input bit data);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // one pass through the 1-bit SCAN_MODE register from Run-Test/Idle: Capture-DR loads test
  // mode, tdo shows it from the falling edge in Shift-DR, and Update-DR sets the shifted bit
  task automatic scan_mode_access(input bit value, output logic captured);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    @(negedge tck);
    tms = 1'b1;
    tdi = value;
    #(TCK_PERIOD / 4.0);
    captured = tdo;
    @(posedge tck);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // shift cycles at 100 MHz with clk and ring_clk in phase; scan_out is compared before each edge
  task automatic shift(input int cycles, input bit check);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = check ? '0 : load[cycle];
      #(SHIFT_PERIOD / 2.0);
      if (check) begin
        $fdisplay(dump, "%b", scan_out);
        for (int chain = 0; chain < 32; chain++) begin
          if ($isunknown(scan_out[chain]))
            unknown++;
          if (unload[cycle][32 + chain]) begin
            compared++;
            if (scan_out[chain] !== unload[cycle][chain]) begin
              $display("capture: unload cycle %0d chain %0d scan_out is %b, expected %b", cycle, chain,
                       scan_out[chain], unload[cycle][chain]);
              errors++;
            end
          end
        end
      end
      clk = 1'b1;
      ring_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk = 1'b0;
      ring_clk = 1'b0;
    end
  endtask

  initial begin
    string data;
    string dump_path;
    int load_cycles;
    int unload_cycles;
    logic captured;
    bit skip_capture;
    realtime launch;
    int ready_cycles;

    if (!$value$plusargs("data=%s", data) || !$value$plusargs("load_cycles=%d", load_cycles)
        || !$value$plusargs("unload_cycles=%d", unload_cycles) || !$value$plusargs("dump=%s", dump_path)
        || load_cycles > MAX_CYCLES
        || unload_cycles > MAX_CYCLES)
      $fatal(1, "capture: needs +data=DIR, +dump=FILE, +load_cycles=N and +unload_cycles=N of at most %0d", MAX_CYCLES);
    skip_capture = $test$plusargs("skip_capture");
    $readmemh({data, "/load.mem"}, load);
    $readmemh({data, "/unload.mem"}, unload);
    dump = $fopen(dump_path, "w");

    // scan entry
    repeat (2) @(posedge tck);
    trst_n = 1'b1;
    repeat (3) tap_step(1'b0, 1'b0);
    load_instruction(IR_SCAN_MODE);
    scan_mode_access(1'b1, captured);
    scan_mode_access(1'b1, captured);
    if (captured !== 1'b1) begin
      $display("capture: SCAN_MODE reads %b after it was set", captured);
      errors++;
    end
    @(negedge tck);
    tck_running = 1'b0;
    $display("capture: test mode set through the TAP at %.3f ns, tck stopped low, rst_n, ring_rst_n and trst_n high", $realtime);

    // load
    scan_en = 1'b1;
    #(SHIFT_PERIOD);
    shift(load_cycles, 1'b0);
    fill_macros = $test$plusargs("fill_macros");
    $display("capture: %0d load cycles ended at %.3f ns%s", load_cycles, $realtime,
             fill_macros ? ", every macro word and read register set to 0" : "");

    // launch and capture on clk alone, one core period apart
    #(SHIFT_PERIOD / 2.0);
    scan_en = 1'b0;
    #(SHIFT_PERIOD);
    launch = $realtime;
    clk = 1'b1;
    #(CAPTURE_PERIOD / 2.0);
    clk = 1'b0;
    #(CAPTURE_PERIOD / 2.0);
    if (!skip_capture)
      clk = 1'b1;
    #(CAPTURE_PERIOD / 2.0);
    clk = 1'b0;
    $display("capture: launch at %.3f ns, capture %s at %.3f ns", launch, skip_capture ? "skipped" : "pulse",
             launch + CAPTURE_PERIOD);
    #(SHIFT_PERIOD);
    scan_en = 1'b1;
    #(SHIFT_PERIOD);

    // unload
    shift(unload_cycles, 1'b1);
    $fclose(dump);
    $display("capture: %0d scan_out bits compared, %0d of %0d unloaded bits unknown", compared, unknown, 32 * unload_cycles);

    // exit: Test-Logic-Reset clears test mode, then a core reset through the synchronizer
    scan_en = 1'b0;
    tck_running = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    load_instruction(IR_SCAN_MODE);
    scan_mode_access(1'b0, captured);
    if (captured !== 1'b0) begin
      $display("capture: SCAN_MODE reads %b after Test-Logic-Reset", captured);
      errors++;
    end
    fork
      forever begin
        #(CORE_PERIOD / 2.0) clk = ~clk;
      end
    join_none
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(CORE_PERIOD / 4.0) rst_n = 1'b1;
    ready_cycles = 0;
    while (deq_ready !== 1'b1 && ready_cycles < 400) begin
      @(posedge clk);
      #(CORE_PERIOD / 4.0);
      ready_cycles++;
    end
    if (deq_ready !== 1'b1) begin
      $display("capture: deq_ready is %b 400 cycles after the core reset", deq_ready);
      errors++;
    end else
      $display("capture: exit, deq_ready rose at the %0dth rising edge of clk after rst_n", ready_cycles);

    if (errors == 0)
      $display("capture: PASS");
    else
      $error("capture: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
