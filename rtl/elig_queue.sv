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

  // changes arriving this cycle, by source
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0][15:0] source_word;

  always_comb begin
    source_valid[0] = grp_chg_valid;
    source_word[0] = word({4'b1000, grp_chg_entry}, grp_chg_state, grp_chg_cause);
    for (int i = 0; i < 8; i++) begin
      source_valid[WAKE_BASE+i] = wake_valid[i] && !(grp_chg_valid && (grp_chg_entry == {wake_class, 3'(i)}));
      source_word[WAKE_BASE+i] = word({4'b1000, wake_class, 3'(i)}, wake_state[i], CAUSE_REFILL);
    end
    for (int b = 0; b < 8; b++) begin
      source_valid[TENANT_BASE+b] = ten_chg_valid[b];
      source_word[TENANT_BASE+b] = word({1'b0, ten_chg_entry[b], 3'(b)}, ten_chg_state[b], ten_chg_cause[b]);
    end
    for (int n = 0; n < CLASSES; n++) begin
      source_valid[CLASS_BASE+n] = cls_chg_valid[n];
      source_word[CLASS_BASE+n] = word(11'(NODES - CLASSES + n), cls_chg_state[n], cls_chg_cause[n]);
    end
    source_valid = enable_q ? source_valid : '0;
  end

  // per-node state: last word sent, latest state and its cause
  logic [1:0] sent [NODES];
  logic [1:0] current [NODES];
  logic [1:0] cause [NODES];
  logic [NODES-1:0] pending;
  logic [NODES-1:0] falling;

  always_comb begin
    for (int n = 0; n < NODES; n++) begin
      pending[n] = (current[n] != sent[n]);
      falling[n] = |(sent[n] & ~current[n]);
    end
  end

  // output register and one more word, used only by the second of two changes that go straight through together
  logic [1:0] out_valid;
  logic [1:0][15:0] out_word;
  logic pop;
  logic [15:0] keep_word [2];
  logic [1:0] kept;
  logic space;

  assign elig_valid = out_valid[0];
  assign elig_data = out_word[0];
  assign pop = out_valid[0] && elig_ready;

  always_comb begin
    keep_word[0] = pop ? out_word[1] : out_word[0];
    keep_word[1] = out_word[1];
    if (pop) begin
      kept = {1'b0, out_valid[1]};
    end else begin
      kept = 2'(out_valid[0]) + 2'(out_valid[1]);
    end
    space = (kept == 2'd0);
  end

  // straight to the output when nothing waits
  logic [BLOCKS-1:0] block_pending;
  logic [BLOCKS-1:0] block_falling;
  logic went_pending;
  logic queue_empty;
  logic [SOURCES-1:0] first;
  logic [SOURCES-1:0] second;
  logic [SOURCES-1:0] bypass;
  logic [15:0] first_word;
  logic [15:0] second_word;

  assign queue_empty = !(|block_pending) && !went_pending;

  always_comb begin
    first = source_valid & (~source_valid + SOURCES'(1));
    second = (source_valid & ~first) & (~(source_valid & ~first) + SOURCES'(1));
    bypass = '0;
    if (queue_empty && enable_q && space) begin
      bypass = first | second;
    end
    first_word = '0;
    second_word = '0;
    for (int s = 0; s < SOURCES; s++) begin
      first_word = first_word | (first[s] ? source_word[s] : 16'h0000);
      second_word = second_word | (second[s] ? source_word[s] : 16'h0000);
    end
  end

  // search, stage A: pending and falling flags per block of 16 nodes
  always_ff @(posedge clk) begin
    for (int b = 0; b < BLOCKS; b++) begin
      block_pending[b] <= |pending[16*b +: 16];
      block_falling[b] <= |falling[16*b +: 16];
    end
    went_pending <= |(source_valid & ~bypass);
    if (clear) begin
      block_pending <= '0;
      block_falling <= '0;
      went_pending <= 1'b1;
    end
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
  logic [15:0] row_pending;
  logic [15:0] row_falling;
  logic [15:0][1:0] row_current;
  logic [15:0][1:0] row_cause;
  logic falling_elsewhere;
  logic [15:0] pick;
  logic [3:0] pick_index;
  logic send;
  logic [1:0] pick_current;
  logic [1:0] pick_cause;
  logic [15:0] send_word;
  logic stay;

  always_comb begin
    row_pending = '0;
    row_falling = '0;
    row_current = '0;
    row_cause = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      for (int i = 0; i < 16; i++) begin
        row_pending[i] = row_pending[i] | (selected[b] & pending[16*b+i]);
        row_falling[i] = row_falling[i] | (selected[b] & falling[16*b+i]);
        row_current[i] = row_current[i] | (selected[b] ? current[16*b+i] : 2'b00);
        row_cause[i] = row_cause[i] | (selected[b] ? cause[16*b+i] : 2'b00);
      end
    end
    falling_elsewhere = |(block_falling & ~selected);
    if (row_falling != '0) begin
      pick = row_falling & (~row_falling + 16'd1);
    end else if (!falling_elsewhere) begin
      pick = row_pending & (~row_pending + 16'd1);
    end else begin
      pick = '0;
    end
    pick_index = '0;
    pick_current = '0;
    pick_cause = '0;
    for (int i = 0; i < 16; i++) begin
      pick_index = pick_index | (pick[i] ? 4'(i) : 4'd0);
      pick_current = pick_current | (pick[i] ? row_current[i] : 2'b00);
      pick_cause = pick_cause | (pick[i] ? row_cause[i] : 2'b00);
    end
    send = (pick != '0) && space && enable_q && (bypass == '0);
    send_word = word({selected_index, pick_index}, pick_current, pick_cause);
    stay = ((row_pending & ~(send ? pick : 16'h0000)) != '0) && !(candidate_falling && (row_falling == '0));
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

  // output fifo update
  logic [1:0] pushes;
  logic [15:0] push_word [2];

  always_comb begin
    if (bypass != '0) begin
      pushes = (bypass == first) ? 2'd1 : 2'd2;
      push_word[0] = first_word;
      push_word[1] = second_word;
    end else begin
      pushes = {1'b0, send};
      push_word[0] = send_word;
      push_word[1] = second_word;
    end
  end

  always_ff @(posedge clk) begin
    if (kept != 2'd0) begin
      out_word[0] <= keep_word[0];
    end else begin
      out_word[0] <= push_word[0];
    end
    if (kept == 2'd2) begin
      out_word[1] <= keep_word[1];
    end else if (kept == 2'd1) begin
      out_word[1] <= push_word[0];
    end else begin
      out_word[1] <= push_word[1];
    end
    out_valid[0] <= (kept + pushes) >= 2'd1;
    out_valid[1] <= (kept + pushes) >= 2'd2;
    if (rst || !enable) begin
      out_valid <= 2'b00;
    end
  end

  // node updates
  logic [7:0][ENTRIES-1:0] tenant_hit;
  logic [GROUPS-1:0] group_hit;
  logic [GROUPS-1:0] wake_hit;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        tenant_hit[b][e] = source_valid[TENANT_BASE+b] && (ten_chg_entry[b] == 7'(e));
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_hit[g] = source_valid[0] && (grp_chg_entry == 7'(g));
      wake_hit[g] = source_valid[WAKE_BASE+g%8] && (wake_class == 4'(g/8));
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < NODES; n++) begin
      logic hit;
      logic skipped;
      logic [1:0] state;
      logic [1:0] reason;
      if (n < TENANTS) begin
        hit = tenant_hit[n%8][n/8];
        skipped = bypass[TENANT_BASE+n%8];
        state = ten_chg_state[n%8];
        reason = ten_chg_cause[n%8];
      end else if (n < TENANTS + GROUPS) begin
        hit = group_hit[n-TENANTS] || wake_hit[n-TENANTS];
        skipped = group_hit[n-TENANTS] ? bypass[0] : bypass[WAKE_BASE+(n-TENANTS)%8];
        state = group_hit[n-TENANTS] ? grp_chg_state : wake_state[(n-TENANTS)%8];
        reason = group_hit[n-TENANTS] ? grp_chg_cause : CAUSE_REFILL;
      end else begin
        hit = source_valid[CLASS_BASE+n-TENANTS-GROUPS];
        skipped = bypass[CLASS_BASE+n-TENANTS-GROUPS];
        state = cls_chg_state[n-TENANTS-GROUPS];
        reason = cls_chg_cause[n-TENANTS-GROUPS];
      end
      if (hit) begin
        current[n] <= state;
        cause[n] <= reason;
      end
      if (hit && skipped) begin
        sent[n] <= state;
      end else if (send && selected[n/16] && pick[n%16]) begin
        sent[n] <= current[n];
      end
      if (clear) begin
        sent[n] <= 2'b00;
        current[n] <= 2'b11;
        cause[n] <= CAUSE_CONFIG;
      end
    end
  end

endmodule
