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

