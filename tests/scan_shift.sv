`timescale 1ns/1ps

module scan_shift_tb;

  localparam real CLK_PERIOD = 4.0;
  localparam real TCK_PERIOD = 40.0;
  localparam int MAX_CYCLES = 8192;
  localparam logic [3:0] IR_SCAN_MODE = 4'h2;

  logic clk = 1'b0;
  logic tck = 1'b0;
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
  logic ring_out_valid;
  logic [15:0] elig_data;
  logic [31:0] ring_out_data;

  `include "flops.svh"

  // the tester drives both clocks in phase during shift
  rrb dut (
    .clk(clk),
    .rst_n(1'b1),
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
    .ring_clk(clk),
    .ring_rst_n(1'b1),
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

  always #(TCK_PERIOD / 2.0) tck = ~tck;

  logic [31:0] stream [MAX_CYCLES];
  logic [63:0] expected_out [MAX_CYCLES];
  logic expected_flops [FLOPS];
  logic [31:0] chain_failed = '0;
  int errors = 0;
  int compared = 0;

  task automatic tap_step(input bit mode, input bit data);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
  endtask

  // Run-Test/Idle, then a 4-bit instruction and a 1-bit data register
  task automatic set_scan_mode();
    logic [3:0] code;
    code = IR_SCAN_MODE;
    repeat (3) tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b1);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic check_flops();
    logic [FLOPS-1:0] value;
    int wrong;
    read_flops(value);
    wrong = 0;
    for (int i = 0; i < FLOPS; i++)
      if (value[i] !== expected_flops[i]) begin
        $display("scan: flop %0d QN is %b, expected %b", i, value[i], expected_flops[i]);
        wrong++;
      end
    $display("scan: %0d of %0d flops hold the loaded pattern", FLOPS - wrong, FLOPS);
    errors += wrong;
  endtask

  initial begin
    string data;
    int cycles;
    int load_cycles;

    if (!$value$plusargs("data=%s", data) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("load_cycles=%d", load_cycles) || cycles > MAX_CYCLES)
      $fatal(1, "scan: needs +data=DIR, +cycles=N of at most %0d and +load_cycles=N", MAX_CYCLES);
    $readmemh({data, "/scan_in.mem"}, stream);
    $readmemh({data, "/scan_out.mem"}, expected_out);
    $readmemh({data, "/flops.mem"}, expected_flops);

    repeat (2) @(posedge tck);
    trst_n = 1'b1;
    set_scan_mode();

    scan_en = 1'b1;
    #(CLK_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stream[cycle];
      #(CLK_PERIOD / 2.0);
      for (int chain = 0; chain < 32; chain++)
        if (expected_out[cycle][32 + chain]) begin
          compared++;
          if (scan_out[chain] !== expected_out[cycle][chain]) begin
            if (!chain_failed[chain])
              $display("scan: chain %0d cycle %0d scan_out is %b, expected %b", chain, cycle,
                       scan_out[chain], expected_out[cycle][chain]);
            chain_failed[chain] = 1'b1;
            errors++;
          end
        end
      if (cycle == load_cycles)
        check_flops();
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end

    $display("scan: %0d scan_out bits compared", compared);
    if (errors == 0)
      $display("scan: PASS");
    else
      $display("scan: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
