  // dequeue sources
  localparam int DEQ_IDLE = 0;
  localparam int DEQ_SCRIPT = 1;
  localparam int DEQ_SPREAD = 2;
  localparam int DEQ_SCHEDULE = 3;
  localparam int DEQ_PERIODIC = 4;

  typedef struct packed {
    logic [9:0] tenant;
    logic [6:0] group;
    logic [2:0] class_field;
    logic port;
    logic [14:0] length;
    logic [15:0] gap;
  } offer_t;

  int deq_mode;
  offer_t script [$];
  offer_t offer;
  bit offer_active;
  bit offer_taken;
  int gap_left;
  int withdraw_percent;
  int spread_tenants [$];
  int spread_percent;
  int spread_length_low;
  int spread_length_high;
  int mismatch_percent;
  int schedule_tenants [$];
  int schedule_next;
  int schedule_length;
  int periodic_tenant [$];
  int periodic_period [$];
  longint periodic_due [$];
  int periodic_length;
  bit forced_due;
  int forced_tenant;
  longint forced_at;
  longint forced_taken;

  // dequeue statistics
  longint accepted_total;
  longint offered_total;
  longint ready_low_total;
  longint last_ready_low;
  longint ready_low_at [$];
  longint last_offer;
  longint group_bytes [GROUPS];
  int mismatched_total;

  // backlog events, one a cycle
  typedef struct packed {
    logic [9:0] tenant;
    logic [1:0] state;
  } backlog_t;
  backlog_t backlog_queue [$];
  int backlog_taken;
  int backlog_same_edge;

  // eligibility output
  localparam int READY_ON = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;
  int ready_mode;
  int ready_low_percent;
  longint stall_until;

  // core state as the bench sees it
  bit core_up;
  bit core_resetting;
  bit edge_checks;
  bit words_ignored;
  int reset_age;
  longint init_done_cycle;
  bit word_held;
  bit [15:0] held_word;
  longint word_loaded;

  // the last two words taken, for the output stage's entry bound
  int stage_history;
  longint ahead_visible [2];
  longint ahead_taken [2];

  function automatic offer_t make_offer(int tenant, int length, int gap, bit mismatch);
    offer_t item;
    item.tenant = tenant[9:0];
    item.group = tenant[9:3];
    item.class_field = tenant[8:6];
    item.port = tenant[9];
    item.length = length[14:0];
    item.gap = gap[15:0];
    if (mismatch) begin
      case (random_below(3))
        0: item.group = item.group ^ 7'(1 + random_below(127));
        1: item.class_field = item.class_field ^ 3'(1 + random_below(7));
        default: item.port = ~item.port;
      endcase
    end
    return item;
  endfunction

  task automatic push_dequeue(int tenant, int length, int gap = 0, bit mismatch = 0);
    script.push_back(make_offer(tenant, length, gap, mismatch));
  endtask

  task automatic wait_script_done(int limit = 100000);
    int waited;
    waited = 0;
    while (script.size() != 0 || offer_active) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("dequeue script did not drain; deq_ready may be stuck low");
        bench_end();
      end
    end
  endtask

  task automatic drive_offer(offer_t item);
    deq_valid <= 1'b1;
    deq_tenant <= item.tenant;
    deq_group <= item.group;
    deq_class <= item.class_field;
    deq_port <= item.port;
    deq_length <= item.length;
  endtask

  // the scheduler dequeues a tenant whose tenant, group and class node last showed max_ok
  function automatic bit tenant_open(int tenant);
    return sent_state[tenant][0] && sent_state[group_node(tenant >> 3)][0] && sent_state[class_node(tenant >> 6)][0];
  endfunction

  always @(negedge clk) begin
    offer_t item;

    // dequeue
    case (deq_mode)
      DEQ_SCRIPT: begin
        if (offer_active && offer_taken) begin
          offer_active = 0;
          offer_taken = 0;
        end
        if (!offer_active && script.size() != 0) begin
          offer = script.pop_front();
          gap_left = offer.gap;
          offer_active = 1;
          offer_taken = 0;
        end
        if (offer_active && gap_left > 0) begin
          gap_left--;
          deq_valid <= 1'b0;
        end else if (offer_active) begin
          // an event may be swapped or withdrawn while deq_ready is low
          if (deq_ready !== 1'b1 && withdraw_percent > 0 && random_percent(withdraw_percent)) begin
            if (random_percent(50))
              deq_valid <= 1'b0;
            else
              drive_offer(make_offer(random_below(TENANTS), random_below(2048), 0, 0));
          end else begin
            drive_offer(offer);
          end
        end else begin
          deq_valid <= 1'b0;
        end
      end
      DEQ_SPREAD: begin
        // one dequeue placed in a chosen cycle, offered until taken
        if (forced_due && cycle >= forced_at) begin
          drive_offer(make_offer(forced_tenant, spread_length_low, 0, 0));
        end else if (spread_tenants.size() != 0 && random_percent(spread_percent)) begin
          item = make_offer(spread_tenants[random_below(spread_tenants.size())],
                            spread_length_low + random_below(spread_length_high - spread_length_low + 1), 0,
                            random_percent(mismatch_percent));
          drive_offer(item);
        end else begin
          deq_valid <= 1'b0;
        end
      end
      DEQ_SCHEDULE: begin
        int chosen;
        chosen = -1;
        for (int count = 0; count < schedule_tenants.size(); count++) begin
          int tenant;
          tenant = schedule_tenants[schedule_next];
          schedule_next = (schedule_next + 1) % schedule_tenants.size();
          if (tenant_open(tenant)) begin
            chosen = tenant;
            break;
          end
        end
        if (chosen >= 0)
          drive_offer(make_offer(chosen, schedule_length, 0, 0));
        else if (spread_tenants.size() != 0)
          drive_offer(make_offer(spread_tenants[random_below(spread_tenants.size())], spread_length_low, 0, 0));
        else
          deq_valid <= 1'b0;
      end
      DEQ_PERIODIC: begin
        int chosen;
        chosen = -1;
        foreach (periodic_tenant[i])
          if (chosen < 0 && periodic_period[i] > 0 && cycle >= periodic_due[i])
            chosen = periodic_tenant[i];
        if (chosen >= 0)
          drive_offer(make_offer(chosen, periodic_length, 0, 0));
        else
          deq_valid <= 1'b0;
      end
      default: deq_valid <= 1'b0;
    endcase

    // backlog
    if (backlog_queue.size() != 0) begin
      backlog_t event_item;
      event_item = backlog_queue.pop_front();
      bklg_valid <= 1'b1;
      bklg_tenant <= event_item.tenant;
      bklg_state <= event_item.state;
    end else begin
      bklg_valid <= 1'b0;
    end

    // eligibility ready
    case (ready_mode)
      READY_RANDOM: elig_ready <= !random_percent(ready_low_percent);
      READY_STALL: elig_ready <= (cycle >= stall_until);
      default: elig_ready <= 1'b1;
    endcase
  end

  // Earliest edge at which a word first seen at edge visible can have entered the output stage. The stage
  // holds three words that leave in order, and one or two words enter it only in a cycle that begins with at
  // most one word in it. A word seen at once after its predecessor left may therefore have entered together
  // with that predecessor, the edge before the predecessor was seen. It may have entered earlier only while
  // the word two ahead was alone in the stage and waiting, which is from the edge that word was seen, and only
  // if the predecessor followed that word at once. Any other word entered the edge before it was seen.
  longint word_visible_at;

  function automatic longint stage_entry(longint visible);
    longint entry;
    word_visible_at = visible;
    entry = visible - 1;
    if (stage_history >= 1 && visible == ahead_taken[0] + 1) begin
      entry = ahead_visible[0] - 1;
      if (stage_history >= 2 && ahead_taken[1] > ahead_visible[1] && ahead_visible[0] == ahead_taken[1] + 1)
        entry = ahead_visible[1];
    end
    return entry;
  endfunction

  // dequeue and backlog acceptance, steals and the eligibility monitor
  always @(posedge clk) begin
    bit accepted;
    cycle = cycle + 1;

    // reset and initialization as seen at the outputs
    if (core_resetting) begin
      reset_age++;
      if (rst_n !== 1'b1) begin
        if (reset_age > 3 && deq_ready !== 1'b0)
          fail("deq_ready not low during a core reset");
        if (reset_age > 3 && elig_valid !== 1'b0)
          fail("elig_valid not low during a core reset");
      end else if (deq_ready === 1'b1) begin
        core_resetting = 0;
        core_up = 1;
        edge_checks = 1;
        init_done_cycle = cycle;
        for (int node = 0; node < NODES; node++)
          updated[node] = cycle;
      end
    end

    accepted = (deq_valid === 1'b1) && (deq_ready === 1'b1);
    if (deq_valid === 1'b1 && core_up)
      offered_total++;
    if (accepted) begin
      bit mismatch;
      mismatch = deq_group != deq_tenant[9:3] || deq_class != deq_tenant[8:6] || deq_port != deq_tenant[9];
      if (!core_up)
        fail("dequeue taken before the initialization finished");
      accepted_total++;
      if (mismatch)
        mismatched_total++;
      group_bytes[deq_tenant[9:3]] += deq_length;
      model_dequeue(int'(deq_tenant), int'(deq_length), cycle, mismatch,
                    elig_valid === 1'b1 || elig_ready !== 1'b1 || word_held);
      if (deq_mode == DEQ_SCRIPT && offer_active && gap_left == 0 && deq_tenant == offer.tenant &&
          deq_length == offer.length && deq_group == offer.group)
        offer_taken = 1;
      if (forced_due && deq_mode == DEQ_SPREAD && int'(deq_tenant) == forced_tenant && cycle > forced_at) begin
        forced_due = 0;
        forced_taken = cycle;
      end
      if (deq_mode == DEQ_PERIODIC)
        foreach (periodic_tenant[i])
          if (periodic_tenant[i] == int'(deq_tenant))
            periodic_due[i] = cycle + periodic_period[i];
      if (bklg_valid === 1'b1 && bklg_tenant == deq_tenant)
        backlog_same_edge++;
    end

    // A steal serves an operation that waited 16 cycles for a memory that dequeues read, so with no
    // dequeue offered for 40 cycles every memory is free and deq_ready stays high.
    if (deq_valid === 1'b1)
      last_offer = cycle;
    if (core_up && deq_ready === 1'b0 && cycle - last_offer > 40)
      fail($sformatf("deq_ready low with no dequeue offered since cycle %0d", last_offer));

    // at most one stolen cycle in any 128
    if (core_up && deq_ready === 1'b0) begin
      ready_low_total++;
      if (cycle - last_ready_low < 128)
        fail($sformatf("deq_ready low at cycles %0d and %0d, closer than 128", last_ready_low, cycle));
      last_ready_low = cycle;
      ready_low_at.push_back(cycle);
      if (ready_low_at.size() > 512)
        void'(ready_low_at.pop_front());
    end
    if (core_up && deq_ready !== 1'b0 && deq_ready !== 1'b1)
      fail("deq_ready is unknown");

    if (bklg_valid === 1'b1 && core_up) begin
      backlog[bklg_tenant] = bklg_state;
      backlog_taken++;
    end

    // eligibility output, not judged in the cycles before a reset takes hold
    if (rst_n !== 1'b1 || words_ignored) begin
      word_held = 0;
      stage_history = 0;
    end else if (elig_valid === 1'b1) begin
      if (word_held) begin
        if (elig_data !== held_word)
          fail($sformatf("elig_data changed from %h to %h while the word waited", held_word, elig_data));
      end else begin
        word_loaded = stage_entry(cycle);
        word_visible(elig_data, word_loaded);
      end
      if (elig_ready === 1'b1) begin
        word_taken(elig_data, word_loaded, cycle);
        latency_word(elig_data, 1, cycle);
        ahead_visible[1] = ahead_visible[0];
        ahead_taken[1] = ahead_taken[0];
        ahead_visible[0] = word_visible_at;
        ahead_taken[0] = cycle;
        if (stage_history < 2)
          stage_history++;
        word_held = 0;
      end else begin
        word_held = 1;
        held_word = elig_data;
      end
    end else begin
      if (word_held)
        fail("elig_valid fell before its word was taken");
      if (core_up && elig_valid !== 1'b0)
        fail("elig_valid is unknown");
      word_held = 0;
    end
    latency_tick(elig_ready === 1'b1, cycle);
  end

  // deq_ready and elig_valid come from flops and change only at clock edges
  realtime last_clock_edge;
  always @(posedge clk) last_clock_edge = $realtime;

  always @(deq_ready) begin
    if (edge_checks && $realtime != last_clock_edge)
      fail("deq_ready changed between clock edges");
  end

  always @(elig_valid) begin
    if (edge_checks && $realtime != last_clock_edge)
      fail("elig_valid changed between clock edges");
  end

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drain(int quiet = 64, int limit = 50000);
    int silent;
    int waited;
    silent = 0;
    waited = 0;
    while (silent < quiet) begin
      @(posedge clk);
      waited++;
      if (elig_valid === 1'b1 || script.size() != 0 || offer_active)
        silent = 0;
      else
        silent++;
      if (waited > limit) begin
        fail("eligibility output did not drain");
        bench_end();
      end
    end
  endtask

  function automatic void traffic_off();
    deq_mode = DEQ_IDLE;
    script.delete();
    offer_active = 0;
    offer_taken = 0;
  endfunction

  function automatic void traffic_spread(int percent, int length_low, int length_high, int mismatch);
    deq_mode = DEQ_SPREAD;
    spread_percent = percent;
    spread_length_low = length_low;
    spread_length_high = length_high;
    mismatch_percent = mismatch;
  endfunction

  function automatic void spread_all();
    spread_tenants.delete();
    for (int tenant = 0; tenant < TENANTS; tenant++)
      spread_tenants.push_back(tenant);
  endfunction

  task automatic send_backlog(int tenant, int state);
    backlog_t item;
    item.tenant = tenant[9:0];
    item.state = state[1:0];
    backlog_queue.push_back(item);
  endtask

  task automatic wait_backlog_done();
    while (backlog_queue.size() != 0)
      @(posedge clk);
    @(posedge clk);
    @(posedge clk);
  endtask
