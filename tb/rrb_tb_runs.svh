  int lanes;
  longint stamp_offset;

  // 1,024 cycles for each sibling that a lane serves
  function automatic int rebalance_bound();
    return 1024 * ((8 + lanes - 1) / lanes);
  endfunction

  task automatic drivers_idle();
    deq_valid = 1'b0;
    deq_tenant = '0;
    deq_group = '0;
    deq_class = '0;
    deq_port = 1'b0;
    deq_length = '0;
    bklg_valid = 1'b0;
    bklg_tenant = '0;
    bklg_state = '0;
    elig_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  function automatic void counters_clear();
    accepted_total = 0;
    offered_total = 0;
    ready_low_total = 0;
    last_ready_low = -1000;
    ready_low_at.delete();
    group_reads_answered.delete();
    last_offer = cycle;
    mismatched_total = 0;
    backlog_taken = 0;
    backlog_same_edge = 0;
    words_total = 0;
    for (int i = 0; i < 4; i++)
      words_cause[i] = 0;
    for (int group = 0; group < GROUPS; group++)
      group_bytes[group] = 0;
    latency_max = 0;
    latency_count = 0;
  endfunction

  task automatic wait_core_up(string label, longint limit = 8000);
    longint start;
    start = cycle;
    while (!core_up) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: deq_ready did not rise within %0d cycles", label, limit));
        bench_end();
      end
    end
  endtask

  task automatic wait_init_words(string label, longint limit = 8000);
    longint start;
    start = cycle;
    while (init_words_left > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: initialization reported only %0d of %0d nodes", label, NODES - init_words_left, NODES));
        bench_end();
      end
    end
    $display("%s: initialization reported all %0d nodes with cause 3", label, NODES);
  endtask

  task automatic read_status(string label);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (!status[0])
      fail($sformatf("%s: STATUS %h does not show the initialization done", label, status));
    lanes = int'(status[11:8]);
    if (lanes < 2 || lanes > 8)
      fail($sformatf("%s: STATUS gives %0d lanes", label, lanes));
    if (status[31:12] != 0 || status[7:2] != 0)
      fail($sformatf("%s: STATUS %h has unused bits set", label, status));
  endtask

  task automatic bench_hold();
    drivers_idle();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    core_resetting = 1;
    core_up = 0;
    edge_checks = 0;
    words_ignored = 0;
    reset_age = 0;
    init_words_left = NODES;
    model_reset(cycle);
    counters_clear();
    trace_tenant = -1;
    deq_mode = DEQ_IDLE;
    offer_active = 0;
    offer_taken = 0;
    gap_left = 0;
    withdraw_percent = 0;
    ready_mode = READY_ON;
    stall_until = 0;
    foreign_percent = 0;
    foreign_total = 0;
    responses_total = 0;
    data_expected = 0;
    ring_quiet = 0;
    ring_reset_age = 0;
    slot_one = '0;
    slot_two = '0;
    ring_driven = '0;
    tap_checks = 0;
    tap_state = TAP_RESET;
    latency_strict = 0;
    word_held = 0;
    stage_history = 0;
    stamp_offset = -1;
    schedule_next = 0;
    forced_due = 0;
    init_changes = 0;
    repeat (20) @(posedge clk);
  endtask

  task automatic bench_release();
    #0.13;
    trst_n = 1'b1;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
  endtask

  task automatic bench_start();
    bench_hold();
    bench_release();
    wait_core_up("start");
    tap_checks = 1;
    wait_init_words("start");
    read_status("start");
  endtask

  // zero-length dequeues settle nodes whose state the model cannot decide
  task automatic touch_undecided();
    bit touched [TENANTS];
    int count;
    for (int tenant = 0; tenant < TENANTS; tenant++)
      touched[tenant] = 0;
    count = 0;
    deq_mode = DEQ_SCRIPT;
    for (int node = 0; node < NODES; node++) begin
      bit [1:0] state;
      int tenant;
      if (definite_state(node, cycle, state))
        continue;
      case (node_level(node))
        0: tenant = node;
        1: tenant = (node - TENANTS) * 8;
        default: tenant = (node - TENANTS - GROUPS) * 64;
      endcase
      if (!touched[tenant]) begin
        touched[tenant] = 1;
        push_dequeue(tenant, 0);
        count++;
      end
    end
    wait_script_done();
    $display("touched %0d tenants with zero-length dequeues", count);
  endtask

  // stop traffic, let buckets refill, drain the queue and compare every node's last word
  task automatic quiesce_and_check(string label, longint refill_limit = 30000, int ring_checks = 64);
    longint need;
    int unresolved;
    int compared;
    int read_nodes [$];
    longint read_sent [$];
    bit [1:0] reads [$];
    traffic_off();
    ready_mode = READY_ON;
    wait_cycles(32);
    need = 0;
    for (int node = 0; node < NODES; node++)
      for (int kind = 0; kind < 2; kind++) begin
        longint low;
        longint high;
        longint time_needed;
        if (rate_low[node][kind] == 0)
          continue;
        virtual_tokens(node, kind, cycle, low, high);
        time_needed = ((node_cap(node, kind) - low) * 1024) / rate_low[node][kind] + 1;
        if (time_needed > need)
          need = time_needed;
      end
    if (need > refill_limit)
      need = refill_limit;
    wait_cycles(need + 64);
    touch_undecided();
    wait_drain();

    // undecided tenants and class nodes hold their current state in the bucket word, unless a word shows
    // that the state moved while the read was on its way
    compared = 0;
    for (int node = 0; node < NODES && reads.size() < ring_checks; node++) begin
      bit [1:0] state;
      logic [31:0] data;
      if (definite_state(node, cycle, state) || node_level(node) == 1)
        continue;
      read_nodes.push_back(node);
      read_sent.push_back(cycle);
      reg_read(bucket_address(node, 6), data);
      reads.push_back({data[0], data[1]});
    end
    wait_drain();
    foreach (read_nodes[i]) begin
      int node;
      node = read_nodes[i];
      if (sent_cycle[node] >= read_sent[i])
        continue;
      compared++;
      if (reads[i] != sent_state[node])
        fail($sformatf("%s: %s holds ok bits %b over the ring, its last word gave %b", label, node_name(node),
                       reads[i], sent_state[node]));
    end
    check_last_words(label, unresolved);
    if (compared != 0)
      $display("%s: %0d undecided nodes compared with their bucket words", label, compared);
  endtask

  task automatic report_traffic(string label);
    $display("%s: %0d dequeues accepted, %0d cycles with deq_ready low, %0d words (causes %0d %0d %0d %0d)", label,
             accepted_total, ready_low_total, words_total, words_cause[0], words_cause[1], words_cause[2],
             words_cause[3]);
  endtask

  task automatic check_tree_errors(string label);
    logic [31:0] data;
    reg_read(REG_TREE_ERRORS, data);
    if (data !== 32'(tree_errors))
      fail($sformatf("%s: TREE_ERRORS reads %0d, %0d dequeues had mismatched fields", label, data, tree_errors));
  endtask

  // idle memories load a posted rewrite at once, so a few are read back and the rest taken as loaded
  task automatic assume_loaded(int nodes [$], string label);
    longint waited;
    wait_cycles(256);
    for (int i = nodes.size() - 1; i >= 0 && i >= nodes.size() - 3; i--)
      confirm_rates(nodes[i], 4096, waited);
    foreach (nodes[i])
      rate_loaded(nodes[i], cycle, rate_target[nodes[i]][0], rate_target[nodes[i]][1]);
    $display("%s: rates of %0d nodes posted, the last three read back", label, nodes.size());
  endtask

  // the refill of an entry uses an elapsed time below 2^16 only if it was refreshed in time
  task automatic calibrate_stamps(int tenant_a, int tenant_b);
    longint offsets [2];
    int tenants [2];
    tenants[0] = tenant_a;
    tenants[1] = tenant_b;
    for (int attempt = 0; attempt < 3; attempt++) begin
      for (int i = 0; i < 2; i++) begin
        logic [31:0] data;
        int saved_mode;
        saved_mode = deq_mode;
        deq_mode = DEQ_SCRIPT;
        push_dequeue(tenants[i], 0);
        wait_script_done();
        deq_mode = saved_mode;
        reg_read(bucket_address(tenants[i], 4), data);
        offsets[i] = (longint'(data[16:0]) - last_dequeue[tenants[i]]) & 64'h1ffff;
      end
      if (offsets[0] == offsets[1]) begin
        stamp_offset = offsets[0];
        return;
      end
    end
    fail($sformatf("timestamps of two tenants touched in turn disagree: offsets %0d and %0d", offsets[0], offsets[1]));
    stamp_offset = offsets[0] < offsets[1] ? offsets[0] : offsets[1];
  endtask

  task automatic audit_stamps(int nodes [$], string label, longint bound = REFRESH_BOUND);
    longint worst;
    worst = 0;
    foreach (nodes[i]) begin
      logic [31:0] data;
      longint age;
      reg_read(bucket_address(nodes[i], 4), data);
      if (data[31:17] != 0)
        fail($sformatf("%s: timestamp of %s has unused bits set: %h", label, node_name(nodes[i]), data));
      age = (cycle + stamp_offset - longint'(data[16:0])) & 64'h1ffff;
      if (age >= 65536)
        fail($sformatf("%s: %s was last updated %0d cycles ago, a refill would see 2^16 or more", label,
                       node_name(nodes[i]), age));
      else if (age > bound)
        fail($sformatf("%s: %s not refreshed for %0d cycles", label, node_name(nodes[i]), age));
      if (age > worst)
        worst = age;
    end
    $display("%s: oldest timestamp of %0d entries is %0d cycles", label, nodes.size(), worst);
  endtask

  // minimum frames at line rate over all tenants with a rebalance in flight

  task automatic run_workload();
    longint window_start;
    longint window_accepted;
    longint window_offered;
    longint window_cycles;
    logic [31:0] data;
    int nodes [$];
    bench_start();
    cycle_limit = cycle + 60000;

    // class nodes near their demand, group maximum buckets near theirs, tenants unconfigured
    for (int index = 0; index < CLASSES; index++)
      send_backlog(index * 64 + 9, 1);
    wait_backlog_done();
    set_max_frame(64);
    set_depths(512, 1024, 256, 512, 512, 1024);
    for (int index = 0; index < CLASSES; index++) begin
      set_limits(class_node(index), 2048, 4096);
      nodes.push_back(class_node(index));
    end
    for (int group = 0; group < GROUPS; group++) begin
      set_limit_maximum(group_node(group), 256);
      nodes.push_back(group_node(group));
    end
    assume_loaded(nodes, "workload");

    // minimum frames in every cycle, spread over all tenants
    spread_all();
    traffic_spread(100, 64, 64, 0);
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    wait_cycles(1000);
    window_start = cycle;
    window_accepted = accepted_total;
    window_offered = offered_total;
    wait_cycles(12288);
    window_cycles = cycle - window_start;
    window_accepted = accepted_total - window_accepted;
    window_offered = offered_total - window_offered;
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    if (window_offered != window_cycles)
      fail($sformatf("workload: dequeues offered in %0d of %0d cycles", window_offered, window_cycles));
    $display("FIGURE dequeues_per_kcycle %0d", (window_accepted * 1000) / window_cycles);
    $display("FIGURE elig_latency_cycles %0d", latency_max);
    $display("workload: %0d uncontended changes measured", latency_count);
    if (latency_count == 0)
      fail("workload: no uncontended eligibility change was measured");

    // group bucket read at line rate
    reg_expect(bucket_address(group_node(77), 3), 32'(256 << 5), '1, "group maximum rate under line-rate traffic");
    reg_expect(bucket_address(group_node(77), 5), 32'h0, '1, "group byte count under line-rate traffic");
    traffic_off();
    report_traffic("workload");

    reg_read(REG_REBALANCE_COUNT, data);
    if (data[15:0] < 2)
      fail($sformatf("workload: REBALANCE_COUNT is %0d", data[15:0]));
    reg_read(REG_REBALANCE_CYCLES, data);
    $display("FIGURE rebalance_cycles %0d", data[15:0]);
    if (data[15:0] == 0 || data[15:0] > rebalance_bound())
      fail($sformatf("workload: REBALANCE_CYCLES is %0d at %0d lanes", data[15:0], lanes));
    $display("FIGURE lanes %0d", lanes);

    quiesce_and_check("workload", 1024, 16);
    for (int tenant = 5; tenant < TENANTS; tenant += 257)
      check_bucket(tenant, "workload");
    check_bucket(group_node(77), "workload");
    check_tree_errors("workload");
  endtask

  // same-entry operations at distances 1 to 6 with maintenance in between

  // candidates are the state when the read was sent and each state after it until the answer
  task automatic hazard_read_check(int tenant, int field, longint sent, logic [31:0] data, longint answered);
    bit found;
    int first;
    found = 0;
    first = 0;
    for (int i = 0; i < trace_time.size(); i++)
      if (trace_time[i] <= sent)
        first = i;
    for (int i = first; i < trace_time.size(); i++) begin
      longint low;
      longint high;
      longint cap;
      if (trace_time[i] > answered)
        break;
      cap = node_cap(tenant, 0);
      low = trace_low[i] < cap ? trace_low[i] : cap;
      high = trace_high[i] + refill_up(rate_high[tenant][0], answered - trace_time[i]);
      if (high > cap)
        high = cap;
      if (field == 5 && data[16:0] == trace_count[i])
        found = 1;
      if (field == 0 && token_value(data) >= low && token_value(data) <= high)
        found = 1;
    end
    if (!found)
      fail($sformatf("hazards: read of %s field %0d gave %h, which no sequence of its dequeues explains",
                     node_name(tenant), field, data));
  endtask

  task automatic run_hazards();
    int nodes [$];
    int targets [$];
    int hazard_reads;
    bench_start();
    cycle_limit = cycle + 60000;
    set_control(2);
    set_max_frame(256);
    set_depths(2048, 4096, 8192, 16384, 16384, 32768);
    set_limits(40, 0, 0);
    set_limits(41, 0, 64);
    set_limits(42, 32, 64);
    set_limits(43, 64, 128);
    set_limits(44, 100, 150);
    set_limits(45, 96, 300);
    set_limits(46, 0, 64);
    set_limits(47, 512, 1024);
    for (int tenant = 48; tenant < 56; tenant++)
      set_limits(tenant, 32 * (tenant - 47), 64 * (tenant - 47));
    set_limits(group_node(5), 512, 1024);
    set_limits(group_node(6), 256, 2048);
    set_limits(class_node(0), 2048, 4096);
    for (int tenant = 40; tenant < 56; tenant++)
      nodes.push_back(tenant);
    nodes.push_back(group_node(5));
    nodes.push_back(group_node(6));
    nodes.push_back(class_node(0));
    assume_loaded(nodes, "hazards");
    withdraw_percent = 30;
    deq_mode = DEQ_SCRIPT;
    hazard_reads = 0;

    for (int distance = 1; distance <= 6; distance++) begin
      for (int round = 0; round < 4; round++) begin
        int target;
        int sibling;
        int neighbour;
        int field;
        longint sent;
        logic [3:0] kind;
        logic [31:0] data;
        target = 40 + ((distance * 4 + round) % 8);
        sibling = 40 + ((target - 40 + 1 + round) % 8);
        neighbour = target + 8;
        trace_tenant = target;
        trace_time.delete();
        trace_count.delete();
        trace_low.delete();
        trace_high.delete();
        trace_time.push_back(updated[target]);
        trace_count.push_back(byte_count[target]);
        trace_low.push_back(tokens_low[target][0]);
        trace_high.push_back(tokens_high[target][0]);

        // maintenance on the target entry, sent so that it lands inside the dequeue pattern
        field = -1;
        case (round)
          0: begin
            int minimum;
            minimum = (cfg_min[target] == 32) ? 64 : 32;
            cfg_min[target] = minimum;
            rate_expect(target, minimum << 5, cfg_max[target] << 5);
            ring_send(1, limits_address(target, 0), minimum);
          end
          1: begin
            field = 5;
            ring_send(0, bucket_address(target, 5), 0);
          end
          2: begin
            field = 0;
            ring_send(0, bucket_address(target, 0), 0);
          end
          default: ;
        endcase
        sent = cycle;
        wait_cycles(2 + round * 3);

        // the target every distance cycles, its group and bank neighbours in the cycles between
        for (int step = 0; step < 12; step++) begin
          push_dequeue(target, 64 + random_below(1437), 0, random_percent(10));
          for (int gap = 1; gap < distance; gap++) begin
            case (random_below(3))
              0: push_dequeue(sibling, 64 + random_below(512), 0, random_percent(10));
              1: push_dequeue(neighbour, 64 + random_below(512), 0, 0);
              default: push_dequeue(200 + random_below(100), 64, 0, 0);
            endcase
          end
        end
        wait_script_done();

        // the answer of the maintenance operation
        if (round == 0) begin
          ring_receive(limits_address(target, 0), kind, data);
          if (kind != KIND_ACK)
            fail($sformatf("hazards: limit write to %s answered with kind %0d", node_name(target), kind));
        end else if (field >= 0) begin
          ring_receive(bucket_address(target, field), kind, data);
          if (kind != KIND_DATA)
            fail($sformatf("hazards: bucket read of %s answered with kind %0d", node_name(target), kind));
          else
            hazard_read_check(target, field, sent, data, cycle);
          hazard_reads++;
        end
        trace_tenant = -1;
        wait_cycles(8);
      end
    end

    // every entry touched against the model, after the rate rewrites have loaded
    traffic_off();
    wait_cycles(64);
    for (int tenant = 40; tenant < 48; tenant++) begin
      longint waited;
      confirm_rates(tenant, 20000, waited);
    end
    foreach (nodes[i])
      if (i < 8 || i % 3 == 0 || i >= 16)
        check_bucket(nodes[i], "hazards");
    check_bucket(211, "hazards");
    check_tree_errors("hazards");
    $display("hazards: %0d dequeues, %0d with mismatched tree fields, %0d reads inside patterns", accepted_total,
             mismatched_total, hazard_reads);
    if (mismatched_total == 0)
      fail("hazards: no dequeue with mismatched tree fields was sent");
    reg_write(REG_TREE_ERRORS, 0);
    tree_errors = 0;
    check_tree_errors("hazards after clear");
    withdraw_percent = 0;
    quiesce_and_check("hazards", 512, 16);
    report_traffic("hazards");
  endtask

  // rates changed under line-rate traffic, then traffic held on one bank

  task automatic poll_loaded(input int nodes [$], input int minimum_of [$], input int maximum_of [$],
                             input longint limit, output longint waited);
    bit done [$];
    int left;
    longint start;
    start = cycle;
    left = nodes.size();
    foreach (nodes[i])
      done.push_back(0);
    while (left > 0) begin
      foreach (nodes[i]) begin
        int minimum;
        int maximum;
        if (done[i])
          continue;
        read_rates(nodes[i], minimum, maximum);
        if (minimum == minimum_of[i] && maximum == maximum_of[i]) begin
          done[i] = 1;
          left--;
          rate_loaded(nodes[i], cycle, minimum, maximum);
        end
      end
      if (left > 0 && cycle - start > limit) begin
        foreach (nodes[i])
          if (!done[i])
            fail($sformatf("rewrite: %s did not load rates %0d and %0d within %0d cycles", node_name(nodes[i]),
                           minimum_of[i], maximum_of[i], limit));
        break;
      end
    end
    waited = cycle - start;
  endtask

  task automatic run_rewrite();
    int groups [8];
    int bank;
    longint phase_start;
    longint phase_accepted;
    longint waited;
    int sample [$];
    int minimum_of [$];
    int maximum_of [$];
    bench_start();
    cycle_limit = cycle + 60000;

    // eight groups at eight positions in their class nodes cover every bank and lane
    groups = '{3, 20, 37, 54, 71, 88, 105, 122};
    foreach (groups[i])
      for (int position = 0; position < 8; position++)
        send_backlog(groups[i] * 8 + position, 1);
    wait_backlog_done();
    set_max_frame(256);
    set_depths(1024, 2048, 4096, 8192, 16384, 32768);

    // line-rate traffic while the limits are written with cfg_min above cfg_max
    spread_all();
    traffic_spread(100, 64, 64, 0);
    phase_start = cycle;
    phase_accepted = accepted_total;
    foreach (groups[i]) begin
      set_limits(class_node(groups[i] >> 3), 2400 + i, 2048);
      set_limits(group_node(groups[i]), 300 + i, 256);
      for (int position = 0; position < 8; position++)
        set_limits(groups[i] * 8 + position, 96 + position, 64);
    end

    // the rebalance then lowers every minimum rate to min(cfg_min, cfg_max) << 5
    foreach (groups[i]) begin
      rate_range(class_node(groups[i] >> 3), 0, 2048 << 5, 2400 << 5);
      rate_range(group_node(groups[i]), 0, 256 << 5, 310 << 5);
      for (int position = 0; position < 8; position++) begin
        rate_range(groups[i] * 8 + position, 0, 64 << 5, 104 << 5);
        if (position == i) begin
          sample.push_back(groups[i] * 8 + position);
          minimum_of.push_back(64 << 5);
          maximum_of.push_back(64 << 5);
        end
      end
    end
    sample.push_back(class_node(groups[5] >> 3));
    minimum_of.push_back(2048 << 5);
    maximum_of.push_back(2048 << 5);
    wait_rebalances(1);
    poll_loaded(sample, minimum_of, maximum_of, 8192, waited);
    $display("FIGURE rewrite_load_cycles %0d", waited);
    $display("FIGURE rewrite_dequeues_per_kcycle %0d", ((accepted_total - phase_accepted) * 1000) / (cycle - phase_start));
    report_traffic("rewrite spread");

    // traffic held on one bank, whose dequeued tenants load new rates through their dequeues; its idle
    // tenants, which load through the stolen slots, are those of the lane_late run
    bank = 3;
    spread_tenants.delete();
    for (int group = 0; group < GROUPS; group += 2)
      spread_tenants.push_back(group * 8 + bank);
    wait_cycles(256);
    sample.delete();
    minimum_of.delete();
    maximum_of.delete();
    foreach (groups[i]) begin
      int tenant;
      tenant = groups[i] * 8 + bank;
      if (groups[i] % 2 == 0) begin
        set_limits(tenant, cfg_min[tenant], 128);
        sample.push_back(tenant);
        minimum_of.push_back(cfg_min[tenant] << 5);
        maximum_of.push_back(128 << 5);
      end
    end
    phase_start = cycle;
    phase_accepted = accepted_total;
    wait_cycles(4096);
    $display("FIGURE bank_dequeues_per_kcycle %0d", ((accepted_total - phase_accepted) * 1000) / (cycle - phase_start));
    poll_loaded(sample, minimum_of, maximum_of, 8192, waited);
    $display("FIGURE bank_load_cycles %0d", waited + 4096);
    report_traffic("rewrite bank");

    // the same on a bank of the other lane, for the loads through dequeues
    wait_rebalance_clear(4096);
    bank = 4;
    spread_tenants.delete();
    for (int group = 0; group < GROUPS; group += 2)
      spread_tenants.push_back(group * 8 + bank);
    wait_cycles(256);
    sample.delete();
    minimum_of.delete();
    maximum_of.delete();
    foreach (groups[i]) begin
      int tenant;
      tenant = groups[i] * 8 + bank;
      if (groups[i] % 2 == 0) begin
        set_limits(tenant, cfg_min[tenant], 128);
        sample.push_back(tenant);
        minimum_of.push_back(cfg_min[tenant] << 5);
        maximum_of.push_back(128 << 5);
      end
    end
    poll_loaded(sample, minimum_of, maximum_of, 8192, waited);
    $display("rewrite: bank %0d loaded through dequeues in %0d cycles", bank, waited);

    // a group bucket read while every dequeue still uses the group memory
    sample.delete();
    minimum_of.delete();
    maximum_of.delete();
    sample.push_back(group_node(groups[2]));
    minimum_of.push_back(256 << 5);
    maximum_of.push_back(256 << 5);
    poll_loaded(sample, minimum_of, maximum_of, 8192, waited);
    quiesce_and_check("rewrite", 1024, 16);
    check_bucket(groups[0] * 8 + bank, "rewrite");
    check_bucket(groups[1] * 8 + bank, "rewrite");
  endtask

  // estimators follow steady traffic, and the one of a stopped tenant falls

  int estimate [NODES];
  bit [16:0] captured [TENANTS];
  int missed [TENANTS];

  function automatic int ewma_step(int value, int measured);
    return value + ((measured - value) >>> ewma_shift);
  endfunction

  task automatic check_estimators(input int group, input string label, output int measured_sum);
    measured_sum = 0;
    for (int position = 0; position < 8; position++) begin
      int tenant;
      logic [31:0] data;
      int value;
      bit [16:0] count;
      int measured;
      tenant = group * 8 + position;
      reg_read(limits_address(tenant, 2), data);
      value = int'(data[14:0]);
      reg_read(limits_address(tenant, 3), data);
      count = data[16:0];
      if (count != captured[tenant]) begin
        int delta;
        delta = int'(17'(count - captured[tenant]));
        measured = delta / (missed[tenant] + 1);
        if (measured > 32767)
          measured = 32767;
        if (value != ewma_step(estimate[tenant], measured))
          fail($sformatf("%s: EWMA of %s is %0d, expected %0d from %0d after a capture of %0d", label,
                         node_name(tenant), value, ewma_step(estimate[tenant], measured), estimate[tenant], delta));
        missed[tenant] = 0;
      end else if (value == ewma_step(estimate[tenant], 0)) begin
        measured = 0;
      end else begin
        if (value != estimate[tenant])
          fail($sformatf("%s: EWMA of %s moved from %0d to %0d without a capture", label, node_name(tenant),
                         estimate[tenant], value));
        measured = estimate[tenant];
        if (missed[tenant] < 3)
          missed[tenant]++;
      end
      measured_sum += measured;
      estimate[tenant] = value;
      captured[tenant] = count;
    end
  endtask

  task automatic check_node_estimate(int node, int measured, string label);
    logic [31:0] data;
    reg_read(limits_address(node, 2), data);
    if (int'(data[14:0]) != ewma_step(estimate[node], measured))
      fail($sformatf("%s: EWMA of %s is %0d, expected %0d from %0d and a measured %0d", label, node_name(node),
                     data[14:0], ewma_step(estimate[node], measured), estimate[node], measured));
    estimate[node] = int'(data[14:0]);
  endtask

  function automatic void water_fill(input int guarantee [8], input int maximum [8], input int ewma [8],
                                     input bit backlogged [8], output int allocation [8]);
    int pool;
    bit open [8];
    pool = 0;
    for (int i = 0; i < 8; i++) begin
      allocation[i] = backlogged[i] ? guarantee[i] : (ewma[i] < guarantee[i] ? ewma[i] : guarantee[i]);
      pool += guarantee[i] - allocation[i];
      open[i] = backlogged[i] && allocation[i] < maximum[i];
    end
    for (int pass = 0; pass < 4; pass++) begin
      int count;
      int share;
      count = 0;
      for (int i = 0; i < 8; i++)
        count += open[i];
      if (count == 0 || pool == 0)
        break;
      share = pool / count;
      if (share == 0)
        break;
      for (int i = 0; i < 8; i++) begin
        if (open[i]) begin
          int give;
          give = maximum[i] - allocation[i];
          if (share < give)
            give = share;
          allocation[i] += give;
          pool -= give;
          open[i] = allocation[i] < maximum[i];
        end
      end
    end
  endfunction

  // minimum rates of eight siblings after the loads, against the water-filling of their estimates
  task automatic check_siblings(int first, int level, string label);
    int guarantee [8];
    int maximum [8];
    int ewma [8];
    bit backlogged [8];
    int allocation [8];
    for (int i = 0; i < 8; i++) begin
      int node;
      node = first + i;
      maximum[i] = cfg_max[node];
      guarantee[i] = cfg_min[node] < cfg_max[node] ? cfg_min[node] : cfg_max[node];
      ewma[i] = estimate[node];
      backlogged[i] = 0;
      for (int tenant = 0; tenant < TENANTS; tenant++) begin
        int owner;
        owner = (level == 0) ? tenant : (level == 1) ? group_node(tenant >> 3) : class_node(tenant >> 6);
        if (owner == node && backlog[tenant] == 1)
          backlogged[i] = 1;
      end
    end
    water_fill(guarantee, maximum, ewma, backlogged, allocation);
    for (int i = 0; i < 8; i++) begin
      int minimum_rate;
      int maximum_rate;
      longint start;
      start = cycle;
      forever begin
        read_rates(first + i, minimum_rate, maximum_rate);
        if (minimum_rate == allocation[i] << 5 && maximum_rate == maximum[i] << 5)
          break;
        if (cycle - start > 4096) begin
          fail($sformatf("%s: %s holds rates %0d and %0d, the water-filling of its estimates gives %0d and %0d",
                         label, node_name(first + i), minimum_rate, maximum_rate, allocation[i] << 5,
                         maximum[i] << 5));
          break;
        end
        wait_cycles(128);
      end
    end
  endtask

  task automatic run_converge();
    int group;
    int audit [$];
    int periods [8];
    int stopped;
    int falls [$];
    bench_start();
    cycle_limit = cycle + 60000;
    group = 9;
    stopped = group * 8 + 4;

    // steady traffic of 256-byte frames at eight different periods from the start
    periods = '{256, 320, 384, 448, 512, 640, 768, 1024};
    periodic_tenant.delete();
    periodic_period.delete();
    periodic_due.delete();
    for (int position = 0; position < 8; position++) begin
      periodic_tenant.push_back(group * 8 + position);
      periodic_period.push_back(periods[position]);
      periodic_due.push_back(cycle + position * 7);
    end
    periodic_length = 256;
    deq_mode = DEQ_PERIODIC;

    set_max_frame(512);
    set_ewma_shift(1);
    set_depths(4096, 8192, 16384, 16384, 32768, 32768);
    for (int position = 0; position < 8; position++)
      set_limits(group * 8 + position, 300, 2000);
    set_limits(group_node(9), 1500, 4000);
    set_limits(group_node(8), 600, 4000);
    set_limits(class_node(1), 3000, 8000);
    set_limits(class_node(2), 1000, 8000);
    for (int position = 0; position < 8; position++)
      send_backlog(group * 8 + position, (position < 4) ? 1 : position - 4);
    wait_backlog_done();
    for (int node = 0; node < NODES; node++) begin
      estimate[node] = 0;
      if (node < TENANTS) begin
        captured[node] = 0;
        missed[node] = 0;
      end
      if (cfg_min[node] != 0 || cfg_max[node] != 0)
        rate_range(node, 0, 0, (cfg_min[node] > cfg_max[node] ? cfg_min[node] : cfg_max[node]) << 5);
    end
    calibrate_stamps(2, 3);
    for (int tenant = 17; tenant < TENANTS; tenant += 251)
      audit.push_back(tenant);
    audit.push_back(group_node(0));
    audit.push_back(group_node(100));

    // three rebalances, with the stopped tenant's estimator falling at each
    for (int period = 0; period < 3; period++) begin
      int tenant_sum;
      string label;

      // the tenant stops ahead of the first capture, since bytes sent after a capture count towards
      // the next one, and at two lanes the estimators are read back long after the capture
      if (period == 0)
        for (int i = 0; i < periodic_tenant.size(); i++)
          if (periodic_tenant[i] == stopped)
            periodic_period[i] = 0;
      wait_rebalances(1);
      label = $sformatf("converge period %0d", period);
      check_estimators(group, label, tenant_sum);
      check_node_estimate(group_node(group), tenant_sum, label);
      check_node_estimate(class_node(1), tenant_sum, label);
      check_node_estimate(group_node(8), 0, label);
      falls.push_back(estimate[stopped]);
      if (period == 2) begin
        check_siblings(group * 8, 0, label);
        check_siblings(group_node(8), 1, label);
        check_siblings(class_node(0), 2, label);
      end
      audit_stamps(audit, label);
    end
    for (int i = 1; i < falls.size(); i++)
      if (falls[i] >= falls[i - 1] && falls[i - 1] != 0)
        fail($sformatf("converge: EWMA of the stopped %s went from %0d to %0d", node_name(stopped), falls[i - 1],
                       falls[i]));
    for (int position = 0; position < 8; position++)
      if (position != 4) begin
        int expected;
        expected = 131072 / periods[position];
        if (estimate[group * 8 + position] < expected - expected / 4 - 16 ||
            estimate[group * 8 + position] > expected + expected / 8 + 16)
          fail($sformatf("converge: EWMA of %s is %0d after three periods of traffic worth %0d",
                         node_name(group * 8 + position), estimate[group * 8 + position], expected));
      end
    $display("converge: EWMA of the stopped tenant after each rebalance %p", falls);
    traffic_off();
    report_traffic("converge");
    quiesce_and_check("converge", 1024, 16);
    check_bucket(group * 8, "converge");
    check_bucket(stopped, "converge");
  endtask

  // one dequeue takes a tenant, its group and its class node below zero at once

  function automatic longint last_crossing(longint crossing [2][8][2]);
    longint latest;
    latest = 0;
    for (int level = 0; level < 2; level++)
      for (int i = 0; i < 8; i++)
        for (int kind = 0; kind < 2; kind++)
          if (crossing[level][i][kind] > latest)
            latest = crossing[level][i][kind];
    return latest;
  endfunction

  // group rates that are no power of two, so that the wake-up wait uses every bit of the reciprocal
  int group_minimum [8] = '{266, 271, 275, 279, 286, 291, 295, 301};
  int group_maximum [8] = '{483, 489, 495, 501, 507, 533, 541, 549};

  // Waits of several thousand cycles, each started right after the background refresh of its group so that
  // no later update shortens it. At rate 2040 << 5 and this length both buckets fill a few cycles before a
  // 32-cycle step of the cut wait, so a wait computed 0.4% short wakes the group a whole step early.
  int long_groups [8] = '{7, 23, 39, 55, 71, 87, 103, 119};

  task automatic long_wakes();
    int reference;
    logic [31:0] data;
    longint refreshed;
    longint due [8];
    int chosen [$];
    longint start [$];
    int nodes [$];
    longint earliest [2][2];
    longint latest [2][2];
    longint last;
    deq_mode = DEQ_SCRIPT;
    calibrate_stamps(8 * 100 + 1, 8 * 101 + 1);

    // groups are refreshed in turn, 64 cycles apart, and group 120 has seen no other update
    reference = 120;
    reg_read(bucket_address(group_node(reference), 4), data);
    refreshed = cycle - ((cycle + stamp_offset - longint'(data[16:0])) & 64'h1ffff);
    foreach (long_groups[i]) begin
      due[i] = refreshed + 64 * (long_groups[i] - reference);
      while (due[i] < cycle + 1200)
        due[i] += 8192;
      while (due[i] >= cycle + 1200 + 8192)
        due[i] -= 8192;
    end

    // the two groups refreshed next
    for (int count = 0; count < 2; count++) begin
      int first;
      first = -1;
      foreach (long_groups[i])
        if (!(long_groups[i] inside {chosen}) && (first < 0 || due[i] < due[first]))
          first = i;
      chosen.push_back(long_groups[first]);
      start.push_back(due[first] + 16);
      nodes.push_back(group_node(long_groups[first]));
      set_limits(group_node(long_groups[first]), 2040, 2040);
    end
    assume_loaded(nodes, "burst, long waits");

    foreach (chosen[i]) begin
      while (cycle < start[i])
        @(posedge clk);
      push_dequeue(chosen[i] * 8 + 2, 31479);
      wait_script_done();
      for (int kind = 0; kind < 2; kind++) begin
        earliest[i][kind] = crossing_cycle(nodes[i], kind, 1);
        latest[i][kind] = crossing_cycle(nodes[i], kind, 0) + WAKE_MARGIN;
      end
    end

    last = 0;
    foreach (chosen[i])
      for (int kind = 0; kind < 2; kind++)
        if (latest[i][kind] > last)
          last = latest[i][kind];
    while (cycle < last + 64)
      wait_cycles(64);
    foreach (chosen[i])
      for (int kind = 0; kind < 2; kind++)
        if (rise_seen[nodes[i]][kind] < earliest[i][kind] || rise_seen[nodes[i]][kind] > latest[i][kind])
          fail($sformatf("burst: %s %s bucket reaches MAX_FRAME * 16 between cycles %0d and %0d, its word rose at cycle %0d",
                         node_name(nodes[i]), kind == 0 ? "minimum" : "maximum", earliest[i][kind],
                         latest[i][kind] - WAKE_MARGIN, rise_seen[nodes[i]][kind]));
  endtask

  task automatic run_burst();
    int tenants [$];
    int nodes [$];
    longint crossing [2][8][2];
    longint earliest [2][8][2];
    longint wake_late;
    int fresh [3];
    bench_start();
    cycle_limit = cycle + 60000;
    set_control(2);
    set_max_frame(512);
    set_depths(1024, 2048, 1024, 2048, 1024, 2048);
    for (int index = 0; index < 8; index++) begin
      int tenant;
      tenant = index * 64 + index * 8 + (index % 5);
      tenants.push_back(tenant);
      set_limits(tenant, 256, 256);
      set_limits(group_node(tenant >> 3), group_minimum[index], group_maximum[index]);
      set_limits(class_node(index), 512, 512);
      nodes.push_back(tenant);
      nodes.push_back(group_node(tenant >> 3));
      nodes.push_back(class_node(index));
    end
    fresh = '{8 * 64 + 3, 9 * 64 + 11, 10 * 64 + 21};
    foreach (fresh[i]) begin
      set_limits(group_node(fresh[i] >> 3), 256, 512);
      nodes.push_back(group_node(fresh[i] >> 3));
    end
    assume_loaded(nodes, "burst");
    deq_mode = DEQ_SCRIPT;

    // isolated bursts, all three words by cycle 8
    latency_strict = 1;
    foreach (tenants[i]) begin
      push_dequeue(tenants[i], 3000 + 97 * i);
      wait_script_done();
      wait_cycles(4);
      for (int level = 1; level < 3; level++) begin
        int node;
        node = (level == 1) ? group_node(tenants[i] >> 3) : class_node(i);
        for (int kind = 0; kind < 2; kind++) begin
          crossing[level - 1][i][kind] = crossing_cycle(node, kind, 0);
          earliest[level - 1][i][kind] = crossing_cycle(node, kind, 1);
        end
      end
      wait_cycles(296);
    end
    latency_strict = 0;

    // a group wake-up and a class refill report the cycle at which the bucket holds MAX_FRAME * 16
    while (cycle < last_crossing(crossing) + 512)
      wait_cycles(64);
    wake_late = 0;
    foreach (tenants[i])
      for (int level = 1; level < 3; level++) begin
        int node;
        node = (level == 1) ? group_node(tenants[i] >> 3) : class_node(i);
        for (int kind = 0; kind < 2; kind++) begin
          longint late;
          if (crossing[level - 1][i][kind] < 0)
            continue;
          late = rise_seen[node][kind] - crossing[level - 1][i][kind];
          if (rise_seen[node][kind] == 0 || late > WAKE_MARGIN || rise_seen[node][kind] < earliest[level - 1][i][kind])
            fail($sformatf("burst: %s %s bucket reaches MAX_FRAME * 16 between cycles %0d and %0d, its word rose at cycle %0d",
                           node_name(node), kind == 0 ? "minimum" : "maximum", earliest[level - 1][i][kind],
                           crossing[level - 1][i][kind], rise_seen[node][kind]));
          if (level == 1 && late > wake_late)
            wake_late = late;
        end
      end
    $display("FIGURE group_wake_late_cycles %0d", wake_late);
    $display("FIGURE elig_latency_cycles %0d", latency_max);
    $display("burst: %0d isolated changes measured", latency_count);
    if (latency_count < 2 * tenants.size())
      fail($sformatf("burst: only %0d of %0d changes were measured uncontended", latency_count, 3 * tenants.size()));
    quiesce_and_check("burst isolated", 512, 8);

    // all at once, and again behind a stall while recoveries wait
    deq_mode = DEQ_SCRIPT;
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        ready_mode = READY_STALL;
        stall_until = cycle + 2000;
      end
      foreach (tenants[i])
        push_dequeue(tenants[i], 2500 + random_below(3000));
      wait_script_done();
      wait_cycles(round == 1 ? 2400 : 400);
      ready_mode = READY_ON;
      wait_cycles(1500);
    end
    // refills of full group buckets over several hundred to a few thousand cycles, read back after a
    // zero-length dequeue
    foreach (fresh[i]) begin
      int gap;
      gap = 301 + 721 * i * i;
      push_dequeue(fresh[i], 4000);
      push_dequeue(fresh[i], 0, gap);
      wait_script_done();
      wait_cycles(16);
      check_bucket(group_node(fresh[i] >> 3), $sformatf("burst, refill over %0d cycles", gap + 1));
    end
    long_wakes();
    report_traffic("burst");
    quiesce_and_check("burst", 512, 8);
    for (int i = 0; i < 6; i++)
      check_bucket(nodes[i], "burst");
  endtask

  // capped tenants behind long eligibility stalls

  // Tenants at rate zero are taken below zero, first one alone at an idle output, whose word goes straight
  // out, then four behind a stall, whose words wait in the queue. Each word must come once, with cause 0.
  task automatic debit_words(string label);
    int stalled [$];
    traffic_off();
    deq_mode = DEQ_SCRIPT;
    ready_mode = READY_ON;
    wait_drain();
    cause_expected[878] = 0;
    push_dequeue(878, 32767);
    wait_script_done();
    wait_drain();

    // the first change fills the output register, so the others queue, one beside the lone tenant
    stalled = '{803, 804, 828, 877};
    ready_mode = READY_STALL;
    stall_until = cycle + 300;
    foreach (stalled[i]) begin
      cause_expected[stalled[i]] = 0;
      push_dequeue(stalled[i], 32767);
    end
    wait_script_done();
    wait_cycles(300);
    wait_drain();
    stalled.push_back(878);
    foreach (stalled[i])
      if (cause_expected[stalled[i]] >= 0 || sent_state[stalled[i]] != 2'b00)
        fail($sformatf("%s: %s gave no word for its debit below zero (last state %b)", label,
                       node_name(stalled[i]), sent_state[stalled[i]]));
  endtask

  task automatic run_capped();
    int nodes [$];
    bench_start();
    cycle_limit = cycle + 60000;
    set_control(2);
    set_max_frame(128);
    set_depths(256, 512, 1024, 2048, 4096, 8192);
    for (int tenant = 128; tenant < 152; tenant++) begin
      set_limits(tenant, 32, 64);
      nodes.push_back(tenant);
    end
    for (int group = 16; group < 19; group++) begin
      set_limits(group_node(group), 256, 512);
      nodes.push_back(group_node(group));
    end
    set_limits(class_node(2), 2048, 4096);
    nodes.push_back(class_node(2));
    assume_loaded(nodes, "capped");

    // the scheduler dequeues open tenants only, from words that a stall holds back
    schedule_tenants.delete();
    for (int tenant = 128; tenant < 152; tenant++)
      schedule_tenants.push_back(tenant);
    schedule_length = 128;
    spread_tenants.delete();
    deq_mode = DEQ_SCHEDULE;
    for (int round = 0; round < 4; round++) begin
      ready_mode = READY_ON;
      wait_cycles(1000);
      ready_mode = READY_STALL;
      stall_until = cycle + 1000 + 500 * round;
      wait_cycles(1000 + 500 * round);
      ready_mode = READY_RANDOM;
      ready_low_percent = 40;
      wait_cycles(600);
    end
    ready_mode = READY_ON;
    report_traffic("capped");
    if (words_cause[0] == 0 || words_cause[1] == 0)
      fail("capped: the run produced no debit or no refill changes");
    debit_words("capped");
    quiesce_and_check("capped", 512, 16);
    check_bucket(128, "capped");
    check_bucket(141, "capped");
    check_bucket(group_node(17), "capped");
    check_bucket(class_node(2), "capped");
  endtask

  // capped groups at line rate, measured against their maximum rates

  task automatic run_groups();
    int capped [4];
    int caps [4];
    longint start_bytes [4];
    longint window_start;
    longint window;
    int measured_estimate [4];
    bench_start();
    cycle_limit = cycle + 60000;
    capped = '{32, 40, 48, 56};
    caps = '{8192, 4096, 2048, 1024};
    set_max_frame(512);
    set_ewma_shift(0);
    set_depths(32768, 32768, 8192, 4096, 32768, 32768);
    schedule_tenants.delete();
    for (int i = 0; i < 4; i++) begin
      set_limits(group_node(capped[i]), caps[i] / 2, caps[i]);
      set_limits(class_node(capped[i] >> 3), 8000, 32767);
      for (int position = 0; position < 8; position++) begin
        int tenant;
        tenant = capped[i] * 8 + position;
        set_limits(tenant, 1000, 32767);
        send_backlog(tenant, 1);
        schedule_tenants.push_back(tenant);
      end
    end
    wait_backlog_done();
    for (int i = 0; i < 4; i++) begin
      rate_range(group_node(capped[i]), 0, 0, caps[i] << 5);
      for (int position = 0; position < 8; position++)
        rate_range(capped[i] * 8 + position, 0, 0, 1000 << 5);
      rate_range(class_node(capped[i] >> 3), 0, 0, 8000 << 5);
    end

    // the scheduler serves open capped tenants and fills the other cycles from port 1
    spread_tenants.delete();
    for (int tenant = 512; tenant < TENANTS; tenant += 3)
      spread_tenants.push_back(tenant);
    spread_length_low = 64;
    schedule_length = 128;
    deq_mode = DEQ_SCHEDULE;
    wait_cycles(3000);
    window_start = cycle;
    for (int i = 0; i < 4; i++)
      start_bytes[i] = group_bytes[capped[i]];
    wait_cycles(12288);
    window = cycle - window_start;
    for (int i = 0; i < 4; i++) begin
      longint bytes;
      longint expected;
      longint bound;
      bytes = group_bytes[capped[i]] - start_bytes[i];
      expected = (longint'(caps[i]) * window) / 512;
      bound = max_frame + 12 * schedule_length;
      $display("groups: group %0d carried %0d bytes in %0d cycles, %0d expected at its cap, error bound %0d",
               capped[i], bytes, window, expected, bound);
      if (bytes > expected + bound || bytes < expected - bound)
        fail($sformatf("groups: group %0d carried %0d bytes, its cap allows %0d within %0d", capped[i], bytes,
                       expected, bound));
    end

    // at EWMA_SHIFT 0 the estimate is the rate measured over the last period, which was capped throughout
    wait_rebalance_idle();
    for (int i = 0; i < 4; i++) begin
      logic [31:0] data;
      int tolerance;
      reg_read(limits_address(group_node(capped[i]), 2), data);
      tolerance = caps[i] / 16 + (max_frame + 12 * schedule_length) / 16;
      if (int'(data[14:0]) > caps[i] + tolerance || int'(data[14:0]) < caps[i] - tolerance)
        fail($sformatf("groups: EWMA of group %0d is %0d, its cap is %0d", capped[i], data[14:0], caps[i]));
      measured_estimate[i] = int'(data[14:0]);
    end
    $display("groups: group estimates %p against caps %p", measured_estimate, caps);
    report_traffic("groups");
    quiesce_and_check("groups", 1024, 16);
  endtask

  // every register kind, errors, retries and writes during a rebalance

  // packed writes, of which the retried ones are not carried out
  task automatic packed_writes();
    logic [19:0] address [8];
    int value [8];
    int held [8];
    logic [3:0] kind [8];
    logic [31:0] data;
    int saved_foreign;
    int taken;
    saved_foreign = foreign_percent;
    foreign_percent = 0;
    while (ring_queue.size() != 0)
      @(posedge ring_clk);
    for (int i = 0; i < 8; i++) begin
      address[i] = (i < 6) ? REG_DEPTH + 20'(i) : (i == 6) ? REG_MAX_FRAME : REG_EWMA_SHIFT;
      held[i] = (i < 6) ? depth[i] : (i == 6) ? max_frame : ewma_shift;
      value[i] = (i < 6) ? 20000 + 111 * i : (i == 6) ? 1500 : 5;
      ring_send(1, address[i], value[i]);
      for (int gap = 0; gap < i; gap++)
        ring_queue.push_back('0);
    end
    taken = 0;
    for (int i = 0; i < 8; i++) begin
      ring_receive(address[i], kind[i], data);
      if (kind[i] == KIND_ACK) begin
        taken++;
        if (i < 6) begin
          depth[i] = value[i];
          depth_changed(i);
        end else if (i == 6) begin
          max_frame = value[i];
        end else begin
          ewma_shift = value[i];
        end
      end else if (kind[i] != KIND_RETRY)
        fail($sformatf("config: packed write %0d to %h answered with kind %0d", i, address[i], kind[i]));
    end
    if (kind[0] != KIND_ACK)
      fail("config: the first of the packed writes, met by an idle station, was not acknowledged");
    for (int i = 0; i < 8; i++) begin
      reg_read(address[i], data);
      if (data !== 32'(kind[i] == KIND_ACK ? value[i] : held[i]))
        fail($sformatf("config: %h reads %0d after a packed write of %0d answered with kind %0d, it held %0d",
                       address[i], data, value[i], kind[i], held[i]));
    end
    $display("config: %0d of 8 packed writes acknowledged, the others retried", taken);
    set_depths(32768, 32768, 32768, 32768, 32768, 32768);
    set_max_frame(2048);
    set_ewma_shift(2);
    foreign_percent = saved_foreign;
  endtask

  // limits accesses wait while a rebalance is in progress, other registers do not
  task automatic config_window(int round);
    logic [31:0] status;
    logic [31:0] data;
    logic [3:0] kind;
    logic [3:0] second_kind;
    logic [31:0] second_data;
    wait_rebalance_open(1024);
    set_depth(0, 30000 + round);
    reg_read(REG_STATUS, status);
    if (!status[1])
      fail("config: a DEPTH write did not complete inside the rebalance window");
    reg_read(bucket_address(77, 0), data);
    cfg_min[77] = 55 + round;
    rate_expect(77, cfg_min[77] << 5, cfg_max[77] << 5);
    ring_send(1, limits_address(77, 0), 55 + round);
    wait_cycles(40);
    ring_send(0, REG_STATUS, 0);
    ring_receive(REG_STATUS, second_kind, second_data);
    if (second_kind != KIND_RETRY)
      fail($sformatf("config: a request behind a waiting limits write got kind %0d", second_kind));
    ring_receive(limits_address(77, 0), kind, data);
    if (kind != KIND_ACK)
      fail($sformatf("config: limits write during a rebalance answered with kind %0d", kind));
    reg_read(REG_STATUS, status);
    if (status[1])
      fail("config: limits write acknowledged while the rebalance is still in progress");
    reg_expect(limits_address(77, 0), 32'(55 + round), '1, "limits written during a rebalance");
  endtask

  task automatic run_config();
    logic [31:0] data;
    logic [3:0] kind;
    logic [3:0] second_kind;
    logic [31:0] second_data;
    logic [19:0] unknown [$];
    int sample [$];
    bench_start();
    cycle_limit = cycle + 60000;
    foreign_percent = 30;

    // reset values
    reg_expect(REG_ID, 32'h52524231, '1, "ID");
    reg_expect(REG_CONTROL, 32'h3, '1, "CONTROL");
    reg_expect(REG_TREE_ERRORS, 32'h0, '1, "TREE_ERRORS");
    reg_expect(REG_MAX_FRAME, 32'd2048, '1, "MAX_FRAME");
    reg_expect(REG_EWMA_SHIFT, 32'd2, '1, "EWMA_SHIFT");
    reg_expect(REG_REBALANCE_COUNT, 32'h0, '1, "REBALANCE_COUNT");
    reg_expect(REG_REBALANCE_CYCLES, 32'h0, '1, "REBALANCE_CYCLES");
    for (int index = 0; index < 6; index++)
      reg_expect(REG_DEPTH + 20'(index), 32'd32768, '1, "DEPTH");
    sample = '{0, 1023, TENANTS + 77, TENANTS + 127, TENANTS + GROUPS + 15};
    foreach (sample[i]) begin
      for (int field = 0; field < (node_level(sample[i]) == 0 ? 4 : 3); field++)
        reg_expect(limits_address(sample[i], field), 32'h0, '1, "limits after reset");
      check_bucket(sample[i], "bucket after reset");
    end

    // read-write registers keep only their defined bits
    reg_write(REG_MAX_FRAME, 32'hffff_1234);
    reg_expect(REG_MAX_FRAME, 32'h1234, '1, "MAX_FRAME masked");
    reg_write(REG_EWMA_SHIFT, 32'hffff_fff5);
    reg_expect(REG_EWMA_SHIFT, 32'h5, '1, "EWMA_SHIFT masked");
    reg_write(REG_CONTROL, 32'hffff_fffe);
    reg_expect(REG_CONTROL, 32'h2, '1, "CONTROL masked");
    for (int index = 0; index < 6; index++) begin
      reg_write(REG_DEPTH + 20'(index), 32'hffe0_0000 | 32'(1000 * (index + 1)));
      reg_expect(REG_DEPTH + 20'(index), 32'(1000 * (index + 1)), '1, "DEPTH masked");
      depth[index] = 1000 * (index + 1);
      depth_changed(index);
    end

    // a zero-length dequeue of a full tenant clips both buckets to the lowered caps
    deq_mode = DEQ_SCRIPT;
    push_dequeue(400, 0);
    wait_script_done();
    check_bucket(400, "tenant clipped to lowered depths");
    // a write whose data word looks like a request header to this station
    reg_write(REG_MAX_FRAME, {KIND_READ, STATION, 20'h00100});
    reg_expect(REG_MAX_FRAME, 32'h0100, '1, "MAX_FRAME from a header-like word");
    set_max_frame(2048);
    set_ewma_shift(2);
    set_control(3);
    set_depths(32768, 32768, 32768, 32768, 32768, 32768);
    foreach (sample[i]) begin
      reg_write(limits_address(sample[i], 0), 32'hffff_8123);
      reg_expect(limits_address(sample[i], 0), 32'h0123, '1, "configured minimum masked");
      reg_write(limits_address(sample[i], 1), 32'h0000_7abc);
      reg_expect(limits_address(sample[i], 1), 32'h7abc, '1, "configured maximum");
      cfg_min[sample[i]] = 32'h123;
      cfg_max[sample[i]] = 32'h7abc;
      rate_expect(sample[i], 32'h123 << 5, 32'h7abc << 5);
    end

    // tree errors count and clear
    deq_mode = DEQ_SCRIPT;
    for (int i = 0; i < 5; i++)
      push_dequeue(300 + i, 100, 0, 1);
    push_dequeue(310, 100, 0, 0);
    wait_script_done();
    check_tree_errors("config");
    reg_write(REG_TREE_ERRORS, 32'h1234);
    tree_errors = 0;
    check_tree_errors("config after clear");

    config_window(0);

    // read-only registers and unknown addresses
    reg_expect_kind(1, REG_ID, 0, KIND_ERROR, "ID");
    reg_expect_kind(1, REG_STATUS, 0, KIND_ERROR, "STATUS");
    reg_expect_kind(1, REG_REBALANCE_COUNT, 0, KIND_ERROR, "REBALANCE_COUNT");
    reg_expect_kind(1, REG_REBALANCE_CYCLES, 0, KIND_ERROR, "REBALANCE_CYCLES");
    reg_expect_kind(1, limits_address(7, 2), 5, KIND_ERROR, "tenant EWMA");
    reg_expect_kind(1, limits_address(7, 3), 5, KIND_ERROR, "tenant last count");
    reg_expect_kind(1, limits_address(TENANTS + 3, 2), 5, KIND_ERROR, "group EWMA");
    reg_expect_kind(1, limits_address(TENANTS + GROUPS + 3, 2), 5, KIND_ERROR, "class EWMA");
    for (int field = 0; field < 7; field += 3) begin
      reg_expect_kind(1, bucket_address(9, field), 1, KIND_ERROR, "tenant bucket");
      reg_expect_kind(1, bucket_address(TENANTS + 9, field), 1, KIND_ERROR, "group bucket");
      reg_expect_kind(1, bucket_address(TENANTS + GROUPS + 9, field), 1, KIND_ERROR, "class bucket");
    end
    unknown = '{20'h00008, 20'h00016, 20'h0ffff, 20'h11003, 20'h11203, 20'h11240, 20'h21fff, 20'h22007,
                20'h22480, 20'hfffff};
    foreach (unknown[i]) begin
      reg_expect_kind(0, unknown[i], 0, KIND_ERROR, "unknown address");
      reg_expect_kind(1, unknown[i], 32'h1, KIND_ERROR, "unknown address");
    end
    reg_expect(REG_ID, 32'h52524231, '1, "ID after errors");

    // a second request while one is held gets a retry and is not carried out
    for (int round = 0; round < 2; round++) begin
      ring_send(1, REG_MAX_FRAME, 1000 + round);
      ring_send(1, REG_EWMA_SHIFT, 7);
      ring_receive(REG_MAX_FRAME, kind, data);
      ring_receive(REG_EWMA_SHIFT, second_kind, second_data);
      if (kind != KIND_ACK || second_kind != KIND_RETRY)
        fail($sformatf("config: held write and second write answered with kinds %0d and %0d", kind, second_kind));
      reg_expect(REG_EWMA_SHIFT, 32'd2, '1, "EWMA_SHIFT after a retried write");
      reg_expect(REG_MAX_FRAME, 32'(1000 + round), '1, "MAX_FRAME after the held write");
    end
    set_max_frame(2048);
    packed_writes();

    config_window(1);
    set_depth(0, 32768);

    // responses in a busy ring
    foreign_percent = 75;
    for (int i = 0; i < 12; i++)
      reg_expect(REG_ID, 32'h52524231, '1, "ID in a busy ring");
    for (int field = 0; field < 7; field += 2) begin
      reg_read(bucket_address(300, field), data);
      reg_read(bucket_address(TENANTS + 37, field), data);
      reg_read(bucket_address(TENANTS + GROUPS + 4, field), data);
    end
    foreign_percent = 30;

    reg_read(REG_REBALANCE_COUNT, data);
    if (data[15:0] < 2)
      fail($sformatf("config: REBALANCE_COUNT is %0d after two rebalance windows", data[15:0]));
    reg_read(REG_REBALANCE_CYCLES, data);
    if (data[15:0] == 0 || data[15:0] > rebalance_bound())
      fail($sformatf("config: REBALANCE_CYCLES is %0d at %0d lanes", data[15:0], lanes));
    $display("config: %0d foreign ring words forwarded, %0d responses", foreign_total, responses_total);
    foreign_percent = 0;
    quiesce_and_check("config", 1024, 8);
    check_bucket(300, "config");
    check_bucket(TENANTS + 37, "config");
  endtask

  // each domain reset alone in mid-traffic, with an access in the first cycle after it

  task automatic core_reset_cycle(string label, bit limits_waiting);
    logic [3:0] kind;
    logic [31:0] data;
    longint accepted_before;
    int init_reads;
    int init_errors;
    deq_mode = DEQ_SPREAD;
    spread_all();
    traffic_spread(60, 64, 1500, 0);
    wait_cycles(500 + random_below(200));

    // limits write waiting for the rebalance
    if (limits_waiting) begin
      wait_rebalance_active();
      ring_send(1, limits_address(10, 0), cfg_min[10]);
      wait_cycles(40);
    end

    // assertion between edges
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    core_up = 0;
    core_resetting = 1;
    reset_age = 0;
    init_words_left = NODES;
    model_reset(cycle);
    traffic_off();
    if (limits_waiting) begin
      ring_receive(limits_address(10, 0), kind, data, 400);
      if (kind != KIND_ERROR)
        fail($sformatf("%s: limits write waiting at the core reset answered with kind %0d", label, kind));
    end
    reg_access(0, REG_MAX_FRAME, 0, kind, data);
    if (kind != KIND_ERROR)
      fail($sformatf("%s: ring read during the core reset answered with kind %0d", label, kind));
    tap_instruction(IR_IDCODE);
    tap_read_idcode($sformatf("%s, core in reset", label));
    wait_cycles(12);

    // release between edges, with a dequeue, a backlog event and a ring read at once
    @(posedge clk);
    #(clk_period * 0.6);
    rst_n = 1'b1;
    deq_mode = DEQ_SCRIPT;
    push_dequeue(3, 0);
    send_backlog(20, 1);
    @(negedge ring_clk);
    ring_send(0, REG_MAX_FRAME, 0);
    ring_receive(REG_MAX_FRAME, kind, data);
    if (kind != KIND_ERROR)
      fail($sformatf("%s: ring read while initializing answered with kind %0d", label, kind));
    accepted_before = accepted_total;

    // reads while initializing
    init_reads = 0;
    init_errors = 0;
    while (!core_up && init_reads < 40) begin
      reg_access(0, REG_ID, 0, kind, data);
      init_reads++;
      if (kind == KIND_ERROR)
        init_errors++;
      else if (kind != KIND_DATA || data !== 32'h52524231)
        fail($sformatf("%s: ID read while initializing answered with kind %0d, data %h", label, kind, data));
      else if (!core_up)
        fail($sformatf("%s: ID read answered with data before deq_ready rose", label));
    end
    if (init_errors == 0)
      fail($sformatf("%s: no read during the initialization got an error response", label));
    wait_core_up(label);
    wait_init_words(label);
    wait_script_done();
    if (accepted_total != accepted_before + 1)
      fail($sformatf("%s: the dequeue offered at the release was taken %0d times", label,
                     accepted_total - accepted_before));
    backlog[20] = 0;

    // configuration and memories back at their reset values
    reg_expect(REG_MAX_FRAME, 32'd2048, '1, "MAX_FRAME after a core reset");
    reg_expect(REG_DEPTH, 32'd32768, '1, "DEPTH after a core reset");
    reg_expect(REG_TREE_ERRORS, 32'd0, '1, "TREE_ERRORS after a core reset");
    reg_expect(limits_address(10, 0), 32'd0, '1, "limits after a core reset");
    reg_expect(limits_address(10, 1), 32'd0, '1, "limits after a core reset");
    reg_expect(limits_address(class_node(5), 0), 32'd0, '1, "class limits after a core reset");
    reg_expect(limits_address(class_node(5), 1), 32'd0, '1, "class limits after a core reset");
    check_bucket(10, label);
    check_bucket(3, label);
    check_bucket(group_node(1), label);
  endtask

  task automatic run_resets();
    logic [3:0] kind;
    logic [31:0] data;
    bit [63:0] captured;
    bit ignored;
    bit done;
    bit [27:0] fails;
    longint accepted_before;
    longint words_before;
    int answered;
    bench_start();
    cycle_limit = cycle + 60000;
    foreign_percent = 20;
    set_max_frame(1000);
    set_depth(0, 4096);
    set_limits(10, 100, 200);
    set_limits(class_node(5), 300, 700);
    tree_errors = 0;

    // core reset
    core_reset_cycle("core reset", 0);

    // the dropped backlog event leaves tenant 20 idle at the next rebalance
    set_limits(20, 200, 200);

    // ring reset under a waiting limits write
    // The write is held in the core until the rebalance ends, and the ring monitor fails on a response to it.
    wait_rebalance_active();
    ring_send(1, limits_address(10, 0), cfg_min[10]);
    wait_cycles(40);
    #(RING_PERIOD * 0.4);
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #(RING_PERIOD * 0.7);
    ring_rst_n = 1'b1;
    responses.delete();
    repeat (8) @(posedge ring_clk);
    reg_expect(REG_ID, 32'h52524231, '1, "ID after a ring reset dropped a waiting write");
    reg_expect(limits_address(10, 0), 32'(cfg_min[10]), '1, "limits after a ring reset dropped a waiting write");
    wait_rebalance_idle();
    wait_cycles(512);
    reg_read(bucket_address(20, 2), data);
    if (data[19:0] != 0)
      fail($sformatf("core reset: tenant 20 holds minimum rate %0d, its backlog event during the initialization was taken",
                     data[19:0]));
    rate_loaded(20, cycle, 0, 200 << 5);

    // ring reset with a write in flight
    set_depth(0, 8192);
    set_max_frame(1000);
    deq_mode = DEQ_SPREAD;
    spread_all();
    traffic_spread(60, 64, 1500, 0);
    wait_cycles(300);
    ring_send(1, REG_MAX_FRAME, 1234);
    repeat (2) @(posedge ring_clk);
    #(RING_PERIOD * 0.4);
    accepted_before = accepted_total;
    words_before = words_total;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #(RING_PERIOD * 0.7);
    ring_rst_n = 1'b1;
    responses.delete();
    @(negedge ring_clk);
    ring_send(0, REG_MAX_FRAME, 0);
    ring_receive(REG_MAX_FRAME, kind, data, 200);
    answered = 0;
    while (kind == 0 && answered < 3) begin
      outstanding.delete();
      ring_send(0, REG_MAX_FRAME, 0);
      ring_receive(REG_MAX_FRAME, kind, data, 200);
      answered++;
    end
    if (kind != KIND_DATA || (data != 1234 && data != 1000))
      fail($sformatf("ring reset: MAX_FRAME read after the ring reset gives kind %0d, data %0d", kind, data));
    max_frame = int'(data);
    if (accepted_total == accepted_before)
      fail("ring reset: no dequeue was taken while the ring was in reset");
    reg_expect(REG_DEPTH, 32'd8192, '1, "DEPTH after a ring reset");
    reg_expect(limits_address(20, 1), 32'd200, '1, "limits after a ring reset");
    $display("ring reset: %0d dequeues and %0d words while the station was reset", accepted_total - accepted_before,
             words_total - words_before);

    // TAP reset in the middle of a data register scan, with test mode set
    tap_instruction(IR_SCAN_MODE);
    tap_dr(1, 64'h1, captured);
    tap_dr(1, 64'h1, captured);
    if (captured[0] !== 1'b1)
      fail("TAP reset: SCAN_MODE does not read back as set");
    tap_instruction(IR_BYPASS);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_steps(5, 1'b0);
    #(TCK_PERIOD * 0.3);
    accepted_before = accepted_total;
    trst_n = 1'b0;
    tap_checks = 0;
    #(TCK_PERIOD * 2.4);
    trst_n = 1'b1;
    tap_state = TAP_RESET;
    tap_checks = 1;
    tap_steps(4, 1'b0);
    tap_read_idcode("TAP reset, first scan");
    tap_instruction(IR_SCAN_MODE);
    tap_dr(1, 64'h0, captured);
    if (captured[0] !== 1'b0)
      fail("TAP reset: SCAN_MODE still set after the TAP reset");
    tap_mbist_status(done, fails);
    if (done !== 1'b0)
      fail("TAP reset: MBIST done without a run");
    if (accepted_total == accepted_before)
      fail("TAP reset: no dequeue was taken while the TAP was reset");

    // core reset under a waiting limits write
    core_reset_cycle("core reset during a limits write", 1);

    traffic_off();
    foreign_percent = 0;
    report_traffic("resets");
    quiesce_and_check("resets", 1024, 16);
  endtask

  // IDCODE, BYPASS, SCAN_MODE and the memory test

  task automatic run_tap();
    bit [63:0] captured;
    int floor_nodes [$];
    bit done;
    bit [27:0] fails;
    longint start;
    logic [3:0] codes [$];
    bench_start();
    cycle_limit = cycle + 60000;

    // IDCODE is selected by the reset
    tap_steps(3, 1'b0);
    tap_read_idcode("after TRST");
    tap_instruction(IR_BYPASS);
    tap_logic_reset();
    tap_read_idcode("after Test-Logic-Reset");
    tap_instruction(IR_IDCODE);
    tap_read_idcode("IDCODE instruction");

    // BYPASS and every unused code
    codes = '{4'h0, 4'h5, 4'h9, 4'hc, 4'he, 4'hf};
    foreach (codes[i]) begin
      tap_instruction(codes[i]);
      tap_dr(10, 64'h2d3, captured);
      if (captured[9:0] !== {9'h0d3, 1'b0})
        fail($sformatf("instruction %h does not act as BYPASS: shifted out %h", codes[i], captured[9:0]));
    end

    // SCAN_MODE
    tap_instruction(IR_SCAN_MODE);
    tap_dr(1, 64'h1, captured);
    tap_dr(1, 64'h0, captured);
    if (captured[0] !== 1'b1)
      fail("SCAN_MODE did not capture the test mode set by the previous update");
    tap_dr(1, 64'h0, captured);
    if (captured[0] !== 1'b0)
      fail("SCAN_MODE did not clear");

    // MBIST on all 28 macros, started during the first rebalance, which these scans reach
    tap_mbist_status(done, fails);
    if (done)
      fail("MBIST done before a run");
    wait_rebalance_active();
    traffic_off();
    wait_cycles(64);
    words_ignored = 1;
    core_up = 0;
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 64'h1, captured);
    start = cycle;
    do begin
      tap_mbist_status(done, fails);
      if (cycle - start > 100000) begin
        fail("MBIST not done within 100000 cycles");
        bench_end();
      end
    end while (!done);
    $display("tap: MBIST done within %0d cycles, fail flags %h", cycle - start, fails);
    if (fails != 0)
      fail($sformatf("MBIST reports failing macros %h", fails));
    tap_mbist_status(done, fails);
    if (!done || fails != 0)
      fail("MBIST done and pass flags did not hold");

    // leaving MBIST initializes the core again
    core_resetting = 1;
    reset_age = 0;
    init_words_left = NODES;
    words_ignored = 0;
    model_reinit(cycle);
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 64'h0, captured);
    wait_core_up("after MBIST", 40000);
    wait_init_words("after MBIST");
    for (int node = 3; node < NODES; node += 97)
      reg_expect(limits_address(node, 2), 32'h0, '1, "EWMA after MBIST");
    for (int tenant = 40; tenant < TENANTS; tenant += 331)
      reg_expect(limits_address(tenant, 3), 32'h0, '1, "last captured count after MBIST");
    tap_mbist_status(done, fails);
    if (done)
      fail("MBIST done still set after start was cleared");

    // the core works after the test
    for (int node = 0; node < NODES; node += 389)
      check_bucket(node, "after MBIST");
    deq_mode = DEQ_SCRIPT;
    for (int i = 0; i < 100; i++)
      push_dequeue(random_below(TENANTS), 64 + random_below(1400));
    wait_script_done();

    // token floor at rate zero
    for (int i = 0; i < 70; i++)
      push_dequeue(600, 32767);
    wait_script_done();
    wait_cycles(16);
    floor_nodes.push_back(600);
    floor_nodes.push_back(group_node(600 >> 3));
    floor_nodes.push_back(class_node(600 >> 6));
    foreach (floor_nodes[i]) begin
      for (int kind = 0; kind < 2; kind++)
        reg_expect(bucket_address(floor_nodes[i], kind), 32'hfe00_0000, '1, "tokens at the floor");
      check_bucket(floor_nodes[i], "token floor");
    end

    tap_pause_checks();
    tap_instruction(IR_IDCODE);
    tap_read_idcode("end");
    quiesce_and_check("tap", 1024, 8);
    check_bucket(5, "tap");
  endtask

  // minimum rates loaded by a rebalance against the reference vectors

  // one bit above each vector marks a line that was not read
  logic [47:0] vector_tenant [TENANTS];
  logic [47:0] vector_group [GROUPS];
  logic [47:0] vector_class [CLASSES];

  // a node whose limits stay zero needs no write
  task automatic set_vector_limits(int node, int minimum, int maximum);
    if (minimum != 0 || maximum != 0)
      set_limits(node, minimum, maximum);
  endtask

  task automatic check_vector_rates(input int node, input int allocation, input int maximum, inout int checked);
    int minimum_rate;
    int maximum_rate;
    read_rates(node, minimum_rate, maximum_rate);
    if (minimum_rate != allocation << 5 || maximum_rate != maximum << 5)
      fail($sformatf("waterfill: %s holds rates %0d and %0d, the reference gives %0d and %0d", node_name(node),
                     minimum_rate, maximum_rate, allocation << 5, maximum << 5));
    checked++;
  endtask

  // open tenants per group in class node 2
  // Group 20 holds a pool that no single share can carry, and group 16 a share that passes the rate range
  // over two passes.
  int open_group [5] = '{17, 18, 19, 20, 16};
  int open_count [5] = '{3, 5, 7, 1, 5};

  // two groups of class node 9, outside the vectors' samples
  // In the first, tenants of one lane share 300 over two passes with no share reaching 1024. In the second,
  // five open tenants split a pool that leaves four over.
  int small_group = 75;
  int fifth_group = 76;

  task automatic open_groups();
    // backlog, with paused tenants idle
    for (int i = 0; i < 5; i++)
      for (int position = 0; position < 8; position++) begin
        int tenant;
        tenant = open_group[i] * 8 + position;
        if (position < open_count[i])
          send_backlog(tenant, 1);
        else
          send_backlog(tenant, (position % 3 == 0) ? 3 : (position % 3 == 1) ? 2 : 0);
      end
    for (int tenant = 21 * 8; tenant < 24 * 8; tenant++)
      send_backlog(tenant, (tenant % 2 == 0) ? 0 : 2);
    for (int position = 0; position < 8; position++) begin
      send_backlog(small_group * 8 + position, (position % 2 == 0 && position != 0) ? 1 : (position % 4 == 1) ? 2 : 0);
      send_backlog(fifth_group * 8 + position, (position < 5) ? 1 : 0);
    end
    wait_backlog_done();

    // tenant limits
    for (int i = 0; i < 5; i++)
      for (int position = 0; position < 8; position++) begin
        int tenant;
        tenant = open_group[i] * 8 + position;
        if (i == 3)
          set_limits(tenant, position == 0 ? 0 : 32767, 32767);
        else if (i == 4)
          set_limits(tenant, position < 4 ? 10 + position : position == 4 ? 0 : 32767,
                     position < 4 ? 110 + position : 32767);
        else if (position == 0)
          set_limits(tenant, 40 + i, 45 + 3 * i);
        else if (position < open_count[i])
          set_limits(tenant, 17 * position + i, 3000 + 977 * position);
        else
          set_limits(tenant, 2000 + 1234 * position + 97 * i, 2000 + 1234 * position + 97 * i);
      end

    // group limits, with an idle group whose cfg_min is above its cfg_max
    for (int group = 16; group < 20; group++)
      set_limits(group_node(group), group - 6, group + 94);
    set_limits(group_node(20), 0, 32767);
    set_limits(group_node(21), 500, 0);
    set_limits(group_node(22), 32767, 32767);
    set_limits(group_node(23), 32767, 32767);

    // small shares over two passes, and five open tenants sharing a pool of 104
    set_limits(small_group * 8, 300, 300);
    set_limits(small_group * 8 + 2, 0, 10);
    set_limits(small_group * 8 + 4, 0, 1000);
    set_limits(small_group * 8 + 6, 0, 1000);
    for (int position = 0; position < 5; position++)
      set_limits(fifth_group * 8 + position, 0, 1000);
    set_limits(fifth_group * 8 + 5, 30, 30);
    set_limits(fifth_group * 8 + 6, 34, 34);
    set_limits(fifth_group * 8 + 7, 40, 40);
  endtask

  task automatic run_waterfill();
    int class_sample [4];
    int group_sample [4];
    int checked;
    bit loaded_ok;
    bench_start();
    cycle_limit = cycle + 60000;
    class_sample = '{1, 5, 10, 14};
    group_sample = '{9, 46, 83, 120};

    // vectors
    for (int i = 0; i < TENANTS; i++)
      vector_tenant[i] = 48'h8000_0000_0000;
    for (int i = 0; i < GROUPS; i++)
      vector_group[i] = 48'h8000_0000_0000;
    for (int i = 0; i < CLASSES; i++)
      vector_class[i] = 48'h8000_0000_0000;
    $readmemh("tests/cases/waterfill_tenant.mem", vector_tenant);
    $readmemh("tests/cases/waterfill_group.mem", vector_group);
    $readmemh("tests/cases/waterfill_class.mem", vector_class);
    loaded_ok = 1;
    for (int i = 0; i < TENANTS; i++)
      if ((^vector_tenant[i] === 1'bx) || vector_tenant[i][47])
        loaded_ok = 0;
    for (int i = 0; i < GROUPS; i++)
      if ((^vector_group[i] === 1'bx) || vector_group[i][47:45] != 0)
        loaded_ok = 0;
    for (int i = 0; i < CLASSES; i++)
      if ((^vector_class[i] === 1'bx) || vector_class[i][47:45] != 0)
        loaded_ok = 0;
    if (!loaded_ok) begin
      fail("waterfill: the vector files in tests/cases are missing or incomplete");
      bench_end();
    end

    // backlog states, some sent twice with a wrong first value, some beside a zero-length dequeue
    deq_mode = DEQ_SCRIPT;
    for (int tenant = 0; tenant < TENANTS; tenant++) begin
      int state;
      state = int'(vector_tenant[tenant][16:15]);
      if (tenant % 16 == 5) begin
        wait_backlog_done();
        wait_script_done();
        push_dequeue(tenant, 0);
        send_backlog(tenant, state);
      end else begin
        if (tenant % 3 == 0)
          send_backlog(tenant, state ^ 1);
        send_backlog(tenant, state);
      end
    end
    wait_backlog_done();
    wait_script_done();
    for (int tenant = 0; tenant < TENANTS; tenant++)
      if (backlog[tenant] != vector_tenant[tenant][16:15])
        fail($sformatf("waterfill: bench lost the backlog state of tenant %0d", tenant));
    $display("waterfill: %0d backlog events, %0d beside a dequeue of the same tenant", backlog_taken,
             backlog_same_edge);
    if (backlog_same_edge == 0)
      fail("waterfill: no backlog event met a dequeue of its tenant");

    // Limits of all class nodes, of every group in four class nodes and of every tenant in four groups. The
    // rebalance is off meanwhile, since limit writes wait in the station while it runs, and the estimators
    // have no traffic to follow.
    set_control(2);
    for (int index = 0; index < CLASSES; index++)
      set_vector_limits(class_node(index), int'(vector_class[index][44:30]), int'(vector_class[index][29:15]));
    foreach (class_sample[i])
      for (int position = 0; position < 8; position++) begin
        int group;
        group = class_sample[i] * 8 + position;
        set_vector_limits(group_node(group), int'(vector_group[group][44:30]), int'(vector_group[group][29:15]));
      end
    foreach (group_sample[i])
      for (int position = 0; position < 8; position++) begin
        int tenant;
        tenant = group_sample[i] * 8 + position;
        set_vector_limits(tenant, int'(vector_tenant[tenant][46:32]), int'(vector_tenant[tenant][31:17]));
      end
    open_groups();
    set_control(3);
    wait_rebalances(1);
    wait_cycles(256);

    // field 2 is the expected allocation << 5 and field 3 cfg_max << 5
    checked = 0;
    for (int index = 0; index < CLASSES; index++)
      check_vector_rates(class_node(index), int'(vector_class[index][14:0]), int'(vector_class[index][29:15]),
                         checked);
    foreach (class_sample[i])
      for (int position = 0; position < 8; position++) begin
        int group;
        group = class_sample[i] * 8 + position;
        check_vector_rates(group_node(group), int'(vector_group[group][14:0]), int'(vector_group[group][29:15]),
                           checked);
      end
    foreach (group_sample[i])
      for (int position = 0; position < 8; position++) begin
        int tenant;
        tenant = group_sample[i] * 8 + position;
        check_vector_rates(tenant, int'(vector_tenant[tenant][14:0]), int'(vector_tenant[tenant][31:17]), checked);
      end
    $display("waterfill: rates of %0d nodes checked: all %0d class nodes, the groups of class nodes %p, the tenants of groups %p",
             checked, CLASSES, class_sample, group_sample);
    for (int node = 0; node < NODES; node++)
      if (cfg_min[node] != 0 || cfg_max[node] != 0)
        rate_range(node, 0, 0, (cfg_min[node] > cfg_max[node] ? cfg_min[node] : cfg_max[node]) << 5);
    foreach (open_group[i])
      check_siblings(open_group[i] * 8, 0, $sformatf("waterfill, %0d open tenants", open_count[i]));
    check_siblings(group_node(16), 1, "waterfill, five open groups");
    check_siblings(small_group * 8, 0, "waterfill, small shares");
    check_siblings(fifth_group * 8, 0, "waterfill, a pool of 104 over five");
    quiesce_and_check("waterfill", 4096, 16);
  endtask

  // group limit writes that land while a queued rewrite of the same group loads

  localparam int RACE_SWEEP = 128;
  localparam int RACE_ATTEMPTS = 3;
  // a limit write reaches the bucket within one background refresh round of its answer, 32,768 cycles at most
  localparam longint RACE_BOUND = 32768;
  // every send sits at this fraction of a core cycle after a core edge, so each offset from the send is also
  // a single offset from the write's arrival in the core
  localparam real RACE_PHASE = 0.375;
  // A group bucket read under traffic waits 16 cycles and then up to two steals, which come 128 cycles
  // apart, on top of its ring round trip of 52 cycles.
  localparam longint RACE_SPACING = 324;
  // the refresh reaches every group within this many steals that serve it, and its rewrite is served two
  // steals after it is offered
  localparam int RACE_REFRESHED = GROUPS + 3;

  int race_order [GROUPS];
  int race_offset [GROUPS];
  int race_attempt [GROUPS];
  longint race_answer [GROUPS];
  longint race_landing [GROUPS];
  longint race_own [GROUPS];
  bit race_idle [GROUPS];
  bit race_missed [GROUPS];
  int race_first [GROUPS];
  realtime race_period;

  function automatic int race_minimum(int group, int attempt);
    return 96 + group % 32 + 40 * attempt;
  endfunction

  function automatic int race_maximum(int group, int attempt);
    return 1900 + group + 200 * attempt;
  endfunction

  // a rate the bucket may hold: the reset value or one of the group's own writes
  function automatic bit race_known(int group, int rate, int field);
    if (rate == 0)
      return 1;
    for (int attempt = 0; attempt <= race_attempt[group]; attempt++)
      if (rate == (field == 0 ? race_minimum(group, attempt) : race_maximum(group, attempt)) << 5)
        return 1;
    return 0;
  endfunction

  // round trip of a limits write in core cycles, the least of a few under traffic; the written zero is the
  // value in force, so the rewrites it posts change nothing
  task automatic race_round_trip(output longint trip);
    logic [3:0] kind;
    logic [31:0] data;
    trip = 1 << 20;
    for (int i = 0; i < 4; i++) begin
      longint sent;
      @(posedge ring_clk);
      sent = cycle;
      ring_send(1, limits_address(group_node(0), 1), 32'h0);
      ring_receive(limits_address(group_node(0), 1), kind, data);
      if (kind != KIND_ACK)
        fail($sformatf("limit_race: calibration write answered with kind %0d", kind));
      if (cycle - sent < trip)
        trip = cycle - sent;
    end
  endtask

  // the maximum write of a group, sent at a ring edge chosen ahead so that its dequeue can come before it
  task automatic race_trial(input int group, input int offset, input int base, output bit reached);
    logic [3:0] kind;
    logic [31:0] data;
    longint send;
    longint start;
    int node;
    int lead;
    node = group_node(group);

    // the minimum posts a rewrite that the saturated group memory keeps queued
    cfg_min[node] = race_minimum(group, race_attempt[group]);
    rate_expect(node, cfg_min[node] << 5, cfg_max[node] << 5);
    reg_write(limits_address(node, 0), cfg_min[node]);

    lead = int'($ceil((8 - base) * race_period / RING_PERIOD));
    if (lead < 1)
      lead = 1;
    forever begin
      real span;
      real edges;
      @(posedge ring_clk);
      span = ($realtime + lead * RING_PERIOD - last_clock_edge) / race_period;
      edges = $floor(span);
      if (span - edges >= RACE_PHASE && span - edges < RACE_PHASE + 0.25) begin
        send = cycle + longint'(edges);
        break;
      end
    end
    forced_tenant = group * 8 + random_below(8);
    forced_at = send + base + offset - 1;
    forced_due = 1;
    repeat (lead) @(posedge ring_clk);
    if (cycle != send)
      fail($sformatf("limit_race: write of group %0d sent at cycle %0d, planned for %0d", group, cycle, send));

    cfg_max[node] = race_maximum(group, race_attempt[group]);
    rate_expect(node, cfg_min[node] << 5, cfg_max[node] << 5);
    ring_send(1, limits_address(node, 1), cfg_max[node]);
    ring_receive(limits_address(node, 1), kind, data);
    if (kind != KIND_ACK)
      fail($sformatf("limit_race: maximum write of group %0d answered with kind %0d", group, kind));
    race_answer[group] = cycle;
    start = cycle;
    while (forced_due) begin
      @(posedge clk);
      if (cycle - start > 4096) begin
        fail($sformatf("limit_race: the dequeue of tenant %0d was not taken", forced_tenant));
        forced_due = 0;
        forced_taken = -1;
      end
    end
    race_landing[group] = forced_taken - send;
    reached = race_landing[group] == base + offset;
  endtask

  // The maximum rate tells whether a rewrite that read the group's last write has loaded, because a rewrite
  // takes both rates from the limits word and the maximum is written last.
  task automatic race_judge(input int group, output bit loaded);
    logic [31:0] data;
    int node;
    node = group_node(group);
    reg_read(bucket_address(node, 3), data);
    if (data[31:20] != 0 || !race_known(group, int'(data[19:0]), 1))
      fail($sformatf("limit_race: group %0d holds maximum rate %h, which no write set", group, data));
    race_first[group] = int'(data[19:0]);
    loaded = race_first[group] == cfg_max[node] << 5;
  endtask

  task automatic run_limit_race();
    longint trip;
    longint late_first;
    longint late_last;
    realtime edge_time;
    int base;
    int shuffle [RACE_SWEEP];
    int busy [$];
    int idle [$];
    int recheck [$];
    longint trial_start;
    longint shortest;
    longint closest;
    int redone;
    int unreached;
    int unloaded;
    int early;
    int lost;
    int late;
    int shown;
    bench_start();
    cycle_limit = cycle + 150000;

    // rates come only from the limit writes; small group buckets let the groups fall and wake under traffic
    set_control(2);
    set_max_frame(256);
    set_depth(2, 8192);
    set_depth(3, 8192);
    calibrate_stamps(8 * 2 + 1, 8 * 4 + 1);
    @(posedge clk);
    edge_time = $realtime;
    @(posedge clk);
    race_period = $realtime - edge_time;

    // groups alternate between the two halves, and each half is written while the other carries the traffic
    spread_tenants.delete();
    for (int tenant = 0; tenant < TENANTS; tenant++)
      if ((tenant >> 3) % 2 == 1)
        spread_tenants.push_back(tenant);
    traffic_spread(100, 64, 64, 0);
    race_round_trip(trip);
    base = int'(trip / 2) - RACE_SWEEP / 2;
    $display("limit_race: a limits write takes %0d cycles from send to answer, dequeues at %0d to %0d cycles from the send",
             trip, base, base + RACE_SWEEP - 1);

    // every offset once, in a random order
    for (int i = 0; i < RACE_SWEEP; i++)
      shuffle[i] = i;
    for (int i = RACE_SWEEP - 1; i > 0; i--) begin
      int other;
      int kept;
      other = random_below(i + 1);
      kept = shuffle[i];
      shuffle[i] = shuffle[other];
      shuffle[other] = kept;
    end

    // the groups written second see no dequeue after their own and load through the refresh
    redone = 0;
    unreached = 0;
    shortest = 1 << 30;
    closest = 1 << 30;
    for (int trial = 0; trial < GROUPS; trial++) begin
      int group;
      bit reached;
      if (trial == GROUPS / 2) begin
        spread_tenants.delete();
        for (int tenant = 0; tenant < TENANTS; tenant++)
          if ((tenant >> 3) % 2 == 0)
            spread_tenants.push_back(tenant);
      end
      group = 2 * (trial % (GROUPS / 2)) + trial / (GROUPS / 2);
      race_order[trial] = group;
      race_offset[group] = shuffle[trial];
      race_idle[group] = trial >= GROUPS / 2;
      race_attempt[group] = 0;
      if (race_idle[group])
        idle.push_back(group);
      else
        busy.push_back(group);
      trial_start = cycle;
      forever begin
        race_trial(group, race_offset[group], base, reached);
        if (race_attempt[group] == 0 && race_answer[group] - trial_start < shortest)
          shortest = race_answer[group] - trial_start;
        if (reached || race_attempt[group] == RACE_ATTEMPTS - 1)
          break;
        race_attempt[group]++;
        redone++;
      end
      if (!reached)
        unreached++;
      if (trial > GROUPS / 2 && race_answer[group] - race_answer[race_order[trial - 1]] < closest)
        closest = race_answer[group] - race_answer[race_order[trial - 1]];
    end
    $display("limit_race: %0d of %0d offsets reached, %0d writes repeated after a dequeue missed its offset",
             RACE_SWEEP - unreached, RACE_SWEEP, redone);
    $display("limit_race: trials end at cycle %0d, shortest write pair %0d cycles, idle answers at least %0d cycles apart",
             cycle, shortest, closest);
    if (unreached != 0)
      fail($sformatf("limit_race: %0d offsets not reached in %0d attempts", unreached, RACE_ATTEMPTS));

    // An idle group is read once the refresh has passed it since its answer, which the steals that served
    // no group bucket read show, or at its bound if that comes first. A group with traffic may be read
    // earlier while the ring has time, since its rates stay once loaded. Either is read again at its bound
    // if wrong.
    unloaded = 0;
    early = 0;
    late_first = 1 << 30;
    late_last = 0;
    while (idle.size() != 0 || busy.size() != 0) begin
      int group;
      bit loaded;
      if (idle.size() != 0 && (cycle >= race_answer[idle[0]] + RACE_BOUND ||
                               refresh_steals_after(race_answer[idle[0]]) >= RACE_REFRESHED)) begin
        group = idle.pop_front();
        if (cycle - race_answer[group] < late_first)
          late_first = cycle - race_answer[group];
        if (cycle - race_answer[group] > late_last)
          late_last = cycle - race_answer[group];
      end else if (busy.size() != 0 &&
                   (idle.size() == 0 || cycle + RACE_SPACING < race_answer[idle[0]] + RACE_BOUND)) begin
        group = busy.pop_front();
      end else begin
        @(posedge clk);
        continue;
      end
      race_judge(group, loaded);
      race_missed[group] = 0;
      if (!loaded && cycle < race_answer[group] + RACE_BOUND) begin
        recheck.push_back(group);
        early++;
      end else if (!loaded) begin
        race_missed[group] = 1;
        unloaded++;
      end
    end
    recheck.sort() with (race_answer[item]);
    foreach (recheck[i]) begin
      bit loaded;
      while (cycle < race_answer[recheck[i]] + RACE_BOUND)
        @(posedge clk);
      race_judge(recheck[i], loaded);
      if (!loaded) begin
        race_missed[recheck[i]] = 1;
        unloaded++;
      end
    end
    $display("limit_race: idle groups first read %0d to %0d cycles after their answers, %0d groups read again at their bound, %0d not loaded",
             late_first, late_last, early, unloaded);
    if (late_last > RACE_BOUND + RACE_SPACING)
      fail($sformatf("limit_race: an idle group was read %0d cycles after its answer, not at its bound", late_last));

    // A group whose rewrite is still pending loads at a dequeue of its own, while one whose write was lost
    // keeps its rates. The missed groups take their dequeues in turns, each 64 cycles or more after the
    // group's previous one, and are read 64 cycles or more after their last.
    lost = 0;
    late = 0;
    shown = 0;
    for (int i = 0; i < 4; i++)
      foreach (race_order[trial]) begin
        int group;
        longint start;
        group = race_order[trial];
        if (!race_missed[group])
          continue;
        while (i > 0 && cycle < race_own[group] + 64)
          @(posedge clk);
        forced_tenant = group * 8 + i;
        forced_at = cycle;
        forced_due = 1;
        start = cycle;
        while (forced_due && cycle - start < 4096)
          @(posedge clk);
        if (forced_due)
          fail($sformatf("limit_race: the dequeue of tenant %0d was not taken", forced_tenant));
        forced_due = 0;
        race_own[group] = cycle;
      end
    // the traffic stops once the dequeues are taken, so that the reads wait for no steal
    if (unloaded != 0) begin
      wait_cycles(64);
      traffic_off();
    end
    foreach (race_order[trial]) begin
      int group;
      int minimum;
      int maximum;
      group = race_order[trial];
      if (!race_missed[group])
        continue;
      read_rates(group_node(group), minimum, maximum);
      if (!race_known(group, minimum, 0) || !race_known(group, maximum, 1))
        fail($sformatf("limit_race: group %0d holds rates %0d and %0d, which no write set", group, minimum,
                       maximum));
      if (minimum == cfg_min[group_node(group)] << 5 && maximum == cfg_max[group_node(group)] << 5)
        late++;
      else
        lost++;
      if (shown < 20) begin
        shown++;
        $display("limit_race: group %0d (%s after its write) offset %0d, dequeue %0d cycles after the send: maximum %0d at the bound, rates %0d and %0d after dequeues of its own, %0d and %0d written",
                 group, race_idle[group] ? "no traffic" : "traffic", race_offset[group], race_landing[group],
                 race_first[group] >> 5, minimum >> 5, maximum >> 5, cfg_min[group_node(group)],
                 cfg_max[group_node(group)]);
      end
    end

    $display("limit_race: %0d of %0d writes lost", lost, GROUPS);
    $display("limit_race: %0d of %0d groups loaded late, pending at their bound", late, GROUPS);
    if (lost != 0)
      fail($sformatf("limit_race: %0d group limit writes never reached the bucket", lost));
    if (late != 0)
      fail($sformatf("limit_race: %0d group limit writes not in the bucket one refresh round after their answers",
                     late));
    held_merges();
    quiesce_and_check("limit_race", 2048, 16);
    report_traffic("limit_race");
  endtask
