diff --git a/design.json b/design.json
index 684d7a0..0ef3b53 100644
--- a/design.json
+++ b/design.json
@@ -76,17 +76,17 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=hazards",
+      "+test=hazards,capped",
       "+test=rewrite",
       "+test=converge",
       "+test=burst",
-      "+test=capped",
       "+test=groups",
       "+test=config",
       "+test=resets",
       "+test=tap",
       "+test=waterfill",
-      "+test=limit_race"
+      "+test=limit_race",
+      "+test=lane_late"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/rrb_tb.sv b/tb/rrb_tb.sv
index d84df17..b8e2e6c 100644
--- a/tb/rrb_tb.sv
+++ b/tb/rrb_tb.sv
@@ -83,7 +83,6 @@ module rrb_tb;
   int unsigned random_state;
   string test_name;
   longint cycle_limit;
-  bit run_selected = 0;
 
   // clocks
   initial begin
@@ -151,6 +150,8 @@ module rrb_tb;
   `include "rrb_tb_ring.svh"
   `include "rrb_tb_tap.svh"
   `include "rrb_tb_runs.svh"
+  `include "rrb_tb_late.svh"
+  `include "rrb_tb_held.svh"
 
   // watchdog
   always @(posedge clk) begin
@@ -160,6 +161,42 @@ module rrb_tb;
     end
   end
 
+  // +test=a,b runs a and then b in one simulation, each from its own reset
+  localparam string RUN_NAMES [13] = '{"workload", "hazards", "rewrite", "converge", "burst", "capped", "groups",
+                                       "config", "resets", "tap", "waterfill", "limit_race", "lane_late"};
+  int runs [$];
+  int current_run = -1;
+  int run_index = 0;
+
+  task automatic split_runs(string names);
+    int from;
+    from = 0;
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names[i] == ",") begin
+        string name;
+        int number;
+        name = names.substr(from, i - 1);
+        number = -1;
+        foreach (RUN_NAMES[j])
+          if (RUN_NAMES[j] == name)
+            number = j;
+        if (number < 0) begin
+          fail($sformatf("unknown test %s", name));
+          bench_end();
+        end
+        runs.push_back(number);
+        from = i + 1;
+      end
+  endtask
+
+  task automatic run_done();
+    run_index++;
+    if (run_index == runs.size())
+      bench_end();
+    else
+      current_run = runs[run_index];
+  endtask
+
   initial begin
     errors = 0;
     cycle = 0;
@@ -175,109 +212,88 @@ module rrb_tb;
     trace_words = $test$plusargs("trace_words");
     #0.01;
     $display("run %s, clk period %0.3f ns", test_name, clk_period);
-    if (!(test_name inside {"workload", "hazards", "rewrite", "converge", "burst", "capped", "groups", "config",
-                            "resets", "tap", "waterfill", "limit_race"})) begin
-      fail($sformatf("unknown test %s", test_name));
-      bench_end();
-    end
-    run_selected = 1;
+    split_runs(test_name);
+    current_run = runs[0];
   end
 
   // each run in a process of its own, which keeps every process small enough to compile quickly
+
   initial begin
-    wait (run_selected);
-    if (test_name == "workload") begin
-      run_workload();
-      bench_end();
-    end
+    wait (current_run == 0);
+    run_workload();
+    run_done();
   end
 
   initial begin
-    wait (run_selected);
-    if (test_name == "hazards") begin
-      run_hazards();
-      bench_end();
-    end
+    wait (current_run == 1);
+    run_hazards();
+    run_done();
   end
 
   initial begin
-    wait (run_selected);
-    if (test_name == "rewrite") begin
-      run_rewrite();
-      bench_end();
-    end
+    wait (current_run == 2);
+    run_rewrite();
+    run_done();
   end
 
   initial begin
-    wait (run_selected);
-    if (test_name == "converge") begin
-      run_converge();
-      bench_end();
-    end
+    wait (current_run == 3);
+    run_converge();
+    run_done();
   end
 
   initial begin
-    wait (run_selected);
-    if (test_name == "burst") begin
-      run_burst();
-      bench_end();
-    end
+    wait (current_run == 4);
+    run_burst();
+    run_done();
   end
 
   initial begin
-    wait (run_selected);
-    if (test_name == "capped") begin
-      run_capped();
-      bench_end();
-    end
+    wait (current_run == 5);
+    run_capped();
+    run_done();
   end
 
   initial begin
-    wait (run_selected);
-    if (test_name == "groups") begin
-      run_groups();
-      bench_end();
-    end
+    wait (current_run == 6);
+    run_groups();
+    run_done();
   end
 
   initial begin
-    wait (run_selected);
-    if (test_name == "config") begin
-      run_config();
-      bench_end();
-    end
+    wait (current_run == 7);
+    run_config();
+    run_done();
   end
 
   initial begin
-    wait (run_selected);
-    if (test_name == "resets") begin
-      run_resets();
-      bench_end();
-    end
+    wait (current_run == 8);
+    run_resets();
+    run_done();
   end
 
   initial begin
-    wait (run_selected);
-    if (test_name == "tap") begin
-      run_tap();
-      bench_end();
-    end
+    wait (current_run == 9);
+    run_tap();
+    run_done();
   end
 
   initial begin
-    wait (run_selected);
-    if (test_name == "waterfill") begin
-      run_waterfill();
-      bench_end();
-    end
+    wait (current_run == 10);
+    run_waterfill();
+    run_done();
   end
 
   initial begin
-    wait (run_selected);
-    if (test_name == "limit_race") begin
-      run_limit_race();
-      bench_end();
-    end
+    wait (current_run == 11);
+    run_limit_race();
+    run_done();
+  end
+
+  initial begin
+    wait (current_run == 12);
+    run_lane_late();
+    run_done();
   end
 
 endmodule
diff --git a/tb/rrb_tb_drive.svh b/tb/rrb_tb_drive.svh
index f3687c3..9e0a8f8 100644
--- a/tb/rrb_tb_drive.svh
+++ b/tb/rrb_tb_drive.svh
@@ -43,6 +43,7 @@
   longint offered_total;
   longint ready_low_total;
   longint last_ready_low;
+  longint ready_low_at [$];
   longint last_offer;
   longint group_bytes [GROUPS];
   int mismatched_total;
@@ -312,6 +313,9 @@
       if (cycle - last_ready_low < 128)
         fail($sformatf("deq_ready low at cycles %0d and %0d, closer than 128", last_ready_low, cycle));
       last_ready_low = cycle;
+      ready_low_at.push_back(cycle);
+      if (ready_low_at.size() > 512)
+        void'(ready_low_at.pop_front());
     end
     if (core_up && deq_ready !== 1'b0 && deq_ready !== 1'b1)
       fail("deq_ready is unknown");
diff --git a/tb/rrb_tb_held.svh b/tb/rrb_tb_held.svh
new file mode 100644
index 0000000..af50002
--- /dev/null
+++ b/tb/rrb_tb_held.svh
@@ -0,0 +1,183 @@
+  // Merges of a group while a stale rewrite of it waits in the group memory's holding register
+  //
+  // On a group memory that dequeues saturate, the port takes one operation at each steal and the next offer
+  // in the cycle after. The rewrite sent in place of the refresh of group g is therefore read ahead just
+  // after the steal that serves g - 3, offered from the next steal, held from the one after, and served at
+  // the fourth. A first maximum write comes before the read. The second lands while the rewrite is offered,
+  // which marks it stale, or while it is held, after its take cleared the pending bit. A dequeue of the
+  // group in the hold then merges the second maximum, and the held rewrite loads the first over it at the
+  // next steal. The merge must leave the pending bit set (specification, Group rewrites), so that a later
+  // dequeue of the group loads the second maximum.
+  //
+  // The bench sees each steal as the cycle in which deq_ready is low. A cycle taken by a group bucket read
+  // is known from the read's answer, so the refresh entry of every later steal follows from the timestamp
+  // of one group. A trial counts as reached when the group's timestamp shows its operation served at the
+  // first steal after the dequeue and its maximum rate shows that operation to be the rewrite of the first
+  // write.
+
+  localparam int HELD_TRIALS = 4;
+  localparam longint STEAL_GAP = 128;
+  // a steal seen at cycle c serves the slot that a dequeue taken at c would have had
+  localparam longint STEAL_STAMP = 0;
+  // a group bucket read is answered well within half a steal gap of the steal that served it
+  localparam longint READ_ANSWER = STEAL_GAP / 2;
+
+  bit held_used [GROUPS];
+
+  // steals after from up to slot that served the group memory's refresh and not a group bucket read, on a
+  // group memory that dequeues saturate
+  function automatic int refresh_steals_between(longint from, longint slot);
+    int served;
+    served = 0;
+    foreach (ready_low_at[i])
+      if (ready_low_at[i] + STEAL_STAMP > from && ready_low_at[i] + STEAL_STAMP <= slot)
+        served++;
+    foreach (group_reads_answered[i])
+      if (group_reads_answered[i] > from + READ_ANSWER && group_reads_answered[i] <= slot + READ_ANSWER)
+        served--;
+    return served;
+  endfunction
+
+  function automatic int refresh_steals_after(longint from);
+    return refresh_steals_between(from, cycle);
+  endfunction
+
+  // refresh entry of the steal at slot, from a group whose last refresh was at slot anchor
+  function automatic int refresh_entry_at(int anchor_group, longint anchor, longint slot);
+    return (anchor_group + refresh_steals_between(anchor, slot)) % GROUPS;
+  endfunction
+
+  function automatic bit steal_seen_at(longint slot);
+    foreach (ready_low_at[i])
+      if (ready_low_at[i] + STEAL_STAMP == slot)
+        return 1;
+    return 0;
+  endfunction
+
+  task automatic read_stamp(input int node, output longint updated_at);
+    logic [31:0] data;
+    reg_read(bucket_address(node, 4), data);
+    updated_at = cycle - ((cycle + stamp_offset - longint'(data[16:0])) & 64'h1ffff);
+  endtask
+
+  task automatic forced_dequeue(input int tenant, input longint at, output longint taken);
+    longint start;
+    forced_tenant = tenant;
+    forced_at = at;
+    forced_due = 1;
+    start = cycle;
+    while (forced_due && cycle - start < 4096)
+      @(posedge clk);
+    if (forced_due)
+      fail($sformatf("limit_race: the dequeue of tenant %0d was not taken", tenant));
+    forced_due = 0;
+    taken = forced_taken;
+  endtask
+
+  // one trial on the group whose refresh the steal at slot serve will serve, with the second write while
+  // the rewrite is offered (stale_offer) or held
+  task automatic held_trial(input int trial, input int group, input longint serve, input bit stale_offer,
+                            output bit reached);
+    int node;
+    int first;
+    int second;
+    longint send;
+    longint answer;
+    longint merged;
+    longint later;
+    longint updated_at;
+    logic [3:0] kind;
+    logic [31:0] data;
+    int held_rate;
+    node = group_node(group);
+    first = 3000 + 16 * trial;
+    second = first + 8;
+
+    cfg_max[node] = first;
+    rate_expect(node, cfg_min[node] << 5, first << 5);
+    reg_write(limits_address(node, 1), first);
+    if (cycle > serve - 3 * STEAL_GAP - 4)
+      fail($sformatf("limit_race: first write of group %0d answered at cycle %0d, after the read ahead of its refresh",
+                     group, cycle));
+
+    send = stale_offer ? serve - 2 * STEAL_GAP + 30 : serve - STEAL_GAP + 4;
+    while (cycle < send)
+      @(posedge clk);
+    send = cycle;
+    cfg_max[node] = second;
+    rate_expect(node, cfg_min[node] << 5, second << 5);
+    ring_send(1, limits_address(node, 1), second);
+    ring_receive(limits_address(node, 1), kind, data);
+    if (kind != KIND_ACK)
+      fail($sformatf("limit_race: second write of group %0d answered with kind %0d", group, kind));
+    answer = cycle;
+
+    forced_dequeue(group * 8 + trial % 8, answer > serve - STEAL_GAP + 40 ? answer + 2 : serve - STEAL_GAP + 40,
+                   merged);
+    while (cycle < serve + 8)
+      @(posedge clk);
+    read_stamp(node, updated_at);
+    reg_read(bucket_address(node, 3), data);
+    held_rate = int'(data[19:0]);
+
+    // the pending bit left by the merge loads the second write at the next dequeue
+    forced_dequeue(group * 8 + (trial + 1) % 8, cycle, later);
+    wait_cycles(16);
+    reg_read(bucket_address(node, 3), data);
+    if (int'(data[19:0]) != second << 5)
+      fail($sformatf("limit_race: group %0d holds maximum rate %0d after dequeues of its own, not %0d; its write was lost to the merge at cycle %0d",
+                     group, data[19:0], second << 5, merged));
+    else
+      rate_loaded(node, cycle, cfg_min[node] << 5, second << 5);
+
+    reached = updated_at == serve && steal_seen_at(serve) && merged > serve - STEAL_GAP + 1 && merged < serve - 2 &&
+              answer < merged && held_rate == first << 5 &&
+              (stale_offer ? send > serve - 2 * STEAL_GAP + 2 && answer < serve - STEAL_GAP : send > serve - STEAL_GAP + 1);
+    $display("limit_race: held trial %0d, group %0d, second write %s: sent at %0d, answered at %0d, dequeue at %0d, served at %0d (planned %0d), maximum %0d then %0d, %s",
+             trial, group, stale_offer ? "while offered" : "while held", send, answer, merged, updated_at, serve,
+             held_rate >> 5, data[19:0] >> 5, reached ? "reached" : "missed");
+  endtask
+
+  // after the race, on groups without traffic whose writes have loaded
+  task automatic held_merges();
+    int anchor_group;
+    longint anchor;
+    int tried;
+    int reached_total;
+    if (deq_mode != DEQ_SPREAD) begin
+      traffic_spread(100, 64, 64, 0);
+      wait_cycles(256);
+    end
+    anchor_group = 1;
+    while (race_missed[anchor_group])
+      anchor_group += 2;
+    read_stamp(group_node(anchor_group), anchor);
+    if (!steal_seen_at(anchor))
+      fail($sformatf("limit_race: group %0d was last updated at cycle %0d, where no steal was seen", anchor_group,
+                     anchor));
+    reached_total = 0;
+    tried = 0;
+    while (tried < HELD_TRIALS) begin
+      longint serve;
+      int group;
+      bit reached;
+      serve = ready_low_at[ready_low_at.size() - 1] + STEAL_STAMP + 5 * STEAL_GAP;
+      forever begin
+        group = refresh_entry_at(anchor_group, anchor, ready_low_at[ready_low_at.size() - 1] + STEAL_STAMP) +
+                int'((serve - ready_low_at[ready_low_at.size() - 1] - STEAL_STAMP) / STEAL_GAP);
+        group = group % GROUPS;
+        if (group % 2 == 1 && !race_missed[group] && !held_used[group] && group != anchor_group)
+          break;
+        serve += STEAL_GAP;
+      end
+      held_used[group] = 1;
+      held_trial(tried, group, serve, tried % 2 == 0, reached);
+      if (reached)
+        reached_total++;
+      tried++;
+    end
+    $display("limit_race: %0d of %0d merges placed while a stale rewrite of their group was held", reached_total,
+             HELD_TRIALS);
+    if (reached_total == 0)
+      fail("limit_race: no merge was placed while a stale rewrite of its group was held");
+  endtask
diff --git a/tb/rrb_tb_late.svh b/tb/rrb_tb_late.svh
new file mode 100644
index 0000000..025f03d
--- /dev/null
+++ b/tb/rrb_tb_late.svh
@@ -0,0 +1,135 @@
+  // Tenant limit writes on a bank that dequeues saturate, loaded through the background refresh
+  //
+  // Dequeues of the even groups' tenants of one bank take every cycle but the stolen ones, so the lane's
+  // operations on that bank go out only in stolen slots, where each refresh is sent as the rewrite of its
+  // tenant when that tenant has one pending (specification, Slot budget and Schedule). The maximum rate of
+  // each idle tenant of the bank (the odd groups) is written over the ring. Its bucket is then read in turn
+  // until it holds the new rate, and the timestamp read next gives the cycle of the operation that loaded it.
+  // The reads keep one access waiting on the bank, which takes every other steal, so the refresh round is
+  // 256 steals of 128 cycles, four periods, and a tenant whose refresh falls in the rebalance window meets
+  // the window in every round. Each tenant is read again well within a round, so the load is the only
+  // operation on it between two reads and the timestamp is its cycle. An operation is offered when the
+  // steal before it has served the one ahead, and is taken and served at the next two steals, so a
+  // timestamp lies up to 512 cycles after the offer that decided whether the refresh carried the rewrite.
+  // These tenants are also the idle tenants of the rewrite run's saturated bank, which loads only its
+  // dequeued tenants itself.
+
+  localparam int LATE_BANK = 1;
+  // a tenant rewrite reaches its bucket within one refresh round of the write (specification, Schedule)
+  localparam longint LATE_BOUND = 32768;
+
+  longint late_answer [TENANTS];
+  longint late_loaded [TENANTS];
+  bit late_done [TENANTS];
+
+  task automatic run_lane_late();
+    int idle [$];
+    int left;
+    int late;
+    int over;
+    longint worst;
+    int worst_tenant;
+    longint window_start;
+    longint window_length;
+    logic [31:0] data;
+    int audit [$];
+    longint writes_start;
+    longint last_load;
+    bench_start();
+    cycle_limit = cycle + 120000;
+    calibrate_stamps(8 * 2 + LATE_BANK, 8 * 4 + LATE_BANK);
+    spread_tenants.delete();
+    for (int group = 0; group < GROUPS; group += 2)
+      spread_tenants.push_back(group * 8 + LATE_BANK);
+    traffic_spread(100, 64, 64, 0);
+    wait_cycles(512);
+    writes_start = cycle;
+    for (int group = 1; group < GROUPS; group += 2) begin
+      int tenant;
+      tenant = group * 8 + LATE_BANK;
+      set_limit_maximum(tenant, 200 + group);
+      late_answer[tenant] = cycle;
+      late_done[tenant] = 0;
+      late_loaded[tenant] = -1;
+      idle.push_back(tenant);
+    end
+    $display("lane_late: maximum of %0d idle tenants of bank %0d written, answers at cycles %0d to %0d", idle.size(),
+             LATE_BANK, late_answer[idle[0]], late_answer[idle[idle.size() - 1]]);
+
+    // the rebalance window, from the first one after the writes; periods are counted from the initialization
+    wait_rebalance_active();
+    window_start = cycle;
+    wait_rebalance_idle();
+    reg_read(REG_REBALANCE_CYCLES, data);
+    window_length = longint'(data[15:0]);
+    $display("lane_late: rebalance window seen from cycle %0d, %0d cycles long, period offset %0d", window_start,
+             window_length, (window_start - init_done_cycle) % 8192);
+
+    left = idle.size();
+    late = 0;
+    over = 0;
+    worst = 0;
+    worst_tenant = -1;
+    last_load = writes_start;
+    while (left > 0) begin
+      foreach (idle[i]) begin
+        int tenant;
+        longint age;
+        longint touched;
+        tenant = idle[i];
+        if (late_done[tenant])
+          continue;
+        reg_read(bucket_address(tenant, 3), data);
+        if (int'(data[19:0]) == cfg_max[tenant] << 5) begin
+          reg_read(bucket_address(tenant, 4), data);
+          age = (cycle + stamp_offset - longint'(data[16:0])) & 64'h1ffff;
+          late_loaded[tenant] = cycle - age;
+          late_done[tenant] = 1;
+          left--;
+          rate_loaded(tenant, cycle, rate_target[tenant][0], rate_target[tenant][1]);
+          if (late_loaded[tenant] - late_answer[tenant] > LATE_BOUND) begin
+            over++;
+            $display("lane_late: tenant %0d answered at cycle %0d loaded at cycle %0d, %0d cycles later", tenant,
+                     late_answer[tenant], late_loaded[tenant], late_loaded[tenant] - late_answer[tenant]);
+          end
+          if (late_loaded[tenant] - late_answer[tenant] > worst) begin
+            worst = late_loaded[tenant] - late_answer[tenant];
+            worst_tenant = tenant;
+          end
+          if (late_loaded[tenant] > last_load)
+            last_load = late_loaded[tenant];
+        end else if (cycle - late_answer[tenant] > LATE_BOUND) begin
+          int old_rate;
+          old_rate = int'(data[19:0]);
+          reg_read(bucket_address(tenant, 4), data);
+          age = (cycle + stamp_offset - longint'(data[16:0])) & 64'h1ffff;
+          touched = cycle - age;
+          $display("lane_late: tenant %0d answered at cycle %0d holds maximum rate %0d at cycle %0d, not %0d; last updated at cycle %0d, %0d cycles into its period",
+                   tenant, late_answer[tenant], old_rate, cycle, cfg_max[tenant] << 5, touched,
+                   (touched - window_start) & 8191);
+          late_done[tenant] = 1;
+          late++;
+          left--;
+        end
+      end
+    end
+    $display("FIGURE lane_late_load_cycles %0d", worst);
+    $display("FIGURE bank_idle_load_cycles %0d", last_load - writes_start);
+    $display("lane_late: worst tenant %0d; %0d of %0d writes loaded more than %0d cycles after their answers, %0d not loaded by then",
+             worst_tenant, over, idle.size(), LATE_BOUND, late);
+    if (late != 0)
+      fail($sformatf("lane_late: %0d tenant limit writes not in the bucket %0d cycles after their answers", late,
+                     LATE_BOUND));
+    if (over != 0)
+      fail($sformatf("lane_late: %0d tenant limit writes loaded more than %0d cycles after their answers", over,
+                     LATE_BOUND));
+
+    // entries that the saturated memories leave to the background refresh
+    for (int group = 1; group < GROUPS; group += 26)
+      audit.push_back(group * 8 + LATE_BANK);
+    for (int group = 5; group < GROUPS; group += 40)
+      audit.push_back(group_node(group));
+    audit_stamps(audit, "lane_late", POLLED_REFRESH_BOUND);
+    report_traffic("lane_late");
+    traffic_off();
+  endtask
diff --git a/tb/rrb_tb_ring.svh b/tb/rrb_tb_ring.svh
index 33f4b6a..b440102 100644
--- a/tb/rrb_tb_ring.svh
+++ b/tb/rrb_tb_ring.svh
@@ -224,6 +224,7 @@
   logic [3:0] access_kind;
   logic [31:0] access_rdata;
   bit access_done = 0;
+  longint group_reads_answered [$];
 
   always begin
     wait (access_pending);
@@ -243,6 +244,8 @@
     wait (access_done);
     kind = access_kind;
     rdata = access_rdata;
+    if (!write && address >= bucket_address(group_node(0), 0) && address < bucket_address(class_node(0), 0))
+      group_reads_answered.push_back(cycle);
     if (kind == 0) begin
       fail($sformatf("no ring response for %s of address %h", write ? "write" : "read", address));
       bench_end();
@@ -474,3 +477,28 @@
       end
     end
   endtask
+
+  // A rebalance window holds back the loads through dequeues, so a phase of span cycles that must not meet
+  // one starts after the window when one runs or is due within span. Periods are counted from the end of
+  // the initialization.
+  task automatic wait_rebalance_clear(longint span);
+    logic [31:0] status;
+    longint next_start;
+    reg_read(REG_STATUS, status);
+    next_start = init_done_cycle + ((cycle - init_done_cycle) / 8192 + 1) * 8192;
+    if (status[1] || next_start - cycle < span) begin
+      if (!status[1])
+        wait_rebalance_active();
+      wait_rebalance_idle();
+    end
+  endtask
+
+  // returns inside a rebalance window with at least room cycles of its longest length, 8,192 / LANES, left
+  task automatic wait_rebalance_open(longint room);
+    logic [31:0] status;
+    reg_read(REG_STATUS, status);
+    if (!status[1] || (cycle - init_done_cycle) % 8192 > 8192 / lanes - room) begin
+      wait_rebalance_idle();
+      wait_rebalance_active();
+    end
+  endtask
diff --git a/tb/rrb_tb_runs.svh b/tb/rrb_tb_runs.svh
index 9ff81b0..b95992d 100644
--- a/tb/rrb_tb_runs.svh
+++ b/tb/rrb_tb_runs.svh
@@ -25,6 +25,8 @@
     offered_total = 0;
     ready_low_total = 0;
     last_ready_low = -1000;
+    ready_low_at.delete();
+    group_reads_answered.delete();
     last_offer = cycle;
     mismatched_total = 0;
     backlog_taken = 0;
@@ -86,7 +88,7 @@
     words_ignored = 0;
     reset_age = 0;
     init_words_left = NODES;
-    model_reset(0);
+    model_reset(cycle);
     counters_clear();
     trace_tenant = -1;
     deq_mode = DEQ_IDLE;
@@ -293,7 +295,7 @@
     logic [31:0] data;
     int nodes [$];
     bench_start();
-    cycle_limit = 60000;
+    cycle_limit = cycle + 60000;
 
     // class nodes near their demand, group maximum buckets near theirs, tenants unconfigured
     for (int index = 0; index < CLASSES; index++)
@@ -391,7 +393,7 @@
     int targets [$];
     int hazard_reads;
     bench_start();
-    cycle_limit = 60000;
+    cycle_limit = cycle + 60000;
     set_control(2);
     set_max_frame(256);
     set_depths(2048, 4096, 8192, 16384, 16384, 32768);
@@ -562,12 +564,8 @@
     int sample [$];
     int minimum_of [$];
     int maximum_of [$];
-    int idle_sample [$];
-    int idle_minimum [$];
-    int idle_maximum [$];
-    int audit [$];
     bench_start();
-    cycle_limit = 120000;  // the idle loads alone may take POLLED_REFRESH_BOUND cycles
+    cycle_limit = cycle + 60000;
 
     // eight groups at eight positions in their class nodes cover every bank and lane
     groups = '{3, 20, 37, 54, 71, 88, 105, 122};
@@ -612,7 +610,8 @@
     $display("FIGURE rewrite_dequeues_per_kcycle %0d", ((accepted_total - phase_accepted) * 1000) / (cycle - phase_start));
     report_traffic("rewrite spread");
 
-    // traffic held on one bank, whose tenants load new rates through dequeues and stolen slots
+    // traffic held on one bank, whose dequeued tenants load new rates through their dequeues; its idle
+    // tenants, which load through the stolen slots, are those of the lane_late run
     bank = 3;
     spread_tenants.delete();
     for (int group = 0; group < GROUPS; group += 2)
@@ -624,15 +623,11 @@
     foreach (groups[i]) begin
       int tenant;
       tenant = groups[i] * 8 + bank;
-      set_limits(tenant, cfg_min[tenant], 128);
       if (groups[i] % 2 == 0) begin
+        set_limits(tenant, cfg_min[tenant], 128);
         sample.push_back(tenant);
         minimum_of.push_back(cfg_min[tenant] << 5);
         maximum_of.push_back(128 << 5);
-      end else begin
-        idle_sample.push_back(tenant);
-        idle_minimum.push_back(cfg_min[tenant] << 5);
-        idle_maximum.push_back(128 << 5);
       end
     end
     phase_start = cycle;
@@ -641,20 +636,10 @@
     $display("FIGURE bank_dequeues_per_kcycle %0d", ((accepted_total - phase_accepted) * 1000) / (cycle - phase_start));
     poll_loaded(sample, minimum_of, maximum_of, 8192, waited);
     $display("FIGURE bank_load_cycles %0d", waited + 4096);
-    // the polling reads of the rates take every other steal on the saturated bank
-    poll_loaded(idle_sample, idle_minimum, idle_maximum, POLLED_REFRESH_BOUND, waited);
-    $display("FIGURE bank_idle_load_cycles %0d", waited + 4096);
-
-    // entries that the saturated memories leave to the background refresh
-    calibrate_stamps(8 * 9 + bank, 8 * 11 + bank);
-    for (int group = 1; group < GROUPS; group += 26)
-      audit.push_back(group * 8 + bank);
-    for (int group = 5; group < GROUPS; group += 40)
-      audit.push_back(group_node(group));
-    audit_stamps(audit, "rewrite bank", POLLED_REFRESH_BOUND);
     report_traffic("rewrite bank");
 
     // the same on a bank of the other lane, for the loads through dequeues
+    wait_rebalance_clear(4096);
     bank = 4;
     spread_tenants.delete();
     for (int group = 0; group < GROUPS; group += 2)
@@ -831,7 +816,7 @@
     int stopped;
     int falls [$];
     bench_start();
-    cycle_limit = 60000;
+    cycle_limit = cycle + 60000;
     group = 9;
     stopped = group * 8 + 4;
 
@@ -1017,7 +1002,7 @@
     longint wake_late;
     int fresh [3];
     bench_start();
-    cycle_limit = 60000;
+    cycle_limit = cycle + 60000;
     set_control(2);
     set_max_frame(512);
     set_depths(1024, 2048, 1024, 2048, 1024, 2048);
@@ -1154,7 +1139,7 @@
   task automatic run_capped();
     int nodes [$];
     bench_start();
-    cycle_limit = 60000;
+    cycle_limit = cycle + 60000;
     set_control(2);
     set_max_frame(128);
     set_depths(256, 512, 1024, 2048, 4096, 8192);
@@ -1209,7 +1194,7 @@
     longint window;
     int measured_estimate [4];
     bench_start();
-    cycle_limit = 60000;
+    cycle_limit = cycle + 60000;
     capped = '{32, 40, 48, 56};
     caps = '{8192, 4096, 2048, 1024};
     set_max_frame(512);
@@ -1246,7 +1231,7 @@
     window_start = cycle;
     for (int i = 0; i < 4; i++)
       start_bytes[i] = group_bytes[capped[i]];
-    wait_cycles(16000);
+    wait_cycles(12288);
     window = cycle - window_start;
     for (int i = 0; i < 4; i++) begin
       longint bytes;
@@ -1263,6 +1248,7 @@
     end
 
     // at EWMA_SHIFT 0 the estimate is the rate measured over the last period, which was capped throughout
+    wait_rebalance_idle();
     for (int i = 0; i < 4; i++) begin
       logic [31:0] data;
       int tolerance;
@@ -1331,6 +1317,36 @@
     foreign_percent = saved_foreign;
   endtask
 
+  // limits accesses wait while a rebalance is in progress, other registers do not
+  task automatic config_window(int round);
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [3:0] kind;
+    logic [3:0] second_kind;
+    logic [31:0] second_data;
+    wait_rebalance_open(1024);
+    set_depth(0, 30000 + round);
+    reg_read(REG_STATUS, status);
+    if (!status[1])
+      fail("config: a DEPTH write did not complete inside the rebalance window");
+    reg_read(bucket_address(77, 0), data);
+    cfg_min[77] = 55 + round;
+    rate_expect(77, cfg_min[77] << 5, cfg_max[77] << 5);
+    ring_send(1, limits_address(77, 0), 55 + round);
+    wait_cycles(40);
+    ring_send(0, REG_STATUS, 0);
+    ring_receive(REG_STATUS, second_kind, second_data);
+    if (second_kind != KIND_RETRY)
+      fail($sformatf("config: a request behind a waiting limits write got kind %0d", second_kind));
+    ring_receive(limits_address(77, 0), kind, data);
+    if (kind != KIND_ACK)
+      fail($sformatf("config: limits write during a rebalance answered with kind %0d", kind));
+    reg_read(REG_STATUS, status);
+    if (status[1])
+      fail("config: limits write acknowledged while the rebalance is still in progress");
+    reg_expect(limits_address(77, 0), 32'(55 + round), '1, "limits written during a rebalance");
+  endtask
+
   task automatic run_config();
     logic [31:0] data;
     logic [3:0] kind;
@@ -1339,7 +1355,7 @@
     logic [19:0] unknown [$];
     int sample [$];
     bench_start();
-    cycle_limit = 60000;
+    cycle_limit = cycle + 60000;
     foreign_percent = 30;
 
     // reset values
@@ -1406,6 +1422,8 @@
     tree_errors = 0;
     check_tree_errors("config after clear");
 
+    config_window(0);
+
     // read-only registers and unknown addresses
     reg_expect_kind(1, REG_ID, 0, KIND_ERROR, "ID");
     reg_expect_kind(1, REG_STATUS, 0, KIND_ERROR, "STATUS");
@@ -1442,32 +1460,7 @@
     set_max_frame(2048);
     packed_writes();
 
-    // limits accesses wait while a rebalance is in progress, other registers do not
-    for (int round = 0; round < 2; round++) begin
-      logic [31:0] status;
-      wait_rebalance_idle();
-      wait_rebalance_active();
-      set_depth(0, 30000 + round);
-      reg_read(REG_STATUS, status);
-      if (!status[1])
-        fail("config: a DEPTH write did not complete inside the rebalance window");
-      reg_read(bucket_address(77, 0), data);
-      cfg_min[77] = 55 + round;
-      rate_expect(77, cfg_min[77] << 5, cfg_max[77] << 5);
-      ring_send(1, limits_address(77, 0), 55 + round);
-      wait_cycles(40);
-      ring_send(0, REG_STATUS, 0);
-      ring_receive(REG_STATUS, second_kind, second_data);
-      if (second_kind != KIND_RETRY)
-        fail($sformatf("config: a request behind a waiting limits write got kind %0d", second_kind));
-      ring_receive(limits_address(77, 0), kind, data);
-      if (kind != KIND_ACK)
-        fail($sformatf("config: limits write during a rebalance answered with kind %0d", kind));
-      reg_read(REG_STATUS, status);
-      if (status[1])
-        fail("config: limits write acknowledged while the rebalance is still in progress");
-      reg_expect(limits_address(77, 0), 32'(55 + round), '1, "limits written during a rebalance");
-    end
+    config_window(1);
     set_depth(0, 32768);
 
     // responses in a busy ring
@@ -1597,7 +1590,7 @@
     longint words_before;
     int answered;
     bench_start();
-    cycle_limit = 60000;
+    cycle_limit = cycle + 60000;
     foreign_percent = 20;
     set_max_frame(1000);
     set_depth(0, 4096);
@@ -1720,7 +1713,7 @@
     longint start;
     logic [3:0] codes [$];
     bench_start();
-    cycle_limit = 60000;
+    cycle_limit = cycle + 60000;
 
     // IDCODE is selected by the reset
     tap_steps(3, 1'b0);
@@ -1749,14 +1742,11 @@
     tap_dr(1, 64'h0, captured);
     if (captured[0] !== 1'b0)
       fail("SCAN_MODE did not clear");
-    tap_pause_checks();
 
-    // MBIST on all 28 macros
+    // MBIST on all 28 macros, started during the first rebalance, which these scans reach
     tap_mbist_status(done, fails);
     if (done)
       fail("MBIST done before a run");
-
-    // started during a rebalance
     wait_rebalance_active();
     traffic_off();
     wait_cycles(64);
@@ -1819,6 +1809,7 @@
       check_bucket(floor_nodes[i], "token floor");
     end
 
+    tap_pause_checks();
     tap_instruction(IR_IDCODE);
     tap_read_idcode("end");
     quiesce_and_check("tap", 1024, 8);
@@ -1923,7 +1914,7 @@
     int checked;
     bit loaded_ok;
     bench_start();
-    cycle_limit = 60000;
+    cycle_limit = cycle + 60000;
     class_sample = '{1, 5, 10, 14};
     group_sample = '{9, 46, 83, 120};
 
@@ -1978,7 +1969,10 @@
     if (backlog_same_edge == 0)
       fail("waterfill: no backlog event met a dequeue of its tenant");
 
-    // limits of all class nodes, of every group in four class nodes and of every tenant in four groups
+    // Limits of all class nodes, of every group in four class nodes and of every tenant in four groups. The
+    // rebalance is off meanwhile, since limit writes wait in the station while it runs, and the estimators
+    // have no traffic to follow.
+    set_control(2);
     for (int index = 0; index < CLASSES; index++)
       set_vector_limits(class_node(index), int'(vector_class[index][44:30]), int'(vector_class[index][29:15]));
     foreach (class_sample[i])
@@ -1994,6 +1988,7 @@
         set_vector_limits(tenant, int'(vector_tenant[tenant][46:32]), int'(vector_tenant[tenant][31:17]));
       end
     open_groups();
+    set_control(3);
     wait_rebalances(1);
     wait_cycles(256);
 
@@ -2040,6 +2035,9 @@
   // A group bucket read under traffic waits 16 cycles and then up to two steals, which come 128 cycles
   // apart, on top of its ring round trip of 52 cycles.
   localparam longint RACE_SPACING = 324;
+  // the refresh reaches every group within this many steals that serve it, and its rewrite is served two
+  // steals after it is offered
+  localparam int RACE_REFRESHED = GROUPS + 3;
 
   int race_order [GROUPS];
   int race_offset [GROUPS];
@@ -2179,13 +2177,14 @@
     int late;
     int shown;
     bench_start();
-    cycle_limit = 150000;
+    cycle_limit = cycle + 150000;
 
     // rates come only from the limit writes; small group buckets let the groups fall and wake under traffic
     set_control(2);
     set_max_frame(256);
     set_depth(2, 8192);
     set_depth(3, 8192);
+    calibrate_stamps(8 * 2 + 1, 8 * 4 + 1);
     @(posedge clk);
     edge_time = $realtime;
     @(posedge clk);
@@ -2214,13 +2213,10 @@
       shuffle[other] = kept;
     end
 
-    // The groups written second see no dequeue after their own and load through the refresh. Their answers
-    // are spaced by more than a bucket read under traffic takes, so that each is read at its own bound. A
-    // trial starts that much after the previous answer less the shortest first attempt seen, because the
-    // trial's own writes take up part of the spacing.
+    // the groups written second see no dequeue after their own and load through the refresh
     redone = 0;
     unreached = 0;
-    shortest = RACE_SPACING;
+    shortest = 1 << 30;
     closest = 1 << 30;
     for (int trial = 0; trial < GROUPS; trial++) begin
       int group;
@@ -2240,9 +2236,6 @@
         idle.push_back(group);
       else
         busy.push_back(group);
-      if (trial > GROUPS / 2)
-        while (cycle < race_answer[race_order[trial - 1]] + RACE_SPACING - shortest)
-          @(posedge clk);
       trial_start = cycle;
       forever begin
         race_trial(group, race_offset[group], base, reached);
@@ -2265,8 +2258,10 @@
     if (unreached != 0)
       fail($sformatf("limit_race: %0d offsets not reached in %0d attempts", unreached, RACE_ATTEMPTS));
 
-    // Idle groups are read one refresh round after their answers. A group with traffic may be read earlier
-    // while the ring has time, since its rates stay once loaded, and is read again at its bound if wrong.
+    // An idle group is read once the refresh has passed it since its answer, which the steals that served
+    // no group bucket read show, or at its bound if that comes first. A group with traffic may be read
+    // earlier while the ring has time, since its rates stay once loaded. Either is read again at its bound
+    // if wrong.
     unloaded = 0;
     early = 0;
     late_first = 1 << 30;
@@ -2274,7 +2269,8 @@
     while (idle.size() != 0 || busy.size() != 0) begin
       int group;
       bit loaded;
-      if (idle.size() != 0 && cycle >= race_answer[idle[0]] + RACE_BOUND) begin
+      if (idle.size() != 0 && (cycle >= race_answer[idle[0]] + RACE_BOUND ||
+                               refresh_steals_after(race_answer[idle[0]]) >= RACE_REFRESHED)) begin
         group = idle.pop_front();
         if (cycle - race_answer[group] < late_first)
           late_first = cycle - race_answer[group];
@@ -2289,7 +2285,7 @@
       end
       race_judge(group, loaded);
       race_missed[group] = 0;
-      if (!loaded && !race_idle[group] && cycle < race_answer[group] + RACE_BOUND) begin
+      if (!loaded && cycle < race_answer[group] + RACE_BOUND) begin
         recheck.push_back(group);
         early++;
       end else if (!loaded) begin
@@ -2297,6 +2293,7 @@
         unloaded++;
       end
     end
+    recheck.sort() with (race_answer[item]);
     foreach (recheck[i]) begin
       bit loaded;
       while (cycle < race_answer[recheck[i]] + RACE_BOUND)
@@ -2307,7 +2304,7 @@
         unloaded++;
       end
     end
-    $display("limit_race: idle groups read %0d to %0d cycles after their answers, %0d groups read again at their bound, %0d not loaded",
+    $display("limit_race: idle groups first read %0d to %0d cycles after their answers, %0d groups read again at their bound, %0d not loaded",
              late_first, late_last, early, unloaded);
     if (late_last > RACE_BOUND + RACE_SPACING)
       fail($sformatf("limit_race: an idle group was read %0d cycles after its answer, not at its bound", late_last));
@@ -2374,6 +2371,7 @@
     if (late != 0)
       fail($sformatf("limit_race: %0d group limit writes not in the bucket one refresh round after their answers",
                      late));
+    held_merges();
     quiesce_and_check("limit_race", 2048, 16);
     report_traffic("limit_race");
   endtask
