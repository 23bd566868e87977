  // configuration as written over the ring
  int max_frame;
  int depth [6];
  int ewma_shift;
  int control;
  int tree_errors;
  int cfg_min [NODES];
  int cfg_max [NODES];

  // bucket model, one interval of tokens per node and kind (0 minimum, 1 maximum)
  localparam longint TOKEN_FLOOR = -(64'sd1 <<< 25);
  localparam longint REFILL_LIMIT = (64'sd1 <<< 26) - 1;
  localparam longint WORD_LAG = 10;
  // a wake-up word leaves at most 20 cycles after the crossing (specification, Group wake-up)
  localparam longint WAKE_MARGIN = 20;
  localparam longint REFRESH_BOUND = 16384 + 1024;
  localparam longint POLLED_REFRESH_BOUND = 32768 + 1024;

  longint tokens_low [NODES][2];
  longint tokens_high [NODES][2];
  longint seen_low [NODES][2];
  longint updated [NODES];
  int rate_low [NODES][2];
  int rate_high [NODES][2];
  int rate_target [NODES][2];
  bit [1:0] ok_set [NODES][2];
  longint fall_since [NODES][2];
  bit [16:0] byte_count [TENANTS];
  longint last_dequeue [TENANTS];
  bit [1:0] backlog [TENANTS];

  // eligibility words as seen by the scheduler
  bit [1:0] sent_state [NODES];
  longint sent_cycle [NODES];
  longint rise_seen [NODES][2];
  int init_words_left;
  bit init_seen [NODES];
  bit init_changes;
  int words_total;
  bit trace_words;
  int words_cause [4];
  int cause_expected [NODES];

  // recent model states of each node, newest at the head
  longint history_time [NODES][4];
  bit [3:0] history_set [NODES][4];
  int history_head [NODES];
  int history_fill [NODES];

  // byte counts and minimum tokens of one tenant after each of its dequeues
  int trace_tenant;
  longint trace_time [$];
  bit [16:0] trace_count [$];
  longint trace_low [$];
  longint trace_high [$];

  int falling_watch [$];
  bit in_watch [NODES];

  // latency of uncontended changes
  typedef struct packed {
    longint accepted;
    logic [2:0][10:0] node;
    logic [2:0][1:0] state;
    logic [2:0] waiting;
    logic contended;
  } expect_t;
  expect_t expectations [$];
  int latency_max;
  int latency_count;
  bit latency_strict;

  function automatic int node_level(int node);
    if (node < TENANTS)
      return 0;
    if (node < TENANTS + GROUPS)
      return 1;
    return 2;
  endfunction

  function automatic int group_node(int group);
    return TENANTS + group;
  endfunction

  function automatic int class_node(int index);
    return TENANTS + GROUPS + index;
  endfunction

  function automatic string node_name(int node);
    case (node_level(node))
      0: return $sformatf("tenant %0d", node);
      1: return $sformatf("group %0d", node - TENANTS);
      default: return $sformatf("class %0d", node - TENANTS - GROUPS);
    endcase
  endfunction

  function automatic longint node_cap(int node, int kind);
    return longint'(depth[2 * node_level(node) + kind]) * 16;
  endfunction

  function automatic longint frame_units();
    return longint'(max_frame) * 16;
  endfunction

  // the refill multiplies the elapsed time cut to its eight leading bits, so the exact time bounds it from above
  function automatic longint refill_up(int rate, longint elapsed);
    longint refill;
    if (rate == 0 || elapsed <= 0)
      return 0;
    refill = (longint'(rate) * elapsed + 1023) >>> 10;
    if (refill > REFILL_LIMIT)
      refill = REFILL_LIMIT;
    return refill;
  endfunction

  // the cut loses less than elapsed / 128 however unseen operations split the time, and a rate that is not a
  // multiple of 1024 loses up to one token unit at every unseen operation
  function automatic longint refill_down(int rate, longint elapsed);
    longint refill;
    longint kept;
    if (rate == 0 || elapsed <= 0)
      return 0;
    kept = (elapsed < 256) ? elapsed : elapsed - (elapsed >>> 7);
    refill = (longint'(rate) * kept) >>> 10;
    if (rate % 1024 != 0)
      refill = (refill > elapsed + 1) ? refill - elapsed - 1 : 0;
    if (refill > REFILL_LIMIT)
      refill = REFILL_LIMIT;
    return refill;
  endfunction

  // a class node is refilled by rate >> 6 in its turn, once in sixteen cycles, and its debit lands up to three
  // cycles after the acceptance, so the turns since an update are known to within one
  function automatic void virtual_tokens(input int node, input int kind, input longint at,
                                         output longint low, output longint high);
    longint elapsed;
    longint cap;
    elapsed = at - updated[node];
    cap = node_cap(node, kind);
    if (node_level(node) == 2) begin
      longint turns_low;
      longint turns_high;
      turns_low = (elapsed > 3) ? (elapsed - 3) / 16 : 0;
      turns_high = (elapsed > 0) ? elapsed / 16 + 1 : 0;
      low = tokens_low[node][kind] + turns_low * longint'(rate_low[node][kind] >> 6);
      high = tokens_high[node][kind] + turns_high * longint'(rate_high[node][kind] >> 6);
    end else begin
      low = tokens_low[node][kind] + refill_down(rate_low[node][kind], elapsed);
      high = tokens_high[node][kind] + refill_up(rate_high[node][kind], elapsed);
    end
    if (low > cap)
      low = cap;
    if (high > cap)
      high = cap;
  endfunction

  // the class refill raises a bucket at a known cycle, while tenants and groups are sure to rise only once
  // the background refresh has come round, and the timing of a group wake-up is checked on its own
  function automatic bit rise_certain(int node, int kind, longint at);
    longint low;
    longint high;
    longint margin;
    if (rate_low[node][kind] == 0)
      return 0;
    margin = (node_level(node) == 2) ? WAKE_MARGIN : REFRESH_BOUND;
    if (at - margin < updated[node])
      return 0;
    virtual_tokens(node, kind, at - margin, low, high);
    return low >= frame_units();
  endfunction

  // first cycle at which a token bound reaches MAX_FRAME * 16, or -1 when it never does
  function automatic longint crossing_cycle(int node, int kind, bit upper);
    longint first;
    longint last;
    longint low;
    longint high;
    first = updated[node];
    last = updated[node] + (longint'(1) << 22);
    virtual_tokens(node, kind, last, low, high);
    if ((upper ? high : low) < frame_units())
      return -1;
    while (first < last) begin
      longint middle;
      middle = (first + last) / 2;
      virtual_tokens(node, kind, middle, low, high);
      if ((upper ? high : low) >= frame_units())
        last = middle;
      else
        first = middle + 1;
    end
    return first;
  endfunction

  function automatic bit [1:0] effective_set(int node, int kind, longint at);
    bit [1:0] set;
    longint low;
    longint high;
    set = ok_set[node][kind];
    if (set[0]) begin
      virtual_tokens(node, kind, at, low, high);
      if (rise_certain(node, kind, at))
        set = 2'b10;
      else if (high >= frame_units())
        set = set | 2'b10;
    end
    return set;
  endfunction

  function automatic bit definite_state(input int node, input longint at, output bit [1:0] state);
    bit [1:0] minimum;
    bit [1:0] maximum;
    minimum = effective_set(node, 0, at);
    maximum = effective_set(node, 1, at);
    state = {minimum == 2'b10, maximum == 2'b10};
    return minimum != 2'b11 && maximum != 2'b11;
  endfunction

  function automatic void history_push(int node, longint at);
    int head;
    head = (history_head[node] + 1) % 4;
    history_head[node] = head;
    history_time[node][head] = at;
    history_set[node][head] = {ok_set[node][0], ok_set[node][1]};
    if (history_fill[node] < 4)
      history_fill[node]++;
  endfunction

  function automatic void watch_add(int node);
    if (!in_watch[node]) begin
      in_watch[node] = 1;
      falling_watch.push_back(node);
    end
  endfunction

  // state after a core reset or an initialization
  function automatic void model_reset(longint at);
    max_frame = 2048;
    for (int i = 0; i < 6; i++)
      depth[i] = 32768;
    ewma_shift = 2;
    control = 3;
    tree_errors = 0;
    for (int node = 0; node < NODES; node++) begin
      cfg_min[node] = 0;
      cfg_max[node] = 0;
      updated[node] = at;
      for (int kind = 0; kind < 2; kind++) begin
        tokens_low[node][kind] = node_cap(node, kind);
        tokens_high[node][kind] = node_cap(node, kind);
        seen_low[node][kind] = node_cap(node, kind);
        rate_low[node][kind] = 0;
        rate_high[node][kind] = 0;
        rate_target[node][kind] = 0;
        ok_set[node][kind] = 2'b10;
        fall_since[node][kind] = 0;
      end
      sent_state[node] = 2'b11;
      sent_cycle[node] = at;
      cause_expected[node] = -1;
      rise_seen[node][0] = 0;
      rise_seen[node][1] = 0;
      init_seen[node] = 0;
      in_watch[node] = 0;
      history_head[node] = 0;
      history_fill[node] = 0;
      history_push(node, at);
    end
    for (int tenant = 0; tenant < TENANTS; tenant++) begin
      byte_count[tenant] = 0;
      backlog[tenant] = 0;
    end
    falling_watch.delete();
    expectations.delete();
  endfunction

  // model re-initialization after MBIST, which rewrites the memories but keeps the registers
  function automatic void model_reinit(longint at);
    for (int node = 0; node < NODES; node++) begin
      updated[node] = at;
      for (int kind = 0; kind < 2; kind++) begin
        tokens_low[node][kind] = node_cap(node, kind);
        tokens_high[node][kind] = node_cap(node, kind);
        seen_low[node][kind] = node_cap(node, kind);
        rate_low[node][kind] = 0;
        rate_high[node][kind] = 0;
        rate_target[node][kind] = 0;
        ok_set[node][kind] = 2'b10;
      end
      sent_state[node] = 2'b11;
      init_seen[node] = 0;
      in_watch[node] = 0;
      history_fill[node] = 0;
      history_push(node, at);
    end
    for (int tenant = 0; tenant < TENANTS; tenant++)
      byte_count[tenant] = 0;
    falling_watch.delete();
    expectations.delete();
  endfunction

  // any later operation may clip a stored bucket to a lowered cap
  function automatic void depth_changed(int index);
    for (int node = 0; node < NODES; node++) begin
      longint cap;
      if (node_level(node) != index / 2)
        continue;
      cap = node_cap(node, index % 2);
      if (tokens_low[node][index % 2] > cap)
        tokens_low[node][index % 2] = cap;
      if (seen_low[node][index % 2] > cap)
        seen_low[node][index % 2] = cap;
    end
  endfunction

  // a new rate may load at any time from now on
  function automatic void rate_expect(int node, int minimum, int maximum);
    int rates [2];
    rates[0] = minimum;
    rates[1] = maximum;
    for (int kind = 0; kind < 2; kind++) begin
      rate_target[node][kind] = rates[kind];
      if (rates[kind] < rate_low[node][kind])
        rate_low[node][kind] = rates[kind];
      if (rates[kind] > rate_high[node][kind])
        rate_high[node][kind] = rates[kind];
    end
  endfunction

  // the rate range widens without a known target, for rebalance results the bench cannot predict
  function automatic void rate_range(int node, int kind, int low, int high);
    if (low < rate_low[node][kind])
      rate_low[node][kind] = low;
    if (high > rate_high[node][kind])
      rate_high[node][kind] = high;
  endfunction

  // tokens are carried to this cycle before the rate range narrows to the loaded rates
  function automatic void rate_loaded(int node, longint at, int minimum, int maximum);
    for (int kind = 0; kind < 2; kind++) begin
      longint low;
      longint high;
      bit [1:0] set;
      set = effective_set(node, kind, at);
      virtual_tokens(node, kind, at, low, high);
      tokens_low[node][kind] = low;
      tokens_high[node][kind] = high;
      ok_set[node][kind] = set;
    end
    updated[node] = at;
    rate_low[node][0] = minimum;
    rate_high[node][0] = minimum;
    rate_low[node][1] = maximum;
    rate_high[node][1] = maximum;
    rate_target[node][0] = minimum;
    rate_target[node][1] = maximum;
    history_push(node, at);
  endfunction

  // debit of one dequeue on the tenant, its group and its class node
  function automatic void model_dequeue(int tenant, int length, longint at, bit mismatch, bit elig_busy);
    int nodes [3];
    expect_t record;
    int waiting;
    longint units;
    nodes[0] = tenant;
    nodes[1] = group_node(tenant >> 3);
    nodes[2] = class_node(tenant >> 6);
    units = longint'(length) * 16;
    if (trace_words)
      $display("dequeue tenant %0d length %0d at cycle %0d", tenant, length, at);
    record = '0;
    record.accepted = at;
    record.contended = elig_busy;
    waiting = 0;
    for (int index = 0; index < 3; index++) begin
      int node;
      bit [1:0] state_before;
      bit [1:0] state_after;
      bit known_before;
      bit known_after;
      node = nodes[index];
      known_before = definite_state(node, at, state_before);
      for (int kind = 0; kind < 2; kind++) begin
        bit [1:0] set;
        longint low;
        longint high;
        bit may_be_low;
        bit may_be_high;
        set = effective_set(node, kind, at);
        virtual_tokens(node, kind, at, low, high);
        low = low - units;
        high = high - units;
        if (low < TOKEN_FLOOR)
          low = TOKEN_FLOOR;
        if (high < TOKEN_FLOOR)
          high = TOKEN_FLOOR;
        may_be_low = (low < 0) || (set[0] && low < frame_units());
        may_be_high = (high >= frame_units()) || (set[1] && high >= 0);
        tokens_low[node][kind] = low;
        tokens_high[node][kind] = high;
        seen_low[node][kind] = low;
        ok_set[node][kind] = {may_be_high, may_be_low};
        if (ok_set[node][kind] == 2'b01 && set != 2'b01) begin
          fall_since[node][kind] = at;
          watch_add(node);
        end
      end
      updated[node] = at;
      history_push(node, at);
      known_after = definite_state(node, at, state_after);
      if (known_before && known_after && state_before != state_after && sent_state[node] == state_before) begin
        record.node[waiting] = node[10:0];
        record.state[waiting] = state_after;
        record.waiting[waiting] = 1'b1;
        waiting++;
      end
    end
    if (waiting != 0)
      expectations.push_back(record);
    byte_count[tenant] = byte_count[tenant] + 17'((length + 8) >> 4);
    last_dequeue[tenant] = at;
    if (tenant == trace_tenant) begin
      trace_time.push_back(at);
      trace_count.push_back(byte_count[tenant]);
      trace_low.push_back(tokens_low[tenant][0]);
      trace_high.push_back(tokens_high[tenant][0]);
    end
    if (mismatch && tree_errors < 65535)
      tree_errors++;
  endfunction

  function automatic int word_node(bit [15:0] word);
    case (word[15:14])
      2'd0: return int'(word[13:4]);
      2'd1: return group_node(int'(word[10:4]));
      default: return class_node(int'(word[7:4]));
    endcase
  endfunction

  function automatic bit word_format_ok(bit [15:0] word);
    case (word[15:14])
      2'd0: return 1;
      2'd1: return word[13:11] == 0;
      2'd2: return word[13:8] == 0;
      default: return 0;
    endcase
  endfunction

  // union of the model states that a node had since a cycle, with the rises that may have come since
  function automatic bit [3:0] possible_sets(int node, longint since, longint now);
    bit [3:0] sets;
    bit based;
    int index;
    sets = 0;
    based = 0;
    index = history_head[node];
    for (int count = 0; count < history_fill[node]; count++) begin
      sets = sets | history_set[node][index];
      if (history_time[node][index] <= since) begin
        based = 1;
        break;
      end
      index = (index + 3) % 4;
    end
    if (!based)
      return 4'b1111;
    sets = sets | {effective_set(node, 0, now), effective_set(node, 1, now)};
    return sets;
  endfunction

  function automatic bit falling_pending(int node, longint at);
    for (int kind = 0; kind < 2; kind++) begin
      bit sent;
      sent = (kind == 0) ? sent_state[node][1] : sent_state[node][0];
      if (sent && effective_set(node, kind, at) == 2'b01 && fall_since[node][kind] <= at - WORD_LAG)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit falling_possible(int node, longint at);
    for (int kind = 0; kind < 2; kind++) begin
      bit sent;
      sent = (kind == 0) ? sent_state[node][1] : sent_state[node][0];
      if (sent && effective_set(node, kind, at) == 2'b01)
        return 1;
    end
    return 0;
  endfunction

  // a word that only rises is loaded while older falling changes wait in the queue
  function automatic void check_falling_first(int node, bit [1:0] state, longint loaded);
    bit [1:0] sent;
    int kept [$];
    sent = sent_state[node];
    if (!(((state & ~sent) != 0) && ((sent & ~state) == 0)))
      return;
    foreach (falling_watch[i]) begin
      int other;
      other = falling_watch[i];
      if (other != node && falling_pending(other, loaded))
        fail($sformatf("rising word for %s loaded while %s has waited with a falling change since cycle %0d",
                       node_name(node), node_name(other),
                       fall_since[other][0] < fall_since[other][1] ? fall_since[other][1] : fall_since[other][0]));
      if (falling_possible(other, loaded))
        kept.push_back(other);
      else
        in_watch[other] = 0;
    end
    falling_watch = kept;
  endfunction

  function automatic void word_visible(bit [15:0] word, longint loaded);
    if (init_words_left > 0 || !word_format_ok(word))
      return;
    check_falling_first(word_node(word), word[3:2], loaded);
  endfunction

  function automatic void word_taken(bit [15:0] word, longint loaded, longint now);
    int node;
    bit [1:0] state;
    bit [3:0] sets;
    words_total++;
    words_cause[word[1:0]]++;
    if (!word_format_ok(word)) begin
      fail($sformatf("eligibility word %h has a bad level or node field", word));
      return;
    end
    node = word_node(word);
    state = word[3:2];
    if (trace_words)
      $display("word %h: %s state %b cause %0d at cycle %0d, loaded %0d", word, node_name(node), state, word[1:0],
               now, loaded);

    // initialization report; with dequeues during it, a change may take the place of a node's word, and a
    // node already reported may send changes
    if (init_words_left > 0 && !(init_changes && init_seen[node])) begin
      if (init_changes && (state != 2'b11 || word[1:0] != 2'd3)) begin
        init_seen[node] = 1;
        init_words_left--;
      end else begin
        if (state != 2'b11 || word[1:0] != 2'd3)
          fail($sformatf("initialization word %h for %s is not state 11 with cause 3", word, node_name(node)));
        if (init_seen[node])
          fail($sformatf("initialization reports %s twice", node_name(node)));
        init_seen[node] = 1;
        init_words_left--;
        sent_state[node] = 2'b11;
        return;
      end
    end

    if (state == sent_state[node])
      fail($sformatf("word %h repeats the state last sent for %s", word, node_name(node)));
    if (cause_expected[node] >= 0 && int'(word[1:0]) != cause_expected[node])
      fail($sformatf("word %h for %s carries cause %0d, expected %0d", word, node_name(node), word[1:0],
                     cause_expected[node]));
    cause_expected[node] = -1;
    sets = possible_sets(node, loaded - WORD_LAG, now);
    if (!sets[state[1] ? 3 : 2] || !sets[state[0] ? 1 : 0])
      fail($sformatf("word %h gives %s state %b, which the model never had (sets %b, tokens %0d..%0d / %0d..%0d)",
                     word, node_name(node), state, sets, tokens_low[node][0], tokens_high[node][0],
                     tokens_low[node][1], tokens_high[node][1]));

    // a word settles an unknown state when the model has not moved since
    if (updated[node] <= loaded - WORD_LAG) begin
      for (int kind = 0; kind < 2; kind++) begin
        bit value;
        value = (kind == 0) ? state[1] : state[0];
        if (effective_set(node, kind, now) == 2'b11) begin
          ok_set[node][kind] = value ? 2'b10 : 2'b01;
          if (!value)
            fall_since[node][kind] = loaded;
        end
      end
    end

    if (state[1] && !sent_state[node][1])
      rise_seen[node][0] = now;
    if (state[0] && !sent_state[node][0])
      rise_seen[node][1] = now;
    sent_state[node] = state;
    sent_cycle[node] = now;
  endfunction

  // any other word or a stall in its window makes a change contended
  function automatic void latency_word(bit [15:0] word, bit taken, longint now);
    expect_t kept [$];
    int node;
    node = word_node(word);
    foreach (expectations[i]) begin
      expect_t record;
      bit matched;
      record = expectations[i];
      matched = 0;
      for (int index = 0; index < 3; index++) begin
        if (record.waiting[index] && int'(record.node[index]) == node && record.state[index] == word[3:2]) begin
          matched = 1;
          if (taken) begin
            record.waiting[index] = 1'b0;
            if (!record.contended) begin
              int latency;
              latency = int'(now - record.accepted);
              latency_count++;
              if (latency > latency_max)
                latency_max = latency;
              if (latency_strict && latency > 8)
                fail($sformatf("word for %s left %0d cycles after its dequeue, uncontended", node_name(node), latency));
            end
          end
        end
      end
      if (!matched)
        record.contended = 1'b1;
      if (record.waiting != 0 && now - record.accepted < 64)
        kept.push_back(record);
    end
    expectations = kept;
  endfunction

  function automatic void latency_tick(bit ready, longint now);
    expect_t kept [$];
    foreach (expectations[i]) begin
      expect_t record;
      record = expectations[i];
      if (!ready)
        record.contended = 1'b1;
      if (latency_strict && !record.contended && now - record.accepted > 8)
        for (int index = 0; index < 3; index++)
          if (record.waiting[index])
            fail($sformatf("no word for %s by cycle 8 after its dequeue, uncontended",
                           node_name(int'(record.node[index]))));
      if (now - record.accepted > 8 && latency_strict)
        record.waiting = '0;
      if (record.waiting != 0 && now - record.accepted < 64)
        kept.push_back(record);
    end
    expectations = kept;
  endfunction

  // every node's last word against the model once the queue has drained
  task automatic check_last_words(input string label, output int unresolved);
    int mismatches;
    unresolved = 0;
    mismatches = 0;
    for (int node = 0; node < NODES; node++) begin
      bit [1:0] state;
      if (!definite_state(node, cycle, state)) begin
        unresolved++;
        continue;
      end
      if (state != sent_state[node]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s: last word for %s gives %b, the model holds %b (tokens %0d..%0d / %0d..%0d)",
                         label, node_name(node), sent_state[node], state, tokens_low[node][0],
                         tokens_high[node][0], tokens_low[node][1], tokens_high[node][1]));
      end
    end
    if (mismatches > 8)
      fail($sformatf("%s: %0d nodes in all disagree with their last word", label, mismatches));
    $display("%s: last words of %0d nodes checked, %0d left undecided by the model", label, NODES - unresolved, unresolved);
  endtask
