  // Merges of a group while a stale rewrite of it waits in the group memory's holding register
  //
  // On a group memory that dequeues saturate, the port takes one operation at each steal and the next offer
  // in the cycle after. The rewrite sent in place of the refresh of group g is therefore read ahead just
  // after the steal that serves g - 3, offered from the next steal, held from the one after, and served at
  // the fourth. A first maximum write comes before the read. The second lands while the rewrite is offered,
  // which marks it stale, or while it is held, after its take cleared the pending bit. A dequeue of the
  // group in the hold then merges the second maximum, and the held rewrite loads the first over it at the
  // next steal. The merge must leave the pending bit set (specification, Group rewrites), so that a later
  // dequeue of the group loads the second maximum.
  //
  // The bench sees each steal as the cycle in which deq_ready is low. A cycle taken by a group bucket read
  // is known from the read's answer, so the refresh entry of every later steal follows from the timestamp
  // of one group. A trial counts as reached when the group's timestamp shows its operation served at the
  // first steal after the dequeue and its maximum rate shows that operation to be the rewrite of the first
  // write.

  localparam int HELD_TRIALS = 4;
  localparam longint STEAL_GAP = 128;
  // a steal seen at cycle c serves the slot that a dequeue taken at c would have had
  localparam longint STEAL_STAMP = 0;
  // a group bucket read is answered well within half a steal gap of the steal that served it
  localparam longint READ_ANSWER = STEAL_GAP / 2;

  bit held_used [GROUPS];

  // steals after from up to slot that served the group memory's refresh and not a group bucket read, on a
  // group memory that dequeues saturate
  function automatic int refresh_steals_between(longint from, longint slot);
    int served;
    served = 0;
    foreach (ready_low_at[i])
      if (ready_low_at[i] + STEAL_STAMP > from && ready_low_at[i] + STEAL_STAMP <= slot)
        served++;
    foreach (group_reads_answered[i])
      if (group_reads_answered[i] > from + READ_ANSWER && group_reads_answered[i] <= slot + READ_ANSWER)
        served--;
    return served;
  endfunction

  function automatic int refresh_steals_after(longint from);
    return refresh_steals_between(from, cycle);
  endfunction

  // refresh entry of the steal at slot, from a group whose last refresh was at slot anchor
  function automatic int refresh_entry_at(int anchor_group, longint anchor, longint slot);
    return (anchor_group + refresh_steals_between(anchor, slot)) % GROUPS;
  endfunction

  function automatic bit steal_seen_at(longint slot);
    foreach (ready_low_at[i])
      if (ready_low_at[i] + STEAL_STAMP == slot)
        return 1;
    return 0;
  endfunction

  task automatic read_stamp(input int node, output longint updated_at);
    logic [31:0] data;
    reg_read(bucket_address(node, 4), data);
    updated_at = cycle - ((cycle + stamp_offset - longint'(data[16:0])) & 64'h1ffff);
  endtask

  task automatic forced_dequeue(input int tenant, input longint at, output longint taken);
    longint start;
    forced_tenant = tenant;
    forced_at = at;
    forced_due = 1;
    start = cycle;
    while (forced_due && cycle - start < 4096)
      @(posedge clk);
    if (forced_due)
      fail($sformatf("limit_race: the dequeue of tenant %0d was not taken", tenant));
    forced_due = 0;
    taken = forced_taken;
  endtask

  // one trial on the group whose refresh the steal at slot serve will serve, with the second write while
  // the rewrite is offered (stale_offer) or held
  task automatic held_trial(input int trial, input int group, input longint serve, input bit stale_offer,
                            output bit reached);
    int node;
    int first;
    int second;
    longint send;
    longint answer;
    longint merged;
    longint later;
    longint updated_at;
    logic [3:0] kind;
    logic [31:0] data;
    int held_rate;
    node = group_node(group);
    first = 3000 + 16 * trial;
    second = first + 8;

    cfg_max[node] = first;
    rate_expect(node, cfg_min[node] << 5, first << 5);
    reg_write(limits_address(node, 1), first);
    if (cycle > serve - 3 * STEAL_GAP - 4)
      fail($sformatf("limit_race: first write of group %0d answered at cycle %0d, after the read ahead of its refresh",
                     group, cycle));

    send = stale_offer ? serve - 2 * STEAL_GAP + 30 : serve - STEAL_GAP + 4;
    while (cycle < send)
      @(posedge clk);
    send = cycle;
    cfg_max[node] = second;
    rate_expect(node, cfg_min[node] << 5, second << 5);
    ring_send(1, limits_address(node, 1), second);
    ring_receive(limits_address(node, 1), kind, data);
    if (kind != KIND_ACK)
      fail($sformatf("limit_race: second write of group %0d answered with kind %0d", group, kind));
    answer = cycle;

    forced_dequeue(group * 8 + trial % 8, answer > serve - STEAL_GAP + 40 ? answer + 2 : serve - STEAL_GAP + 40,
                   merged);
    while (cycle < serve + 8)
      @(posedge clk);
    read_stamp(node, updated_at);
    reg_read(bucket_address(node, 3), data);
    held_rate = int'(data[19:0]);

    // the pending bit left by the merge loads the second write at the next dequeue
    forced_dequeue(group * 8 + (trial + 1) % 8, cycle, later);
    wait_cycles(16);
    reg_read(bucket_address(node, 3), data);
    if (int'(data[19:0]) != second << 5)
      fail($sformatf("limit_race: group %0d holds maximum rate %0d after dequeues of its own, not %0d; its write was lost to the merge at cycle %0d",
                     group, data[19:0], second << 5, merged));
    else
      rate_loaded(node, cycle, cfg_min[node] << 5, second << 5);

    reached = updated_at == serve && steal_seen_at(serve) && merged > serve - STEAL_GAP + 1 && merged < serve - 2 &&
              answer < merged && held_rate == first << 5 &&
              (stale_offer ? send > serve - 2 * STEAL_GAP + 2 && answer < serve - STEAL_GAP : send > serve - STEAL_GAP + 1);
    $display("limit_race: held trial %0d, group %0d, second write %s: sent at %0d, answered at %0d, dequeue at %0d, served at %0d (planned %0d), maximum %0d then %0d, %s",
             trial, group, stale_offer ? "while offered" : "while held", send, answer, merged, updated_at, serve,
             held_rate >> 5, data[19:0] >> 5, reached ? "reached" : "missed");
  endtask

  // after the race, on groups without traffic whose writes have loaded
  task automatic held_merges();
    int anchor_group;
    longint anchor;
    int tried;
    int reached_total;
    if (deq_mode != DEQ_SPREAD) begin
      traffic_spread(100, 64, 64, 0);
      wait_cycles(256);
    end
    anchor_group = 1;
    while (race_missed[anchor_group])
      anchor_group += 2;
    read_stamp(group_node(anchor_group), anchor);
    if (!steal_seen_at(anchor))
      fail($sformatf("limit_race: group %0d was last updated at cycle %0d, where no steal was seen", anchor_group,
                     anchor));
    reached_total = 0;
    tried = 0;
    while (tried < HELD_TRIALS) begin
      longint serve;
      int group;
      bit reached;
      serve = ready_low_at[ready_low_at.size() - 1] + STEAL_STAMP + 5 * STEAL_GAP;
      forever begin
        group = refresh_entry_at(anchor_group, anchor, ready_low_at[ready_low_at.size() - 1] + STEAL_STAMP) +
                int'((serve - ready_low_at[ready_low_at.size() - 1] - STEAL_STAMP) / STEAL_GAP);
        group = group % GROUPS;
        if (group % 2 == 1 && !race_missed[group] && !held_used[group] && group != anchor_group)
          break;
        serve += STEAL_GAP;
      end
      held_used[group] = 1;
      held_trial(tried, group, serve, tried % 2 == 0, reached);
      if (reached)
        reached_total++;
      tried++;
    end
    $display("limit_race: %0d of %0d merges placed while a stale rewrite of their group was held", reached_total,
             HELD_TRIALS);
    if (reached_total == 0)
      fail("limit_race: no merge was placed while a stale rewrite of its group was held");
  endtask
