  // tenant limit writes on a saturated bank with the rebalance off

  // Dequeues of bank 7's other tenants take every cycle but the stolen ones, and the limits of four idle
  // tenants of the bank are written back to back. Each must load cfg_min << 5 and cfg_max << 5 within one
  // refresh round, and nothing else loads them while the rebalance is off.
  localparam int DISPLACED_BANK = 7;

  task automatic run_limit_displaced();
    int written [4];
    int minimum_of [4];
    int maximum_of [4];
    int wrong;
    bench_start();
    cycle_limit = cycle + 60000;
    set_control(2);
    written = '{943, 887, 71, 503};
    minimum_of = '{9505, 5991, 8239, 7013};
    maximum_of = '{14078, 15853, 12045, 13331};
    spread_tenants.delete();
    for (int tenant = DISPLACED_BANK; tenant < TENANTS; tenant += 8)
      if (!(tenant inside {written}))
        spread_tenants.push_back(tenant);
    traffic_spread(100, 64, 64, 0);
    wait_cycles(2000);
    foreach (written[i])
      set_limits(written[i], minimum_of[i], maximum_of[i]);
    wait_cycles(LATE_BOUND);
    traffic_off();
    wait_cycles(3000);
    wrong = 0;
    foreach (written[i]) begin
      int minimum;
      int maximum;
      read_rates(written[i], minimum, maximum);
      if (minimum != minimum_of[i] << 5 || maximum != maximum_of[i] << 5) begin
        wrong++;
        fail($sformatf("limit_displaced: tenant %0d holds rates %0d and %0d, expected %0d and %0d", written[i],
                       minimum, maximum, minimum_of[i] << 5, maximum_of[i] << 5));
      end else begin
        rate_loaded(written[i], cycle, minimum, maximum);
      end
    end
    $display("limit_displaced: %0d of %0d tenants hold other rates than their limits", wrong, 4);
    report_traffic("limit_displaced");
  endtask

  // A second maximum written while the rewrite of the first is offered in place of the tenant's refresh.
  // The refresh of a saturated bank goes through its entries in order at a steady pace, which the
  // timestamps of two idle entries give. The second writes of 16 tenants are placed at swept offsets around
  // the predicted refresh of each, and every tenant must load its second maximum within one refresh round.
  localparam int OFFERED_BANK = 1;
  localparam int OFFERED_TARGETS = 16;

  task automatic run_limit_offered();
    longint stamp_low;
    longint stamp_high;
    longint anchor;
    int anchor_entry;
    longint pace;
    int targets [$];
    longint planned [$];
    longint offsets [$];
    int wrong;
    bench_start();
    cycle_limit = cycle + 120000;
    set_control(2);
    calibrate_stamps(8 * 2 + OFFERED_BANK, 8 * 4 + OFFERED_BANK);
    spread_tenants.delete();
    for (int group = 0; group < GROUPS; group += 2)
      spread_tenants.push_back(group * 8 + OFFERED_BANK);
    traffic_spread(100, 64, 64, 0);
    wait_cycles(17000);

    // two idle entries half a round apart
    read_stamp(3 * 8 + OFFERED_BANK, stamp_low);
    read_stamp(67 * 8 + OFFERED_BANK, stamp_high);
    if (stamp_high > stamp_low) begin
      pace = (stamp_high - stamp_low) / 64;
      anchor = stamp_high;
      anchor_entry = 67;
    end else begin
      pace = (stamp_low - stamp_high) / 64;
      anchor = stamp_low;
      anchor_entry = 3;
    end
    $display("limit_offered: entries 3 and 67 refreshed at cycles %0d and %0d, %0d cycles an entry", stamp_low,
             stamp_high, pace);

    // first maximum well ahead of each refresh, second one at the swept offset
    for (int index = 0; index < OFFERED_TARGETS; index++) begin
      int entry;
      longint due;
      entry = (anchor_entry + 9 + 6 * index) % GROUPS;
      if (entry % 2 == 0)
        entry = (entry + 1) % GROUPS;
      // the two reads above take two steals of the bank
      due = anchor + pace * ((entry - anchor_entry + GROUPS) % GROUPS + 2);
      while (due < cycle + 2000)
        due += pace * GROUPS;
      targets.push_back(entry * 8 + OFFERED_BANK);
      offsets.push_back(-3 * pace + (index * pace * 5) / OFFERED_TARGETS);
      planned.push_back(due + offsets[index]);
    end
    for (int i = 0; i < OFFERED_TARGETS; i++)
      for (int j = OFFERED_TARGETS - 1; j > i; j--)
        if (planned[j] < planned[j - 1]) begin
          int tenant;
          longint at;
          longint offset;
          tenant = targets[j];
          targets[j] = targets[j - 1];
          targets[j - 1] = tenant;
          at = planned[j];
          planned[j] = planned[j - 1];
          planned[j - 1] = at;
          offset = offsets[j];
          offsets[j] = offsets[j - 1];
          offsets[j - 1] = offset;
        end
    foreach (targets[i]) begin
      wait_cycles(planned[i] - 1500 - cycle > 0 ? planned[i] - 1500 - cycle : 0);
      set_limit_maximum(targets[i], 3000 + 16 * i);
      wait_cycles(planned[i] - cycle > 0 ? planned[i] - cycle : 0);
      set_limit_maximum(targets[i], 5000 + 16 * i);
    end
    wait_cycles(LATE_BOUND);
    traffic_off();
    wait_cycles(1000);
    wrong = 0;
    foreach (targets[i]) begin
      int minimum;
      int maximum;
      read_rates(targets[i], minimum, maximum);
      if (maximum != cfg_max[targets[i]] << 5) begin
        wrong++;
        fail($sformatf("limit_offered: tenant %0d holds maximum rate %0d, expected %0d (second write at cycle %0d, %0d from the predicted refresh)",
                       targets[i], maximum, cfg_max[targets[i]] << 5, planned[i], offsets[i]));
      end else begin
        rate_loaded(targets[i], cycle, minimum, maximum);
      end
    end
    $display("limit_offered: %0d of %0d tenants lost their second maximum", wrong, OFFERED_TARGETS);
  endtask

  // The limits of all eight tenants of one group, written with the rebalance and the sweep off and no
  // dequeues, so that only the rewrites of the writes can load their buckets. Each tenant must read back
  // its own limits, and its rates cfg_min << 5 and cfg_max << 5 once one refresh round has passed since
  // the last write.
  localparam int ALIAS_GROUP = 111;

  task automatic run_limit_alias();
    int minimum_of [8];
    int maximum_of [8];
    int wrong;
    bench_start();
    cycle_limit = cycle + 50000;
    set_control(0);
    minimum_of = '{9431, 2839, 4127, 6650, 1204, 7718, 9082, 3519};
    maximum_of = '{19453, 19394, 15210, 21877, 9933, 25406, 28079, 11496};
    for (int position = 0; position < 8; position++)
      set_limits(ALIAS_GROUP * 8 + position, minimum_of[position], maximum_of[position]);
    wait_cycles(LATE_BOUND + 200);

    wrong = 0;
    for (int position = 0; position < 8; position++) begin
      int tenant;
      logic [31:0] limit_minimum;
      logic [31:0] limit_maximum;
      int minimum;
      int maximum;
      tenant = ALIAS_GROUP * 8 + position;
      reg_read(limits_address(tenant, 0), limit_minimum);
      reg_read(limits_address(tenant, 1), limit_maximum);
      read_rates(tenant, minimum, maximum);
      if (limit_minimum != minimum_of[position] || limit_maximum != maximum_of[position] ||
          minimum != minimum_of[position] << 5 || maximum != maximum_of[position] << 5) begin
        wrong++;
        fail($sformatf("limit_alias: tenant %0d (bank %0d) reads limits %0d and %0d and rates %0d and %0d, expected %0d and %0d and rates %0d and %0d",
                       tenant, position, limit_minimum, limit_maximum, minimum, maximum, minimum_of[position],
                       maximum_of[position], minimum_of[position] << 5, maximum_of[position] << 5));
      end else begin
        rate_loaded(tenant, cycle, minimum, maximum);
      end
    end
    $display("limit_alias: %0d of 8 tenants of group %0d read other limits or rates than their own, %0d lanes",
             wrong, ALIAS_GROUP, lanes);
  endtask
