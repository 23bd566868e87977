  // Tenant limit writes on a bank that dequeues saturate, loaded through the background refresh
  //
  // Dequeues of the even groups' tenants of one bank take every cycle but the stolen ones, so the lane's
  // operations on that bank go out only in stolen slots, where each refresh is sent as the rewrite of its
  // tenant when that tenant has one pending (specification, Slot budget and Schedule). The maximum rate of
  // each idle tenant of the bank (the odd groups) is written over the ring. Its bucket is then read in turn
  // until it holds the new rate, and the timestamp read next gives the cycle of the operation that loaded it.
  // The reads keep one access waiting on the bank, which takes every other steal, so the refresh round is
  // 256 steals of 128 cycles, four periods, and a tenant whose refresh falls in the rebalance window meets
  // the window in every round. Each tenant is read again well within a round, so the load is the only
  // operation on it between two reads and the timestamp is its cycle. An operation is offered when the
  // steal before it has served the one ahead, and is taken and served at the next two steals, so a
  // timestamp lies up to 512 cycles after the offer that decided whether the refresh carried the rewrite.
  // These tenants are also the idle tenants of the rewrite run's saturated bank, which loads only its
  // dequeued tenants itself.

  localparam int LATE_BANK = 1;
  // a tenant rewrite reaches its bucket within one refresh round of the write (specification, Schedule)
  localparam longint LATE_BOUND = 32768;

  longint late_answer [TENANTS];
  longint late_loaded [TENANTS];
  bit late_done [TENANTS];

  task automatic run_lane_late();
    int idle [$];
    int left;
    int late;
    int over;
    longint worst;
    int worst_tenant;
    longint window_start;
    longint window_length;
    logic [31:0] data;
    int audit [$];
    longint writes_start;
    longint last_load;
    bench_start();
    cycle_limit = cycle + 120000;
    calibrate_stamps(8 * 2 + LATE_BANK, 8 * 4 + LATE_BANK);
    spread_tenants.delete();
    for (int group = 0; group < GROUPS; group += 2)
      spread_tenants.push_back(group * 8 + LATE_BANK);
    traffic_spread(100, 64, 64, 0);
    wait_cycles(512);
    writes_start = cycle;
    for (int group = 1; group < GROUPS; group += 2) begin
      int tenant;
      tenant = group * 8 + LATE_BANK;
      set_limit_maximum(tenant, 200 + group);
      late_answer[tenant] = cycle;
      late_done[tenant] = 0;
      late_loaded[tenant] = -1;
      idle.push_back(tenant);
    end
    $display("lane_late: maximum of %0d idle tenants of bank %0d written, answers at cycles %0d to %0d", idle.size(),
             LATE_BANK, late_answer[idle[0]], late_answer[idle[idle.size() - 1]]);

    // the rebalance window, from the first one after the writes; periods are counted from the initialization
    wait_rebalance_active();
    window_start = cycle;
    wait_rebalance_idle();
    reg_read(REG_REBALANCE_CYCLES, data);
    window_length = longint'(data[15:0]);
    $display("lane_late: rebalance window seen from cycle %0d, %0d cycles long, period offset %0d", window_start,
             window_length, (window_start - init_done_cycle) % 8192);

    left = idle.size();
    late = 0;
    over = 0;
    worst = 0;
    worst_tenant = -1;
    last_load = writes_start;
    while (left > 0) begin
      foreach (idle[i]) begin
        int tenant;
        longint age;
        longint touched;
        tenant = idle[i];
        if (late_done[tenant])
          continue;
        reg_read(bucket_address(tenant, 3), data);
        if (int'(data[19:0]) == cfg_max[tenant] << 5) begin
          reg_read(bucket_address(tenant, 4), data);
          age = (cycle + stamp_offset - longint'(data[16:0])) & 64'h1ffff;
          late_loaded[tenant] = cycle - age;
          late_done[tenant] = 1;
          left--;
          rate_loaded(tenant, cycle, rate_target[tenant][0], rate_target[tenant][1]);
          if (late_loaded[tenant] - late_answer[tenant] > LATE_BOUND) begin
            over++;
            $display("lane_late: tenant %0d answered at cycle %0d loaded at cycle %0d, %0d cycles later", tenant,
                     late_answer[tenant], late_loaded[tenant], late_loaded[tenant] - late_answer[tenant]);
          end
          if (late_loaded[tenant] - late_answer[tenant] > worst) begin
            worst = late_loaded[tenant] - late_answer[tenant];
            worst_tenant = tenant;
          end
          if (late_loaded[tenant] > last_load)
            last_load = late_loaded[tenant];
        end else if (cycle - late_answer[tenant] > LATE_BOUND) begin
          int old_rate;
          old_rate = int'(data[19:0]);
          reg_read(bucket_address(tenant, 4), data);
          age = (cycle + stamp_offset - longint'(data[16:0])) & 64'h1ffff;
          touched = cycle - age;
          $display("lane_late: tenant %0d answered at cycle %0d holds maximum rate %0d at cycle %0d, not %0d; last updated at cycle %0d, %0d cycles into its period",
                   tenant, late_answer[tenant], old_rate, cycle, cfg_max[tenant] << 5, touched,
                   (touched - window_start) & 8191);
          late_done[tenant] = 1;
          late++;
          left--;
        end
      end
    end
    $display("FIGURE lane_late_load_cycles %0d", worst);
    $display("FIGURE bank_idle_load_cycles %0d", last_load - writes_start);
    $display("lane_late: worst tenant %0d; %0d of %0d writes loaded more than %0d cycles after their answers, %0d not loaded by then",
             worst_tenant, over, idle.size(), LATE_BOUND, late);
    if (late != 0)
      fail($sformatf("lane_late: %0d tenant limit writes not in the bucket %0d cycles after their answers", late,
                     LATE_BOUND));
    if (over != 0)
      fail($sformatf("lane_late: %0d tenant limit writes loaded more than %0d cycles after their answers", over,
                     LATE_BOUND));

    // entries that the saturated memories leave to the background refresh
    for (int group = 1; group < GROUPS; group += 26)
      audit.push_back(group * 8 + LATE_BANK);
    for (int group = 5; group < GROUPS; group += 40)
      audit.push_back(group_node(group));
    audit_stamps(audit, "lane_late", POLLED_REFRESH_BOUND);
    report_traffic("lane_late");
    traffic_off();
  endtask
