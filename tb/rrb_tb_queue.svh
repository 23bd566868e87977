  // eligibility queue under stalls of the output

  // Tenant 3, group 3 and class node 3 stand at 16 tokens, and dequeues of three tenants in a stall take each
  // of them below zero in consecutive cycles. Tenant buckets are clipped to half depth, so group 0 stays up.
  // The three words must follow the stall at once.
  task automatic stalled_triple(int offset);
    int nodes [3];
    longint released;
    set_depths(16384, 16384, 32768, 32768, 32768, 32768);
    deq_mode = DEQ_SCRIPT;
    push_dequeue(25, 16383);
    push_dequeue(27, 16383);
    push_dequeue(28, 1);
    push_dequeue(3, 16383);
    push_dequeue(216, 16383);
    push_dequeue(232, 16384);
    wait_script_done();
    wait_drain();

    @(posedge clk);
    #0.05;
    ready_mode = READY_STALL;
    stall_until = cycle + 35;
    push_dequeue(26, 2, offset);
    push_dequeue(240, 2);
    push_dequeue(3, 2);
    wait_script_done();
    while (cycle < stall_until)
      @(posedge clk);
    released = cycle;
    wait_cycles(16);
    ready_mode = READY_ON;

    nodes[0] = 3;
    nodes[1] = group_node(3);
    nodes[2] = class_node(3);
    foreach (nodes[i]) begin
      if (sent_state[nodes[i]] != 2'b00)
        fail($sformatf("elig_stall: %s last sent state %b %0d cycles after a stall with the dequeues from cycle %0d, expected 00",
                       node_name(nodes[i]), sent_state[nodes[i]], cycle - released, offset));
      else if (sent_cycle[nodes[i]] > released + 6)
        fail($sformatf("elig_stall: word for %s left %0d cycles after a stall with the dequeues from cycle %0d",
                       node_name(nodes[i]), sent_cycle[nodes[i]] - released, offset));
    end
    wait_drain();
  endtask

  // A tenant of block 0 that last sent 00 rises to 01 while two words fill the stalled output, one word
  // leaves, and the tenant falls back to 00 later, in a stall again or with the output ready (hold clear).
  // The tenant may send nothing, or 01 and then 00.
  task automatic rise_and_return(int tenant, int filler, int pulse, int back, bit hold);
    deq_mode = DEQ_SCRIPT;
    push_dequeue(tenant, 1100);
    wait_script_done();
    wait_drain();
    if (sent_state[tenant] != 2'b00)
      fail($sformatf("elig_stall: tenant %0d sent %b after its dequeue below zero", tenant, sent_state[tenant]));
    wait_cycles(160);

    @(posedge clk);
    #0.05;
    ready_mode = READY_STALL;
    stall_until = cycle + 1000;
    push_dequeue(filler, 1100);
    push_dequeue(filler + 8, 1100);
    push_dequeue(tenant, 0, 2);
    wait_script_done();
    wait_cycles(pulse);
    #0.05;
    stall_until = cycle;
    @(posedge clk);
    #0.05;
    stall_until = hold ? cycle + 1000 : cycle;
    push_dequeue(tenant, 1100, back);
    wait_script_done();
    wait_cycles(20);
    ready_mode = READY_ON;
    wait_drain();
    if (sent_state[tenant] != 2'b00)
      fail($sformatf("elig_stall: last word for tenant %0d gives %b after it fell back, expected 00", tenant,
                     sent_state[tenant]));
  endtask

  task automatic run_elig_stall();
    int nodes [$];
    int unresolved;
    int wrong;
    for (int offset = 0; offset < 3; offset++) begin
      bench_start();
      cycle_limit = cycle + 60000;
      set_control(2);
      stalled_triple(offset);
      check_last_words("elig_stall, first form", unresolved);
    end

    bench_start();
    set_control(0);
    set_max_frame(64);
    set_depths(1024, 1024, 32768, 32768, 131072, 131072);
    for (int tenant = 0; tenant < 16; tenant++) begin
      set_limits(tenant, 0, 1024);
      nodes.push_back(tenant);
    end
    assume_loaded(nodes, "elig_stall");
    for (int trial = 0; trial < 16; trial++)
      rise_and_return(trial, 700 + 16 * trial + (trial & 7), trial % 4, 8 + trial % 5, trial < 8);
    report_traffic("elig_stall, second form");

    // random rounds of stalls, in each of which a tenant of block 0 and two to four tenants elsewhere fall
    // in random order; every last word is compared with the model once the queue has drained
    bench_start();
    set_control(2);
    set_depths(1024, 1024, 32768, 32768, 131072, 131072);
    wrong = 0;
    for (int round = 0; round < 16; round++) begin
      int order [$];
      int mismatched;
      order.push_back(round);
      for (int count = 2 + random_below(3); count > 0; count--)
        order.push_back(64 + 60 * round + 8 * count + random_below(8));
      for (int i = order.size() - 1; i > 0; i--) begin
        int other;
        int kept;
        other = random_below(i + 1);
        kept = order[i];
        order[i] = order[other];
        order[other] = kept;
      end
      deq_mode = DEQ_SCRIPT;
      @(posedge clk);
      #0.05;
      ready_mode = READY_STALL;
      stall_until = cycle + 8 + random_below(32);
      foreach (order[i])
        push_dequeue(order[i], 1100, random_below(4));
      wait_script_done();
      while (cycle < stall_until)
        @(posedge clk);
      ready_mode = READY_ON;
      wait_drain();
      mismatched = errors;
      check_last_words($sformatf("elig_stall, round %0d", round), unresolved);
      if (errors != mismatched)
        wrong++;
    end
    report_traffic("elig_stall, rounds");
    if (wrong != 0)
      fail($sformatf("elig_stall: %0d of 16 rounds of stalls left a last word that disagrees with the model", wrong));
  endtask

  // nodes that fall to 00 while the initialization words leave

  // 24 tenants of 24 groups in 10 classes
  function automatic void init_fall_nodes(output int tenants [$], output int nodes [$]);
    tenants.delete();
    nodes.delete();
    for (int index = 0; index < 10; index++) begin
      nodes.push_back(class_node(index));
      for (int slot = 0; slot < (index < 4 ? 3 : 2); slot++) begin
        int tenant;
        tenant = index * 64 + slot * 24 + index % 8;
        tenants.push_back(tenant);
        nodes.push_back(tenant);
        nodes.push_back(group_node(tenant >> 3));
      end
    end
  endfunction

  // two dequeues of 32,767 bytes of each tenant are offered from the release and taken from the first edge
  // that takes any; every node then sends one word, and each of these a last word of 00
  task automatic init_fall_judge(string label, int nodes [$], bit stalled = 0);
    longint start;
    longint released;
    longint accepted_before;
    int silent;
    string names;
    start = cycle;
    released = cycle;
    accepted_before = accepted_total;
    names = "";
    wait_core_up(label);

    // stalled form: elig_ready stays low until every dequeue has been taken and has had time to reach
    // the queue, and only then rises
    if (stalled) begin
      wait_script_done();
      wait_cycles(64);
      $display("%s: elig_ready low for %0d cycles from the release, %0d dequeues taken while it was", label,
               cycle - released, accepted_total - accepted_before);
      ready_mode = READY_ON;
      start = cycle;
    end

    while (init_words_left > 0 && cycle - start < 6000)
      @(posedge clk);
    wait_script_done();
    wait_drain();
    $display("%s: %0d of %0d nodes sent a word after the release, dequeues taken from cycle %0d", label,
             NODES - init_words_left, NODES, init_done_cycle - released);
    silent = 0;
    foreach (nodes[i]) begin
      if (!init_seen[nodes[i]]) begin
        silent++;
        if (silent <= 4)
          names = {names, silent == 1 ? "" : ", ", node_name(nodes[i])};
      end else if (sent_state[nodes[i]] != 2'b00) begin
        fail($sformatf("%s: last word for %s gives %b, expected 00", label, node_name(nodes[i]), sent_state[nodes[i]]));
      end
    end
    if (silent != 0)
      fail($sformatf("%s: %0d of the %0d nodes taken to 00 sent no word after the release (%s)", label, silent,
                     nodes.size(), names));
    if (init_words_left != silent)
      fail($sformatf("%s: %0d nodes sent no word after the release", label, init_words_left));
    init_words_left = 0;
    init_changes = 0;
  endtask

  // a core reset, with two dequeues of 32,767 bytes of each given tenant waiting at its release
  task automatic init_fall_reset(int tenants [$]);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    core_up = 0;
    core_resetting = 1;
    reset_age = 0;
    init_words_left = NODES;
    model_reset(cycle);
    traffic_off();
    wait_cycles(6);
    deq_mode = DEQ_SCRIPT;
    init_changes = 1;
    foreach (tenants[i]) begin
      push_dequeue(tenants[i], 32767);
      push_dequeue(tenants[i], 32767);
    end
    @(posedge clk);
    #(clk_period * 0.6);
    rst_n = 1'b1;
  endtask

  task automatic run_init_fall();
    int tenants [$];
    int nodes [$];
    int every_tenant [$];
    int every_node [$];
    int unresolved;
    init_fall_nodes(tenants, nodes);
    bench_hold();
    cycle_limit = cycle + 40000;
    deq_mode = DEQ_SCRIPT;
    init_changes = 1;
    foreach (tenants[i]) begin
      push_dequeue(tenants[i], 32767);
      push_dequeue(tenants[i], 32767);
    end
    bench_release();
    init_fall_judge("init_fall, power-up", nodes);
    tap_checks = 1;
    read_status("init_fall");
    check_last_words("init_fall, power-up", unresolved);

    // the same after a core reset
    deq_mode = DEQ_SPREAD;
    spread_all();
    traffic_spread(50, 64, 1500, 0);
    wait_cycles(400);
    init_fall_reset(tenants);
    init_fall_judge("init_fall, core reset", nodes);
    check_last_words("init_fall, core reset", unresolved);

    // Every tenant, and with them every group and class node, falls to 00 behind an output held low from
    // the release. Each of the 1,168 nodes must then end with a last word of 00.
    for (int tenant = 0; tenant < TENANTS; tenant++)
      every_tenant.push_back(tenant);
    for (int node = 0; node < NODES; node++)
      every_node.push_back(node);
    ready_mode = READY_STALL;
    stall_until = cycle + 1000000;
    init_fall_reset(every_tenant);
    init_fall_judge("init_fall, stalled", every_node, 1);
    check_last_words("init_fall, stalled", unresolved);
    report_traffic("init_fall");
  endtask
