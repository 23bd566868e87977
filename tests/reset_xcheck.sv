`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 1.0 / 1.2;
  localparam real RING_PERIOD = 4.0;
  localparam real TCK_PERIOD = 20.0;

  // 240 core cycles are 200 ns, which gives the tap four tck edges in reset
  localparam int RESET_CYCLES = 240;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 1200;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic deq_ready;
  logic elig_valid;
  logic [15:0] elig_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic tdo;
  logic tdo_en;
  logic [31:0] scan_out;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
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
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  bit released = 0;
  int core_cycles = 0;
  int ring_cycles = 0;
  int tap_cycles = 0;

  always @(posedge clk)
    core_cycles <= core_cycles + 1;

  always @(posedge ring_clk)
    ring_cycles <= ring_cycles + 1;

  always @(posedge tck)
    tap_cycles <= tap_cycles + 1;

  // samples, failures and first failure of each check
  int samples[string];
  int failures[string];
  realtime first_failure[string];
  int high_samples[string];

  function automatic void record(input string name, input bit failed);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      failures[name] = 0;
    end
    samples[name]++;
    if (failed) begin
      if (failures[name] == 0)
        first_failure[name] = $realtime;
      failures[name]++;
    end
  endfunction

  function automatic void count_high(input string name, input logic value);
    if (!high_samples.exists(name))
      high_samples[name] = 0;
    if (value === 1'b1)
      high_samples[name]++;
  endfunction

  // the core outputs change at the rising edge, and are sampled at the falling one
  always @(negedge clk) begin
    if (!released && core_cycles >= SETTLE_CYCLES) begin
      record("deq_ready low in reset", deq_ready !== 1'b0);
      record("elig_valid low in reset", elig_valid !== 1'b0);
    end
    if (released && core_cycles >= SETTLE_CYCLES) begin
      record("deq_ready", $isunknown(deq_ready));
      count_high("deq_ready", deq_ready);
      record("elig_valid", $isunknown(elig_valid));
      count_high("elig_valid", elig_valid);
      if (elig_valid === 1'b1)
        record("elig_data while elig_valid", $isunknown(elig_data));
    end
  end

  always @(negedge ring_clk) begin
    if (!released && ring_cycles >= SETTLE_CYCLES)
      record("ring_out_valid low in reset", ring_out_valid !== 1'b0);
    if (released && ring_cycles >= SETTLE_CYCLES) begin
      record("ring_out_valid", $isunknown(ring_out_valid));
      count_high("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1)
        record("ring_out_data while ring_out_valid", $isunknown(ring_out_data));
    end
  end

  // tdo and tdo_en change at the falling edge of tck, so they are sampled at the rising one.
  // The tap sees only four tck edges in reset, so its check starts at the second.
  always @(posedge tck) begin
    if (!released && tap_cycles >= 2)
      record("tdo_en low in reset", tdo_en !== 1'b0);
    if (released && tap_cycles >= SETTLE_CYCLES)
      record("tdo_en", $isunknown(tdo_en));
  end

  initial begin
    string required[$];
    string failed[$];
    string names;

    required = '{"deq_ready low in reset", "elig_valid low in reset", "ring_out_valid low in reset",
                 "tdo_en low in reset", "deq_ready", "elig_valid", "ring_out_valid", "tdo_en"};

    $timeformat(-9, 3, " ns", 0);

    // resets asserted together from time zero
    $display("reset-xcheck: rst_n, ring_rst_n and trst_n low for %0d core cycles (%0d ring, %0d tck)",
             RESET_CYCLES, int'(RESET_CYCLES * CLK_PERIOD / RING_PERIOD), int'(RESET_CYCLES * CLK_PERIOD / TCK_PERIOD));
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;

    // each domain is checked from its eighth edge after the release
    core_cycles = 0;
    ring_cycles = 0;
    tap_cycles = 0;
    released = 1;
    $display("reset-xcheck: released at %0t, running %0d core cycles", $time, RUN_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    foreach (required[i])
      if (!samples.exists(required[i]) || samples[required[i]] == 0) begin
        $error("reset-xcheck: %s was never sampled", required[i]);
        failed.push_back(required[i]);
      end
    foreach (samples[name]) begin
      $display("reset-xcheck: %s, %0d samples, %0d failed", name, samples[name], failures[name]);
      if (failures[name] != 0) begin
        $error("reset-xcheck: %s failed %0d times, first at %0t", name, failures[name], first_failure[name]);
        failed.push_back(name);
      end
    end
    foreach (high_samples[name])
      $display("reset-xcheck: %s high in %0d samples after the release", name, high_samples[name]);

    $display("reset-xcheck: data only, not checked: elig_data %b, ring_out_data %h, tdo %b, scan_out %b",
             elig_data, ring_out_data, tdo, scan_out);

    if (failed.size() == 0) begin
      $display("reset-xcheck: PASS");
      $finish;
    end
    foreach (failed[i])
      names = {names, i == 0 ? "" : ", ", failed[i]};
    $fatal(1, "reset-xcheck: FAIL: %s", names);
  end

endmodule
