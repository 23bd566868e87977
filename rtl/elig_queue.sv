module elig_queue
  import rrb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic enable,

  input  logic [7:0] ten_chg_valid,
  input  logic [7:0][6:0] ten_chg_entry,
  input  logic [7:0][1:0] ten_chg_state,
  input  logic [7:0][1:0] ten_chg_cause,
  input  logic grp_chg_valid,
  input  logic [6:0] grp_chg_entry,
  input  logic [1:0] grp_chg_state,
  input  logic [1:0] grp_chg_cause,
  input  logic [7:0] wake_valid,
  input  logic [3:0] wake_class,
  input  logic [7:0][1:0] wake_state,
  input  logic [CLASSES-1:0] cls_chg_valid,
  input  logic [CLASSES-1:0][1:0] cls_chg_state,
  input  logic [CLASSES-1:0][1:0] cls_chg_cause,

  output logic elig_valid,
  input  logic elig_ready,
  output logic [15:0] elig_data
);

  localparam int BLOCKS = NODES / 16;
  localparam int SOURCES = 1 + 8 + 8 + CLASSES;
  localparam int WAKE_BASE = 1;
  localparam int TENANT_BASE = 9;
  localparam int CLASS_BASE = 17;
  localparam int GROUP_BLOCK = TENANTS / 16;
  localparam int CLASS_BLOCK = (TENANTS + GROUPS) / 16;

  function automatic logic several(input logic [15:0] bits);
    logic [3:0] any;
    logic [3:0] pair;
    for (int g = 0; g < 4; g++) begin
      any[g] = (bits[4*g +: 4] != 4'b0000);
      pair[g] = ((bits[4*g +: 4] & (bits[4*g +: 4] - 4'd1)) != 4'b0000);
    end
    return (pair != 4'b0000) || ((any & (any - 4'd1)) != 4'b0000);
  endfunction

  function automatic logic [15:0] word(input logic [10:0] node, input logic [1:0] state, input logic [1:0] cause);
    logic [1:0] level;
    logic [9:0] id;
    if (!node[10]) begin
      level = LEVEL_TENANT;
      id = node[9:0];
    end else if (!node[7]) begin
      level = LEVEL_GROUP;
      id = {3'b000, node[6:0]};
    end else begin
      level = LEVEL_CLASS;
      id = {6'b000000, node[3:0]};
    end
    return {level, id, state, cause};
  endfunction

  // report all nodes when the core comes out of reset or initialization
  logic enable_q;
  logic clear;

  always_ff @(posedge clk) begin
    enable_q <= enable;
    if (rst) begin
      enable_q <= 1'b0;
    end
  end

  assign clear = rst || (enable && !enable_q);

  // wake-ups come straight from the wake logic, so they are taken a cycle late; a group change in the cycle
  // of the wake-up still wins over it, and so does one in the cycle after
  logic [7:0] wake_valid_q;
  logic [3:0] wake_class_q;
  logic [7:0][1:0] wake_state_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      wake_valid_q[i] <= wake_valid[i] && !(grp_chg_valid && (grp_chg_entry == {wake_class, 3'(i)}));
    end
    wake_class_q <= wake_class;
    wake_state_q <= wake_state;
    if (rst) begin
      wake_valid_q <= '0;
    end
  end

  // changes arriving this cycle, by source; they are stored while the queue is disabled too, since the clear
  // at enable overwrites every node and block flag before a word can leave
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0][15:0] source_word;

  always_comb begin
    source_valid[0] = grp_chg_valid;
    source_word[0] = word({4'b1000, grp_chg_entry}, grp_chg_state, grp_chg_cause);
    for (int i = 0; i < 8; i++) begin
      source_valid[WAKE_BASE+i] = wake_valid_q[i] && !(grp_chg_valid && (grp_chg_entry == {wake_class_q, 3'(i)}));
      source_word[WAKE_BASE+i] = word({4'b1000, wake_class_q, 3'(i)}, wake_state_q[i], CAUSE_REFILL);
    end
    for (int b = 0; b < 8; b++) begin
      source_valid[TENANT_BASE+b] = ten_chg_valid[b];
      source_word[TENANT_BASE+b] = word({1'b0, ten_chg_entry[b], 3'(b)}, ten_chg_state[b], ten_chg_cause[b]);
    end
    for (int n = 0; n < CLASSES; n++) begin
      source_valid[CLASS_BASE+n] = cls_chg_valid[n];
      source_word[CLASS_BASE+n] = word(11'(NODES - CLASSES + n), cls_chg_state[n], cls_chg_cause[n]);
    end
  end

  // output stage of three words; elig_ready reaches only pop and the stage's own muxes, and the core may
  // push only in a cycle that begins with at most one word here, so that two pushes fit whether or not the
  // head word leaves
  logic [2:0] out_valid;
  logic [2:0][15:0] out_word;
  logic pop;
  logic space;

  assign elig_valid = out_valid[0];
  assign elig_data = out_word[0];
  assign pop = out_valid[0] && elig_ready;

  // straight to the output when nothing waits
  logic [BLOCKS-1:0] block_pending;
  logic [BLOCKS-1:0] block_falling;
  logic queue_empty;
  logic pick_valid;
  logic [SOURCES-1:0] first;
  logic [SOURCES-1:0] second;
  logic bypass_open;
  logic [SOURCES-1:0] bypass;
  logic bypass_any;
  logic [15:0] first_word;
  logic [15:0] second_word;

  assign queue_empty = !(|block_pending) && !pick_valid;

  always_comb begin
    first = source_valid & (~source_valid + SOURCES'(1));
    second = (source_valid & ~first) & (~(source_valid & ~first) + SOURCES'(1));
    bypass_open = queue_empty && enable_q && space;
    bypass = bypass_open ? (first | second) : '0;
    bypass_any = bypass_open && (source_valid != '0);
    first_word = '0;
    second_word = '0;
    for (int s = 0; s < SOURCES; s++) begin
      first_word = first_word | (first[s] ? source_word[s] : 16'h0000);
      second_word = second_word | (second[s] ? source_word[s] : 16'h0000);
    end
  end

  // node state, filled in by the node storage below; a node is unsent from the clear until a word of it
  // leaves, and owes that word even when it has returned to the state last sent, which no word carried yet
  logic [1:0] latest [NODES];
  logic [1:0] cause [NODES];
  logic [1:0] sent [NODES];
  logic unsent [NODES];

  // blocks that a change leaves with a pending word; in a cycle with a change to a state with a bit low,
  // every such block may have a falling word
  logic [BLOCKS-1:0] block_hit;
  logic [BLOCKS-1:0] block_hit_low;
  logic [SOURCES-1:0] low;
  logic [1:0][SOURCES-1:0] queued;
  logic [1:0][BLOCKS-1:0] queued_hit;
  logic [1:0][BLOCKS-1:0] queued_hit_low;

  // both outcomes of the bypass are found first, and the late bypass decision only selects one
  always_comb begin
    low[0] = (grp_chg_state != 2'b11);
    for (int i = 0; i < 8; i++) begin
      low[WAKE_BASE+i] = (wake_state_q[i] != 2'b11);
      low[TENANT_BASE+i] = (ten_chg_state[i] != 2'b11);
    end
    for (int n = 0; n < CLASSES; n++) begin
      low[CLASS_BASE+n] = (cls_chg_state[n] != 2'b11);
    end
    queued[0] = source_valid;
    queued[1] = source_valid & ~(first | second);
    for (int k = 0; k < 2; k++) begin
      logic [7:0] group_block;
      logic [7:0] wake_block;
      queued_hit[k] = '0;
      for (int b = 0; b < 8; b++) begin
        if (queued[k][TENANT_BASE+b]) begin
          queued_hit[k][GROUP_BLOCK-1:0] = queued_hit[k][GROUP_BLOCK-1:0] | (GROUP_BLOCK'(1) << ten_chg_entry[b][6:1]);
        end
      end
      group_block = queued[k][0] ? (8'd1 << grp_chg_entry[6:4]) : 8'd0;
      wake_block = (queued[k][WAKE_BASE +: 8] != '0) ? (8'd1 << wake_class_q[3:1]) : 8'd0;
      queued_hit[k][CLASS_BLOCK-1:GROUP_BLOCK] = group_block | wake_block;
      queued_hit[k][CLASS_BLOCK] = (queued[k][CLASS_BASE +: CLASSES] != '0);
      queued_hit_low[k] = ((queued[k] & low) != '0) ? queued_hit[k] : '0;
    end
    block_hit = bypass_open ? queued_hit[1] : queued_hit[0];
    block_hit_low = bypass_open ? queued_hit_low[1] : queued_hit_low[0];
  end

  // stage B: the next block, falling words first, never the block being drained
  logic [BLOCKS-1:0] selected;
  logic [BLOCKS-1:0] previous;
  logic [6:0] selected_index;
  logic [BLOCKS-1:0] candidate;
  logic [6:0] candidate_index;
  logic candidate_falling;
  logic [BLOCKS-1:0] open_pending;
  logic [BLOCKS-1:0] open_falling;
  logic [BLOCKS-1:0] next_candidate;
  logic [6:0] next_candidate_index;

  always_comb begin
    open_pending = block_pending & ~selected & ~previous;
    open_falling = block_falling & ~selected & ~previous;
    if (open_falling != '0) begin
      next_candidate = open_falling & (~open_falling + BLOCKS'(1));
    end else begin
      next_candidate = open_pending & (~open_pending + BLOCKS'(1));
    end
    next_candidate_index = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (next_candidate[b]) begin
        next_candidate_index = 7'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate <= next_candidate;
    candidate_index <= next_candidate_index;
    candidate_falling <= (open_falling != '0);
    if (clear) begin
      candidate <= '0;
    end
  end

  // stage C: pick within the selected block
  logic [BLOCKS-1:0] pick_block;
  logic pick_same_block;
  logic [15:0] pick_position;
  logic pick_falling;
  logic send;
  logic [15:0] in_flight;
  // the selected block's nodes, held in a register that follows the node storage
  logic [15:0][1:0] row_latest;
  logic [15:0][1:0] row_sent;
  logic [15:0][1:0] row_cause;
  logic [15:0] row_unsent;
  logic [15:0] row_falling;
  logic pending_left;
  logic falling_left;
  logic [15:0] row_hit;
  logic falling_elsewhere;
  logic [15:0] pick;
  logic [3:0] pick_index;
  logic [1:0] pick_latest;
  logic [1:0] pick_cause;
  logic stay;

  // two picks, one with the node in flight left out for when its word leaves in this cycle, one with it
  // for when it does not; the late send only selects between them
  logic [1:0][15:0] choice;
  logic [1:0][15:0] choice_pending;
  logic [1:0][15:0] choice_falling;
  logic [1:0] choice_stay;
  logic [1:0] choice_pending_left;
  logic [1:0] choice_falling_left;

  always_comb begin
    in_flight = (pick_valid && pick_same_block) ? pick_position : 16'h0000;
    falling_elsewhere = (|(block_falling & ~selected)) || (pick_valid && pick_falling && !pick_same_block);
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 16; i++) begin
        choice_pending[k][i] = ((row_latest[i] != row_sent[i]) || row_unsent[i]) && !(k == 1 && in_flight[i]);
        choice_falling[k][i] = (|(row_sent[i] & ~row_latest[i])) && !(k == 1 && in_flight[i]);
      end
      if (choice_falling[k] != '0) begin
        choice[k] = choice_falling[k] & (~choice_falling[k] + 16'd1);
      end else if (!falling_elsewhere) begin
        choice[k] = choice_pending[k] & (~choice_pending[k] + 16'd1);
      end else begin
        choice[k] = '0;
      end

      // words left in the block after the pick, found without waiting for the pick itself
      choice_falling_left[k] = several(choice_falling[k]);
      choice_pending_left[k] = several(choice_pending[k]) || ((choice_pending[k] != '0) && (choice_falling[k] == '0) && falling_elsewhere);
      choice_stay[k] = choice_pending_left[k] && !(candidate_falling && (choice_falling[k] == '0));
    end
    pick = send ? choice[1] : choice[0];
    pending_left = send ? choice_pending_left[1] : choice_pending_left[0];
    falling_left = send ? choice_falling_left[1] : choice_falling_left[0];
    row_falling = send ? choice_falling[1] : choice_falling[0];
    stay = send ? choice_stay[1] : choice_stay[0];
    pick_index = '0;
    pick_latest = '0;
    pick_cause = '0;
    for (int i = 0; i < 16; i++) begin
      pick_index = pick_index | (pick[i] ? 4'(i) : 4'd0);
      pick_latest = pick_latest | (pick[i] ? row_latest[i] : 2'b00);
      pick_cause = pick_cause | (pick[i] ? row_cause[i] : 2'b00);
    end
  end

  // changes to the nodes of the selected block in this cycle, from the source fields
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [6:0] group;
      group = {selected_index[2:0], 4'(i)};
      if (selected_index < 7'(GROUP_BLOCK)) begin
        row_hit[i] = source_valid[TENANT_BASE+i%8] && (ten_chg_entry[i%8] == {selected_index[5:0], 1'(i / 8)});
      end else if (selected_index < 7'(CLASS_BLOCK)) begin
        row_hit[i] = (source_valid[0] && (grp_chg_entry == group)) || (source_valid[WAKE_BASE+i%8] && (wake_class_q == group[6:3]));
      end else begin
        row_hit[i] = source_valid[CLASS_BASE+i];
      end
    end
  end

  always_ff @(posedge clk) begin
    previous <= selected;
    if (!stay) begin
      selected <= candidate;
      selected_index <= candidate_index;
    end
    if (clear) begin
      selected <= '0;
      previous <= '0;
    end
  end

  // block flags: exact for the selected block, counting its pick as sent, and set again by a change or by
  // a pick that could not leave outside the selected block
  logic pick_failed;

  assign pick_failed = pick_valid && !send && !pick_same_block;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BLOCKS; b++) begin
      if (selected[b]) begin
        block_pending[b] <= pending_left || block_hit[b] || (pick_failed && pick_block[b]);
        block_falling[b] <= falling_left || block_hit_low[b] || (pick_failed && pick_falling && pick_block[b]);
      end else begin
        block_pending[b] <= block_pending[b] || block_hit[b] || (pick_failed && pick_block[b]);
        block_falling[b] <= block_falling[b] || block_hit_low[b] || (pick_failed && pick_falling && pick_block[b]);
      end
    end
    if (clear) begin
      block_pending <= '1;
      block_falling <= '0;
    end
  end

  // stage D: the picked word leaves unless its node changed at the edge of the pick
  logic [15:0] pick_word;
  logic [15:0] pick_hit;
  logic pick_changed;

  always_ff @(posedge clk) begin
    pick_valid <= (pick != '0) && enable_q;
    pick_block <= selected;
    pick_same_block <= stay || ((candidate & selected) != '0);
    pick_position <= pick;
    pick_falling <= (row_falling != '0);
    pick_word <= word({selected_index, pick_index}, pick_latest, pick_cause);
    pick_hit <= row_hit;
    if (clear) begin
      pick_valid <= 1'b0;
    end
  end

  assign pick_changed = (pick_hit & pick_position) != '0;
  assign send = pick_valid && !pick_changed && space && enable_q && !bypass_any;

  // stage update, both outcomes of pop found first
  logic [1:0] pushes;
  logic [15:0] push_word [2];
  logic [2:0] fill;
  logic [2:0][15:0] hold_word;
  logic [2:0][15:0] shift_word;
  logic [2:0] hold_valid;
  logic [2:0] shift_valid;

  always_comb begin
    if (bypass_any) begin
      pushes = (bypass == first) ? 2'd1 : 2'd2;
      push_word[0] = first_word;
      push_word[1] = second_word;
    end else begin
      pushes = {1'b0, send};
      push_word[0] = pick_word;
      push_word[1] = second_word;
    end

    fill = 3'(out_valid[0]) + 3'(out_valid[1]) + 3'(out_valid[2]) + 3'(pushes);
    hold_valid = {fill >= 3'd3, fill >= 3'd2, fill >= 3'd1};
    shift_valid = {1'b0, fill >= 3'd3, fill >= 3'd2};

    hold_word[0] = out_valid[0] ? out_word[0] : push_word[0];
    hold_word[1] = out_valid[1] ? out_word[1] : (out_valid[0] ? push_word[0] : push_word[1]);
    hold_word[2] = out_valid[2] ? out_word[2] : push_word[1];
    shift_word[0] = out_valid[1] ? out_word[1] : push_word[0];
    shift_word[1] = out_valid[2] ? out_word[2] : push_word[1];
    shift_word[2] = out_word[2];
  end

  always_ff @(posedge clk) begin
    out_word <= pop ? shift_word : hold_word;
    out_valid <= pop ? shift_valid : hold_valid;
    space <= pop ? !shift_valid[1] : !hold_valid[1];
    if (rst || !enable) begin
      out_valid <= 3'b000;
      space <= 1'b1;
    end
  end

  // write data shared by all nodes of a source; the clear values ride on the same wires, so that each
  // node needs only its enables
  logic [SOURCES-1:0][1:0] source_state;
  logic [SOURCES-1:0][1:0] source_cause;
  logic [SOURCES-1:0][1:0] source_sent;
  logic [SOURCES-1:0][1:0] latest_bus;
  logic [SOURCES-1:0][1:0] cause_bus;
  logic [SOURCES-1:0][1:0] sent_bus;
  logic [BLOCKS-1:0] block_send;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      logic [1:0] state;
      logic [1:0] reason;
      if (s == 0) begin
        state = grp_chg_state;
        reason = grp_chg_cause;
      end else if (s < TENANT_BASE) begin
        state = wake_state_q[s-WAKE_BASE];
        reason = CAUSE_REFILL;
      end else if (s < CLASS_BASE) begin
        state = ten_chg_state[s-TENANT_BASE];
        reason = ten_chg_cause[s-TENANT_BASE];
      end else begin
        state = cls_chg_state[s-CLASS_BASE];
        reason = cls_chg_cause[s-CLASS_BASE];
      end
      source_state[s] = state;
      source_cause[s] = reason;
      source_sent[s] = bypass_any ? state : pick_word[3:2];
      latest_bus[s] = clear ? 2'b11 : state;
      cause_bus[s] = clear ? CAUSE_CONFIG : reason;
      sent_bus[s] = clear ? 2'b00 : source_sent[s];
    end
    block_send = send ? pick_block : '0;
  end

  // row register: the next selected block is read a cycle ahead from the candidate, and the writes of this
  // cycle to the block kept or taken are applied to the row as they are to the node storage
  logic [BLOCKS-1:0] next_row_block [2];
  logic [6:0] next_row_index [2];
  logic [1:0][15:0][1:0] next_row_latest;
  logic [1:0][15:0][1:0] next_row_sent;
  logic [1:0][15:0][1:0] next_row_cause;
  logic [1:0][15:0] next_row_unsent;
  logic [15:0][1:0] read_latest;
  logic [15:0][1:0] read_sent;
  logic [15:0][1:0] read_cause;
  logic [15:0] read_unsent;
  logic [15:0] read_latest_used;
  logic [15:0] read_sent_used;

  always_comb begin
    next_row_block[0] = selected;
    next_row_index[0] = selected_index;
    next_row_block[1] = candidate;
    next_row_index[1] = candidate_index;
    next_row_latest[0] = row_latest;
    next_row_sent[0] = row_sent;
    next_row_cause[0] = row_cause;
    next_row_unsent[0] = row_unsent;
    read_latest = '0;
    read_sent = '0;
    read_cause = '0;
    read_unsent = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      for (int i = 0; i < 16; i++) begin
        read_latest[i] = read_latest[i] | (candidate[b] ? latest[16*b+i] : 2'b00);
        read_sent[i] = read_sent[i] | (candidate[b] ? sent[16*b+i] : 2'b00);
        read_cause[i] = read_cause[i] | (candidate[b] ? cause[16*b+i] : 2'b00);
        read_unsent[i] = read_unsent[i] | (candidate[b] && unsent[16*b+i]);
      end
    end
    next_row_latest[1] = '0;
    next_row_sent[1] = '0;
    next_row_cause[1] = '0;
    next_row_unsent[1] = '0;
    read_latest_used = '1;
    read_sent_used = '1;

    for (int k = 0; k < 2; k++) begin
      logic [6:0] index;
      logic present;
      logic sent_by_pick;
      index = next_row_index[k];
      present = (next_row_block[k] != '0);
      sent_by_pick = send && ((pick_block & next_row_block[k]) != '0);
      for (int i = 0; i < 16; i++) begin
        logic direct;
        logic woken;
        logic hit;
        logic passed;
        int source;
        direct = 1'b0;
        woken = 1'b0;
        if (index < 7'(GROUP_BLOCK)) begin
          source = TENANT_BASE + i % 8;
          hit = source_valid[source] && (ten_chg_entry[i%8] == {index[5:0], 1'(i / 8)});
          passed = hit && bypass[source];
        end else if (index < 7'(CLASS_BLOCK)) begin
          direct = source_valid[0] && (grp_chg_entry == {index[2:0], 4'(i)});
          woken = source_valid[WAKE_BASE+i%8] && (wake_class_q == {index[2:0], 1'(i / 8)});
          source = direct ? 0 : WAKE_BASE + i % 8;
          hit = direct || woken;
          passed = (direct && bypass[0]) || (woken && bypass[WAKE_BASE+i%8]);
        end else begin
          source = CLASS_BASE + i;
          hit = source_valid[source];
          passed = hit && bypass[source];
        end
        if (present && hit) begin
          next_row_latest[k][i] = source_state[source];
          next_row_cause[k][i] = source_cause[source];
        end
        if (present && (passed || (sent_by_pick && pick_position[i]))) begin
          next_row_sent[k][i] = source_sent[source];
          next_row_unsent[k][i] = 1'b0;
        end
        if (k == 1) begin
          read_latest_used[i] = !(present && hit);
          read_sent_used[i] = !(present && (passed || (sent_by_pick && pick_position[i])));
        end
      end
    end
  end

  // the storage read is late, so it only meets an and-or whose selects come from earlier signals
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (stay) begin
        row_latest[i] <= next_row_latest[0][i];
        row_sent[i] <= next_row_sent[0][i];
        row_cause[i] <= next_row_cause[0][i];
        row_unsent[i] <= next_row_unsent[0][i];
      end else begin
        row_latest[i] <= next_row_latest[1][i] | (read_latest_used[i] ? read_latest[i] : 2'b00);
        row_sent[i] <= next_row_sent[1][i] | (read_sent_used[i] ? read_sent[i] : 2'b00);
        row_cause[i] <= next_row_cause[1][i] | (read_latest_used[i] ? read_cause[i] : 2'b00);
        row_unsent[i] <= read_sent_used[i] && read_unsent[i];
      end
    end
    if (clear) begin
      row_latest <= '0;
      row_sent <= '0;
      row_cause <= '0;
      row_unsent <= '0;
    end
  end

  // node storage, latest state and cause behind one enable, the state last sent behind another
  for (genvar n = 0; n < NODES; n++) begin : g_node
    logic hit;
    logic passed;
    logic [1:0] latest_in;
    logic [1:0] cause_in;
    logic [1:0] sent_in;

    if (n < TENANTS) begin : g_tenant
      assign hit = source_valid[TENANT_BASE+n%8] && (ten_chg_entry[n%8] == 7'(n/8));
      assign passed = hit && bypass[TENANT_BASE+n%8];
      assign latest_in = latest_bus[TENANT_BASE+n%8];
      assign cause_in = cause_bus[TENANT_BASE+n%8];
      assign sent_in = sent_bus[TENANT_BASE+n%8];
    end else if (n < TENANTS + GROUPS) begin : g_group
      logic direct;
      logic woken;
      assign direct = source_valid[0] && (grp_chg_entry == 7'(n - TENANTS));
      assign woken = source_valid[WAKE_BASE+n%8] && (wake_class_q == 4'((n - TENANTS) / 8));
      assign hit = direct || woken;
      assign passed = (direct && bypass[0]) || (woken && bypass[WAKE_BASE+n%8]);
      assign latest_in = direct ? latest_bus[0] : latest_bus[WAKE_BASE+n%8];
      assign cause_in = direct ? cause_bus[0] : cause_bus[WAKE_BASE+n%8];
      assign sent_in = direct ? sent_bus[0] : sent_bus[WAKE_BASE+n%8];
    end else begin : g_class
      assign hit = source_valid[CLASS_BASE+n-TENANTS-GROUPS];
      assign passed = hit && bypass[CLASS_BASE+n-TENANTS-GROUPS];
      assign latest_in = latest_bus[CLASS_BASE+n-TENANTS-GROUPS];
      assign cause_in = cause_bus[CLASS_BASE+n-TENANTS-GROUPS];
      assign sent_in = sent_bus[CLASS_BASE+n-TENANTS-GROUPS];
    end

    logic [1:0] state;
    logic [1:0] reason;
    logic [1:0] last_sent;
    logic never_sent;

    always_ff @(posedge clk) begin
      if (hit || clear) begin
        state <= latest_in;
        reason <= cause_in;
      end
      if (passed || (block_send[n/16] && pick_position[n%16]) || clear) begin
        last_sent <= sent_in;
        never_sent <= clear;
      end
    end

    assign latest[n] = state;
    assign cause[n] = reason;
    assign sent[n] = last_sent;
    assign unsent[n] = never_sent;
  end

endmodule
