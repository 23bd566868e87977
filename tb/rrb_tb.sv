module rrb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TENANTS = 1024;
  localparam int GROUPS = 128;
  localparam int CLASSES = 16;
  localparam int NODES = 1168;
  localparam logic [7:0] STATION = 8'h52;
  localparam real RING_PERIOD = 4.0;
  localparam real TCK_PERIOD = 20.0;

  // ports
  logic clk;
  logic rst_n;
  logic deq_valid;
  logic deq_ready;
  logic [9:0] deq_tenant;
  logic [6:0] deq_group;
  logic [2:0] deq_class;
  logic deq_port;
  logic [14:0] deq_length;
  logic bklg_valid;
  logic [9:0] bklg_tenant;
  logic [1:0] bklg_state;
  logic elig_valid;
  logic elig_ready;
  logic [15:0] elig_data;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic tdo_en;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  rrb dut (
    .clk(clk),
    .rst_n(rst_n),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_tenant(deq_tenant),
    .deq_group(deq_group),
    .deq_class(deq_class),
    .deq_port(deq_port),
    .deq_length(deq_length),
    .bklg_valid(bklg_valid),
    .bklg_tenant(bklg_tenant),
    .bklg_state(bklg_state),
    .elig_valid(elig_valid),
    .elig_ready(elig_ready),
    .elig_data(elig_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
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

  // bench state
  real clk_period;
  longint cycle;
  longint ring_cycle;
  int errors;
  int unsigned random_state;
  string test_name;
  longint cycle_limit;

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.833;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // the ring and test clocks start off the core edges so that no edges coincide
  initial begin
    ring_clk = 1'b0;
    #0.31;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    tck = 1'b0;
    #0.57;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_next() % limit);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  task automatic bench_end();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // a failing run stops after its first 25 errors
  always @(posedge clk) begin
    if (errors >= 25) begin
      $display("too many errors, stopping");
      bench_end();
    end
  end

  `include "rrb_tb_model.svh"
  `include "rrb_tb_drive.svh"
  `include "rrb_tb_ring.svh"
  `include "rrb_tb_tap.svh"
  `include "rrb_tb_runs.svh"
  `include "rrb_tb_late.svh"
  `include "rrb_tb_held.svh"
  `include "rrb_tb_queue.svh"
  `include "rrb_tb_station.svh"
  `include "rrb_tb_limits.svh"

  // watchdog
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      bench_end();
    end
  end

  // +test=a,b runs a and then b in one simulation, each from its own reset
  localparam string RUN_NAMES [19] = '{"workload", "hazards", "rewrite", "converge", "burst", "capped", "groups",
                                       "config", "resets", "tap", "waterfill", "limit_race", "lane_late",
                                       "elig_stall", "init_fall", "reset_access", "limit_displaced",
                                       "limit_offered", "limit_alias"};
  int runs [$];
  int current_run = -1;
  int run_index = 0;

  task automatic split_runs(string names);
    int from;
    from = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        string name;
        int number;
        name = names.substr(from, i - 1);
        number = -1;
        foreach (RUN_NAMES[j])
          if (RUN_NAMES[j] == name)
            number = j;
        if (number < 0) begin
          fail($sformatf("unknown test %s", name));
          bench_end();
        end
        runs.push_back(number);
        from = i + 1;
      end
  endtask

  task automatic run_done();
    run_index++;
    if (run_index == runs.size())
      bench_end();
    else
      current_run = runs[run_index];
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    cycle_limit = 400000;
    if (!$value$plusargs("seed=%d", random_state))
      random_state = 32'h1d2c3b4a;
    if (random_state == 0)
      random_state = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    trace_words = $test$plusargs("trace_words");
    #0.01;
    $display("run %s, clk period %0.3f ns", test_name, clk_period);
    split_runs(test_name);
    current_run = runs[0];
  end

  // each run in a process of its own, which keeps every process small enough to compile quickly

  initial begin
    wait (current_run == 0);
    run_workload();
    run_done();
  end

  initial begin
    wait (current_run == 1);
    run_hazards();
    run_done();
  end

  initial begin
    wait (current_run == 2);
    run_rewrite();
    run_done();
  end

  initial begin
    wait (current_run == 3);
    run_converge();
    run_done();
  end

  initial begin
    wait (current_run == 4);
    run_burst();
    run_done();
  end

  initial begin
    wait (current_run == 5);
    run_capped();
    run_done();
  end

  initial begin
    wait (current_run == 6);
    run_groups();
    run_done();
  end

  initial begin
    wait (current_run == 7);
    run_config();
    run_done();
  end

  initial begin
    wait (current_run == 8);
    run_resets();
    run_done();
  end

  initial begin
    wait (current_run == 9);
    run_tap();
    run_done();
  end

  initial begin
    wait (current_run == 10);
    run_waterfill();
    run_done();
  end

  initial begin
    wait (current_run == 11);
    run_limit_race();
    run_done();
  end

  initial begin
    wait (current_run == 12);
    run_lane_late();
    run_done();
  end

  initial begin
    wait (current_run == 13);
    run_elig_stall();
    run_done();
  end

  initial begin
    wait (current_run == 14);
    run_init_fall();
    run_done();
  end

  initial begin
    wait (current_run == 15);
    run_reset_access();
    run_done();
  end

  initial begin
    wait (current_run == 16);
    run_limit_displaced();
    run_done();
  end

  initial begin
    wait (current_run == 17);
    run_limit_offered();
    run_done();
  end

  initial begin
    wait (current_run == 18);
    run_limit_alias();
    run_done();
  end

endmodule
