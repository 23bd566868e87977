module lane
  import rrb_pkg::*;
#(
  parameter int LANES = 8,
  parameter int LANE = 0,
  localparam int SIB = 8 / LANES
) (
  input  logic clk,
  input  logic rst,

  // configuration
  input  logic [2:0] ewma_shift,
  input  logic sweep_enable,

  // initialization
  input  logic init_start,
  output logic init_done,

  // window sequence
  input  logic rebalance_active,
  input  logic seq_valid,
  input  logic [7:0] seq_window,
  input  logic [4:0] seq_offset,
  input  logic [15:0] bklg_group_state,

  // lane_sum
  output logic pool_valid,
  output logic pool_first,
  output logic pool_last,
  output logic [2:0] pool_tag,
  output logic [15:0] pool_contrib,
  output logic pool_open,
  output logic meas_valid,
  output logic meas_first,
  output logic meas_last,
  output logic [6:0] meas_group,
  output logic [15:0] meas_value,
  output logic [1:0] pool_round,
  output logic [2:0] share_slot,
  input  logic [EST_RATE_W-1:0] slot_share,

  // water-filling result of a group
  output logic result_valid,
  output logic [6:0] result_group,
  output logic [EST_RATE_W-1:0] result_share,
  output logic [SIB-1:0] result_backlog,

  // scratch reads through the group engine
  output logic scr_req_valid,
  output logic [6:0] scr_req_group,
  input  logic scr_grant,
  input  logic scr_rsp_valid,
  input  logic scr_merge_valid,
  input  logic [6:0] scr_merge_group,
  input  logic [63:0] scr_rdata,

  // limit access from cfg
  input  logic lim_valid,
  input  logic lim_write,
  input  logic [1:0] lim_sibling,
  input  logic [6:0] lim_entry,
  input  logic [1:0] lim_field,
  input  logic [EST_RATE_W-1:0] lim_wdata,
  output logic lim_busy,
  output logic lim_rsp_valid,
  output logic [31:0] lim_rsp_data,

  // tenant banks owned by this lane
  output logic [SIB-1:0] mnt_valid,
  output maint_op_t [SIB-1:0] mnt_op,
  input  logic [SIB-1:0] mnt_ready,
  input  logic [SIB-1:0] rpt_valid,
  input  logic [SIB-1:0] rpt_debit,
  input  logic [SIB-1:0][6:0] rpt_entry,
  input  logic [SIB-1:0][1:0] rpt_owner,
  input  bucket_t [SIB-1:0] rpt_word,
  input  logic [SIB-1:0] dq_issue_valid,
  input  logic [SIB-1:0][6:0] dq_issue_entry,
  output logic [SIB-1:0] merge_valid,
  output logic [SIB-1:0][RATE_W-1:0] merge_min_rate,
  output logic [SIB-1:0][RATE_W-1:0] merge_max_rate,

  // estimator macros owned by this lane
  output logic [SIB-1:0] est_ce,
  output logic [SIB-1:0] est_we,
  output logic [SIB-1:0][6:0] est_addr,
  output estimator_t [SIB-1:0] est_wdata,
  input  estimator_t [SIB-1:0] est_rdata
);

  localparam int SIB_LOG = $clog2(SIB);
  localparam int SIB_W = (SIB > 1) ? SIB_LOG : 1;
  localparam logic [14:0] RATE_MAX = 15'h7fff;

  // scratch word fields written by the group engine
  localparam int SCRATCH_SHARE = 0;
  localparam int SCRATCH_BACKLOG = 15;

  localparam logic [2:0] DERIVE_NONE = 3'd0;
  localparam logic [2:0] DERIVE_FINAL = 3'd1;
  localparam logic [2:0] DERIVE_MERGE = 3'd2;
  localparam logic [2:0] DERIVE_REDO = 3'd3;
  localparam logic [2:0] DERIVE_ROUND = 3'd4;

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_MEASURE = 2'd1;
  localparam logic [1:0] MODE_MISSED = 2'd2;

  function automatic logic [6:0] tenant_index(input int sibling);
    return 7'(LANE + LANES * sibling);
  endfunction

  // a single-bank lane always works on bank 0
  function automatic logic [SIB_W-1:0] bank_of(input logic [SIB_W-1:0] bank);
    return (SIB == 1) ? '0 : bank;
  endfunction

  function automatic logic [14:0] min_rate15(input logic [14:0] a, input logic [14:0] b);
    return (a < b) ? a : b;
  endfunction

  // initialization
  logic init_active;
  logic [6:0] init_address;
  logic running;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b0;
      init_done <= 1'b0;
      init_address <= '0;
    end else if (init_start) begin
      init_active <= 1'b1;
      init_done <= 1'b0;
      init_address <= '0;
    end else if (init_active) begin
      init_address <= init_address + 7'd1;
      if (init_address == 7'd127) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // init_start clears every state register at the next edge, so nothing that
  // starts in its cycle survives, and it is kept off the macro port paths
  assign running = init_done;

  // The window sequence is registered here, so all lanes run one cycle behind
  // the sequencer and the schedule decode starts from a local flop.
  logic sequence_valid;
  logic [7:0] sequence_window;
  logic [4:0] sequence_offset;

  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      sequence_valid <= 1'b0;
    end else begin
      sequence_valid <= seq_valid;
    end
    sequence_window <= seq_window;
    sequence_offset <= seq_offset;
  end

  logic [8:0] window_wide;
  logic [8:0] step_group_wide;
  logic [8:0] final_group_wide;
  logic [8:0] round_group_wide;
  logic step_hit;
  logic [SIB_W-1:0] step_sibling;
  logic final_hit;
  logic [SIB_W-1:0] final_sibling;
  logic round_hit;
  logic [1:0] round_index;
  logic [SIB_W-1:0] round_sibling;
  logic window_begin;

  assign window_wide = {1'b0, sequence_window};
  assign step_group_wide = window_wide - 9'd3;
  assign final_group_wide = window_wide - 9'd9;
  assign round_group_wide = window_wide - 9'd5 - 9'(round_index);
  assign window_begin = running && sequence_valid && sequence_offset == 5'd0 && window_wide < 9'd128;

  // Each bank has seven offsets of the window: the estimator step reads at 0
  // and writes back at 6, rounds 0 to 3 of the water-filling read the word
  // again at 1 to 4, and the final derivation reads it at 5. The single-port
  // estimator macro is therefore busy in every cycle of the window.
  always_comb begin
    step_hit = 1'b0;
    step_sibling = '0;
    round_hit = 1'b0;
    round_index = '0;
    round_sibling = '0;
    final_hit = 1'b0;
    final_sibling = '0;
    for (int j = 0; j < SIB; j++) begin
      if (sequence_offset == 5'(7 * j)) begin
        step_hit = running && sequence_valid && step_group_wide < 9'd128;
        step_sibling = SIB_W'(j);
      end
      for (int r = 0; r < 4; r++) begin
        if (sequence_offset == 5'(7 * j + 1 + r)) begin
          round_hit = running && sequence_valid && window_wide - 9'd5 - 9'(r) < 9'd128;
          round_index = 2'(r);
          round_sibling = SIB_W'(j);
        end
      end
      if (sequence_offset == 5'(7 * j + 5)) begin
        final_hit = running && sequence_valid && final_group_wide < 9'd128;
        final_sibling = SIB_W'(j);
      end
    end
  end

  // tenant flags of the owned banks
  logic [127:0] dirty [SIB];
  logic [127:0] pending [SIB];
  logic [127:0] ineligible [SIB];

  // capture window, entry g mod 4 holds group g
  logic cap_got [4][SIB];
  logic cap_issued [4][SIB];
  logic cap_exact [4][SIB];
  logic [COUNT_W-1:0] cap_count [4][SIB];
  logic [14:0] cap_min [4][SIB];

  logic [SIB-1:0] report_seen;
  logic [SIB-1:0] report_capture;
  logic [SIB-1:0][1:0] report_slot;

  // a report counts as a capture until the step of its tenant reads the entry
  always_comb begin
    for (int j = 0; j < SIB; j++) begin
      logic [8:0] age;
      age = window_wide - {2'b0, rpt_entry[j]};
      report_seen[j] = running && rpt_valid[j] && (rpt_debit[j] || rpt_owner[j] != OWNER_INIT);
      report_capture[j] = report_seen[j] && sequence_valid && (age < 9'd3 || (age == 9'd3 && sequence_offset < 5'(7 * j)));
      report_slot[j] = rpt_entry[j][1:0];
    end
  end

  // oldest open capture of each bank whose report can still arrive before
  // the step, which is seven cycles after the operation is taken at best
  logic [SIB-1:0] cap_candidate;
  logic [SIB-1:0][6:0] cap_candidate_group;

  always_comb begin
    for (int j = 0; j < SIB; j++) begin
      cap_candidate[j] = 1'b0;
      cap_candidate_group[j] = '0;
      for (int age = 0; age < 3; age++) begin
        logic [8:0] group;
        logic [6:0] remaining;
        group = window_wide - 9'(age);
        remaining = 7'((3 - age) * 7 * SIB + 7 * j) - 7'(sequence_offset);
        if (running && sequence_valid && group < 9'd128 && remaining > 7'd7 && !cap_got[group[1:0]][j] && !cap_issued[group[1:0]][j]) begin
          cap_candidate[j] = 1'b1;
          cap_candidate_group[j] = group[6:0];
        end
      end
    end
  end

  // estimator step, one tenant every seven cycles
  logic [2:0] step_phase;
  logic [SIB_W-1:0] step_bank;
  logic [6:0] step_group;
  logic step_dirty;
  logic step_backlog;
  logic [1:0] step_mode;
  logic [1:0] step_missed;
  logic [1:0] step_missed_next;
  logic [COUNT_W-1:0] step_last_count;
  logic [14:0] step_cfg_min;
  logic [14:0] step_cfg_max;
  logic [14:0] step_ewma;
  logic [COUNT_W-1:0] step_value;
  logic [23:0] step_times85;
  logic state_write;

  estimator_t step_word;
  logic [1:0] step_slot;
  logic step_got;
  logic [COUNT_W-1:0] step_third;
  logic [14:0] step_measured;
  logic signed [16:0] step_difference;

  assign step_word = est_rdata[bank_of(step_bank)];
  assign step_slot = step_group[1:0];
  assign step_got = cap_got[step_slot][bank_of(step_bank)];
  assign step_third = COUNT_W'(((34'(step_times85) << 9) + (34'(step_times85) << 1) + 34'(step_value)) >> 17);
  assign step_difference = 17'(step_value) - 17'(step_ewma);

  always_comb begin
    logic [COUNT_W-1:0] quotient;
    case (step_missed)
      2'd0: quotient = step_value;
      2'd1: quotient = step_value >> 1;
      2'd2: quotient = step_third;
      default: quotient = step_value >> 2;
    endcase
    step_measured = (quotient > COUNT_W'(RATE_MAX)) ? RATE_MAX : quotient[14:0];
    if (step_mode != MODE_MEASURE) begin
      step_measured = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      step_phase <= '0;
      state_write <= 1'b0;
      meas_valid <= 1'b0;
    end else begin
      state_write <= step_phase == 3'd6;
      meas_valid <= step_phase == 3'd3;
      case (step_phase)
        3'd0: begin
          if (step_hit) begin
            step_phase <= 3'd1;
          end
        end
        3'd6: begin
          step_phase <= 3'd0;
        end
        default: begin
          step_phase <= step_phase + 3'd1;
        end
      endcase
    end

    if (step_phase == 3'd0 && step_hit) begin
      step_bank <= step_sibling;
      step_group <= step_group_wide[6:0];
      step_dirty <= dirty[bank_of(step_sibling)][step_group_wide[6:0]];
    end

    // word in, count difference
    if (step_phase == 3'd1) begin
      step_cfg_min <= step_word.cfg_min;
      step_cfg_max <= step_word.cfg_max;
      step_ewma <= step_word.ewma;
      step_missed <= step_word.missed;
      step_value <= cap_count[step_slot][bank_of(step_bank)] - step_word.last_count;
      step_backlog <= bklg_group_state[2 * tenant_index(int'(bank_of(step_bank))) +: 2] == 2'b01;
      if (step_got) begin
        step_mode <= MODE_MEASURE;
        step_last_count <= cap_count[step_slot][bank_of(step_bank)];
        step_missed_next <= 2'd0;
      end else if (step_dirty) begin
        step_mode <= MODE_MISSED;
        step_last_count <= step_word.last_count;
        step_missed_next <= (step_word.missed == 2'd3) ? 2'd3 : step_word.missed + 2'd1;
      end else begin
        step_mode <= MODE_IDLE;
        step_last_count <= step_word.last_count;
        step_missed_next <= step_word.missed;
      end
    end

    // division by the periods covered, first half of the third
    if (step_phase == 3'd2) begin
      step_times85 <= 24'(step_value) * 24'd85;
    end

    // measured rate and the group's measured sum
    if (step_phase == 3'd3) begin
      step_value <= COUNT_W'(step_measured);
      meas_first <= step_bank == '0;
      meas_last <= step_bank == SIB_W'(SIB - 1);
      meas_group <= step_group;
      case (step_mode)
        MODE_MEASURE: meas_value <= 16'(step_measured);
        MODE_MISSED: meas_value <= 16'(step_ewma);
        default: meas_value <= '0;
      endcase
    end

    // ewma difference
    if (step_phase == 3'd4) begin
      step_value <= COUNT_W'(step_difference >>> ewma_shift);
    end

    // new ewma
    if (step_phase == 3'd5 && step_mode != MODE_MISSED) begin
      step_ewma <= 15'(step_ewma + step_value[14:0]);
    end

  end

  // group state per tenant, slot g mod 8, held from the step to the final derivation
  logic slot_backlog [8][SIB];
  logic slot_min_known [8][SIB];
  logic [14:0] slot_min_seen [8][SIB];

  always_ff @(posedge clk) begin
    if (state_write) begin
      slot_backlog[step_group[2:0]][bank_of(step_bank)] <= step_backlog;
      slot_min_known[step_group[2:0]][bank_of(step_bank)] <= step_got && cap_exact[step_slot][bank_of(step_bank)];
      slot_min_seen[step_group[2:0]][bank_of(step_bank)] <= cap_min[step_slot][bank_of(step_bank)];
    end
  end

  // limit access, written back in the cycle after the read from the macro output
  logic config_read_valid;
  logic config_write;
  logic [1:0] config_field;
  logic [14:0] config_data;
  logic [SIB_W-1:0] config_bank;
  logic [6:0] config_index;
  logic config_write_now;
  estimator_t config_read_word;
  estimator_t config_new_word;
  logic [SIB-1:0] config_uses;
  logic [COUNT_W-1:0] response;

  assign lim_rsp_data = 32'(response);
  assign config_read_word = est_rdata[bank_of(config_bank)];
  assign config_write_now = config_read_valid && config_write;

  always_comb begin
    config_new_word = config_read_word;
    if (config_field == 2'd0) begin
      config_new_word.cfg_min = config_data;
    end
    if (config_field == 2'd1) begin
      config_new_word.cfg_max = config_data;
    end
  end

  always_comb begin
    for (int j = 0; j < SIB; j++) begin
      config_uses[j] = (lim_valid && lim_sibling == 2'(j)) || (config_read_valid && config_bank == SIB_W'(j));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      config_read_valid <= 1'b0;
      lim_rsp_valid <= 1'b0;
    end else begin
      config_read_valid <= lim_valid;
      lim_rsp_valid <= config_read_valid && !config_write;
    end
    if (lim_valid) begin
      config_write <= lim_write;
      config_field <= lim_field;
      config_data <= lim_wdata;
      config_bank <= SIB_W'(lim_sibling);
      config_index <= lim_entry;
    end
    if (config_read_valid) begin
      case (config_field)
        2'd0: response <= COUNT_W'(config_read_word.cfg_min);
        2'd1: response <= COUNT_W'(config_read_word.cfg_max);
        2'd2: response <= COUNT_W'(config_read_word.ewma);
        default: response <= config_read_word.last_count;
      endcase
    end
  end

  // merge of a pending rewrite into a dequeue. The estimator word of every
  // dequeued tenant is read, and the pending bit selects the merge a stage
  // later, which keeps the bit lookup off the path to the macro address.
  logic merge_read;
  logic merge_go;
  logic [SIB_W-1:0] merge_bank;
  logic [6:0] merge_entry;

  always_comb begin
    merge_read = 1'b0;
    merge_bank = '0;
    merge_entry = '0;
    for (int j = SIB - 1; j >= 0; j--) begin
      if (running && !rebalance_active && dq_issue_valid[j] && !config_uses[j]) begin
        merge_read = 1'b1;
        merge_bank = SIB_W'(j);
        merge_entry = dq_issue_entry[j];
      end
    end
  end

  assign merge_go = merge_read && pending[bank_of(merge_bank)][merge_entry];

  // pending rewrites derived again from the estimator word and the scratch
  localparam logic [1:0] REDO_IDLE = 2'd0;
  localparam logic [1:0] REDO_REQUEST = 2'd1;
  localparam logic [1:0] REDO_RESPONSE = 2'd2;

  logic [1:0] redo_state;
  logic [SIB_W-1:0] redo_turn;
  logic [SIB_W-1:0] redo_bank;
  logic [6:0] redo_tenant;
  logic [14:0] redo_share;
  logic redo_backlog;
  logic [6:0] pending_entry [SIB];
  logic redo_read;
  logic redo_allowed;
  logic [SIB-1:0] staged_valid;

  assign redo_allowed = running && !rebalance_active;
  assign redo_read = redo_state == REDO_RESPONSE && scr_rsp_valid && !merge_read && !config_uses[bank_of(redo_bank)];

  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      redo_state <= REDO_IDLE;
      redo_turn <= '0;
      scr_req_valid <= 1'b0;
      for (int j = 0; j < SIB; j++) begin
        pending_entry[j] <= '0;
      end
    end else begin
      for (int j = 0; j < SIB; j++) begin
        if (!pending[j][pending_entry[j]]) begin
          pending_entry[j] <= pending_entry[j] + 7'd1;
        end
      end
      case (redo_state)
        REDO_IDLE: begin
          redo_turn <= (redo_turn == SIB_W'(SIB - 1)) ? '0 : redo_turn + SIB_W'(1);
          if (redo_allowed && pending[bank_of(redo_turn)][pending_entry[bank_of(redo_turn)]] && !staged_valid[bank_of(redo_turn)]) begin
            redo_state <= REDO_REQUEST;
            redo_bank <= redo_turn;
            redo_tenant <= pending_entry[bank_of(redo_turn)];
            scr_req_valid <= 1'b1;
            scr_req_group <= pending_entry[bank_of(redo_turn)];
            pending_entry[bank_of(redo_turn)] <= pending_entry[bank_of(redo_turn)] + 7'd1;
          end
        end
        REDO_REQUEST: begin
          if (!redo_allowed) begin
            redo_state <= REDO_IDLE;
            scr_req_valid <= 1'b0;
          end else if (scr_grant) begin
            redo_state <= REDO_RESPONSE;
            scr_req_valid <= 1'b0;
          end
        end
        default: begin
          redo_state <= REDO_IDLE;
        end
      endcase
    end
    if (redo_state == REDO_RESPONSE) begin
      redo_share <= scr_rdata[SCRATCH_SHARE +: 15];
      redo_backlog <= scr_rdata[SCRATCH_BACKLOG + int'(tenant_index(int'(bank_of(redo_bank))))];
    end
  end

  // estimator reads that feed the water-filling rounds and the derivation
  logic [2:0] derive_kind;
  logic [SIB_W-1:0] derive_bank;
  logic [6:0] derive_entry;
  logic [1:0] derive_round;

  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      derive_kind <= DERIVE_NONE;
    end else if (final_hit) begin
      derive_kind <= DERIVE_FINAL;
    end else if (round_hit) begin
      derive_kind <= DERIVE_ROUND;
    end else if (merge_go) begin
      derive_kind <= DERIVE_MERGE;
    end else if (redo_read) begin
      derive_kind <= DERIVE_REDO;
    end else begin
      derive_kind <= DERIVE_NONE;
    end
    if (final_hit) begin
      derive_bank <= final_sibling;
      derive_entry <= final_group_wide[6:0];
    end else if (round_hit) begin
      derive_bank <= round_sibling;
      derive_entry <= round_group_wide[6:0];
    end else if (merge_read) begin
      derive_bank <= merge_bank;
      derive_entry <= merge_entry;
    end else begin
      derive_bank <= redo_bank;
      derive_entry <= redo_tenant;
    end
    derive_round <= round_index;
  end

  // the group's accumulated share is read from lane_sum in the cycle after the
  // hit and held here for the round or the derivation
  logic [14:0] share_held;

  assign share_slot = final_hit ? final_group_wide[2:0] : round_group_wide[2:0];

  always_ff @(posedge clk) begin
    share_held <= slot_share;
  end

  // limits of the word, from differences formed side by side
  estimator_t derive_word;
  logic [15:0] word_span;
  logic [15:0] word_min_slack;
  logic [15:0] word_max_slack;
  logic [2:0] limit_kind;
  logic [SIB_W-1:0] limit_bank;
  logic [6:0] limit_entry;
  logic [1:0] limit_round;
  logic [14:0] limit_guarantee;
  logic [14:0] limit_headroom;
  logic [14:0] limit_ewma_capped;
  logic [14:0] limit_max;
  logic [14:0] limit_share;
  logic limit_backlog;

  assign derive_word = est_rdata[bank_of(derive_bank)];
  assign word_span = 16'(derive_word.cfg_max) - 16'(derive_word.cfg_min);
  assign word_min_slack = 16'(derive_word.cfg_min) - 16'(derive_word.ewma);
  assign word_max_slack = 16'(derive_word.cfg_max) - 16'(derive_word.ewma);

  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      limit_kind <= DERIVE_NONE;
    end else if (derive_kind == DERIVE_MERGE && !(scr_merge_valid && scr_merge_group == derive_entry)) begin
      limit_kind <= DERIVE_NONE;
    end else begin
      limit_kind <= derive_kind;
    end
    limit_bank <= derive_bank;
    limit_entry <= derive_entry;
    limit_round <= derive_round;
    limit_max <= derive_word.cfg_max;
    if (word_span[15]) begin
      limit_guarantee <= derive_word.cfg_max;
      limit_headroom <= '0;
      limit_ewma_capped <= word_max_slack[15] ? derive_word.cfg_max : derive_word.ewma;
    end else begin
      limit_guarantee <= derive_word.cfg_min;
      limit_headroom <= word_span[14:0];
      limit_ewma_capped <= word_min_slack[15] ? derive_word.cfg_min : derive_word.ewma;
    end
    if (derive_kind == DERIVE_MERGE) begin
      limit_share <= scr_rdata[SCRATCH_SHARE +: 15];
      limit_backlog <= scr_rdata[SCRATCH_BACKLOG + int'(tenant_index(int'(bank_of(derive_bank))))];
    end else begin
      limit_share <= redo_share;
      limit_backlog <= redo_backlog;
    end
  end

  // water-filling round: the share accumulated by the earlier rounds against the limits
  logic round_backlog;
  logic [14:0] round_share;
  logic [14:0] round_headroom;
  logic [14:0] round_unused;
  logic round_open;

  assign round_backlog = slot_backlog[limit_entry[2:0]][bank_of(limit_bank)];
  assign round_share = (limit_round == 2'd0) ? 15'd0 : share_held;
  assign round_headroom = round_backlog ? limit_headroom : 15'd0;
  assign round_unused = round_backlog ? 15'd0 : limit_guarantee - limit_ewma_capped;
  assign round_open = round_share < round_headroom;

  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      pool_valid <= 1'b0;
    end else begin
      pool_valid <= limit_kind == DERIVE_ROUND;
    end
    pool_first <= limit_bank == '0;
    pool_last <= limit_bank == SIB_W'(SIB - 1);
    pool_round <= limit_round;
    pool_tag <= limit_entry[2:0];
    pool_open <= round_open;
    pool_contrib <= 16'(round_unused) - 16'(round_open ? round_share : round_headroom);
  end

  // derivation, new minimum rate
  logic [14:0] alloc_share;
  logic alloc_backlog;
  logic [14:0] alloc_next;
  logic alloc_seen;
  logic [SIB-1:0] alloc_group_backlog;

  always_comb begin
    if (limit_kind == DERIVE_FINAL) begin
      alloc_share = share_held;
      alloc_backlog = slot_backlog[limit_entry[2:0]][bank_of(limit_bank)];
    end else begin
      alloc_share = limit_share;
      alloc_backlog = limit_backlog;
    end
    if (!alloc_backlog) begin
      alloc_next = limit_ewma_capped;
    end else if (alloc_share >= limit_headroom) begin
      alloc_next = limit_max;
    end else begin
      alloc_next = limit_guarantee + alloc_share;
    end
    alloc_seen = slot_min_known[limit_entry[2:0]][bank_of(limit_bank)] && slot_min_seen[limit_entry[2:0]][bank_of(limit_bank)] == alloc_next;
    for (int j = 0; j < SIB; j++) begin
      alloc_group_backlog[j] = slot_backlog[limit_entry[2:0]][j];
    end
  end

  logic [2:0] rates_kind;
  logic [SIB_W-1:0] rates_bank;
  logic [6:0] rates_entry;
  logic [14:0] rates_min;
  logic [14:0] rates_max;
  logic rates_seen;

  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      rates_kind <= DERIVE_NONE;
    end else begin
      rates_kind <= (limit_kind == DERIVE_ROUND) ? DERIVE_NONE : limit_kind;
    end
    rates_bank <= limit_bank;
    rates_entry <= limit_entry;
    rates_min <= alloc_next;
    rates_max <= limit_max;
    rates_seen <= alloc_seen;
    if (limit_kind == DERIVE_FINAL && limit_bank == SIB_W'(SIB - 1)) begin
      result_share <= alloc_share;
      result_backlog <= alloc_group_backlog;
    end
  end

  assign result_valid = rates_kind == DERIVE_FINAL && rates_bank == SIB_W'(SIB - 1);
  assign result_group = rates_entry;

  always_comb begin
    for (int j = 0; j < SIB; j++) begin
      merge_valid[j] = rates_kind == DERIVE_MERGE && rates_bank == SIB_W'(j);
      merge_min_rate[j] = {rates_min, 5'd0};
      merge_max_rate[j] = {rates_max, 5'd0};
    end
  end

  // maintenance operations of each bank
  localparam logic [2:0] SOURCE_NONE = 3'd0;
  localparam logic [2:0] SOURCE_REFRESH = 3'd1;
  localparam logic [2:0] SOURCE_FINAL = 3'd2;
  localparam logic [2:0] SOURCE_STAGED = 3'd3;
  localparam logic [2:0] SOURCE_CAPTURE = 3'd4;
  localparam logic [2:0] SOURCE_SWEEP = 3'd5;

  logic [SIB-1:0] op_valid;
  logic [SIB-1:0] op_rewrite;
  logic [SIB-1:0] op_stale;
  maint_op_t op_reg [SIB];

  logic [SIB-1:0] refresh_due;
  logic [5:0] refresh_timer [SIB];
  logic [6:0] refresh_entry [SIB];
  logic [6:0] sweep_entry [SIB];

  logic [SIB-1:0] staged_config;
  logic [SIB-1:0] staged_stale;
  logic [6:0] staged_entry [SIB];
  logic [14:0] staged_min [SIB];
  logic [14:0] staged_max [SIB];

  logic [SIB-1:0] final_here;
  logic [SIB-1:0] config_pending;
  logic [SIB-1:0] final_doubt;
  logic [SIB-1:0] final_skip;
  logic [SIB-1:0] op_final;

  // A rewrite taken before the window can change the rates in force after
  // the capture that the skip compares with, so its entry is remembered and
  // that tenant's final rewrite is never skipped.
  logic [SIB-1:0] doubt_valid;
  logic [SIB-1:0] doubt_all;
  logic [6:0] doubt_entry [SIB];
  logic [SIB-1:0] op_load;
  logic [2:0] op_source [SIB];
  maint_op_t op_next [SIB];

  always_comb begin
    for (int j = 0; j < SIB; j++) begin
      final_here[j] = rates_kind == DERIVE_FINAL && rates_bank == SIB_W'(j);
      config_pending[j] = (staged_valid[j] && staged_config[j]) || (op_valid[j] && op_reg[j].cause == CAUSE_CONFIG && op_reg[j].set_rates);
      final_doubt[j] = doubt_all[j] || (doubt_valid[j] && doubt_entry[j] == rates_entry) || (op_valid[j] && op_rewrite[j] && !op_final[j] && op_reg[j].entry == rates_entry);
      final_skip[j] = rates_seen && !config_pending[j] && !final_doubt[j];
    end
  end

  always_comb begin
    for (int j = 0; j < SIB; j++) begin
      op_load[j] = running && (!op_valid[j] || mnt_ready[j]);
      op_source[j] = SOURCE_NONE;
      op_next[j] = '0;
      op_next[j].owner = OWNER_LANE;
      op_next[j].cause = CAUSE_REFILL;
      if (refresh_due[j]) begin
        op_source[j] = SOURCE_REFRESH;
        op_next[j].entry = refresh_entry[j];
      end else if (final_here[j] && !final_skip[j]) begin
        op_source[j] = SOURCE_FINAL;
        op_next[j].entry = rates_entry;
        op_next[j].set_rates = 1'b1;
        op_next[j].min_rate = {rates_min, 5'd0};
        op_next[j].max_rate = {rates_max, 5'd0};
        op_next[j].cause = CAUSE_RATE;
      end else if (staged_valid[j]) begin
        op_source[j] = SOURCE_STAGED;
        op_next[j].entry = staged_entry[j];
        op_next[j].set_rates = 1'b1;
        op_next[j].min_rate = {staged_min[j], 5'd0};
        op_next[j].max_rate = {staged_max[j], 5'd0};
        op_next[j].cause = staged_config[j] ? CAUSE_CONFIG : CAUSE_RATE;
      end else if (cap_candidate[j]) begin
        op_source[j] = SOURCE_CAPTURE;
        op_next[j].entry = cap_candidate_group[j];
        op_next[j].read_only = 1'b1;
      end else if (sweep_enable && ineligible[j][sweep_entry[j]] && !dq_issue_valid[j]) begin
        op_source[j] = SOURCE_SWEEP;
        op_next[j].entry = sweep_entry[j];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < SIB; j++) begin
      mnt_valid[j] = op_valid[j];
      mnt_op[j] = op_reg[j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      for (int j = 0; j < SIB; j++) begin
        op_valid[j] <= 1'b0;
        op_rewrite[j] <= 1'b0;
        op_stale[j] <= 1'b0;
        doubt_valid[j] <= 1'b0;
        doubt_all[j] <= 1'b0;
        refresh_due[j] <= 1'b0;
        refresh_timer[j] <= '0;
        refresh_entry[j] <= '0;
        sweep_entry[j] <= '0;
        staged_valid[j] <= 1'b0;
        staged_config[j] <= 1'b0;
        staged_stale[j] <= 1'b0;
        for (int s = 0; s < 4; s++) begin
          cap_got[s][j] <= 1'b0;
          cap_issued[s][j] <= 1'b0;
        end
      end
    end else begin
      for (int j = 0; j < SIB; j++) begin
        // background refresh and sweep
        if (running) begin
          refresh_timer[j] <= refresh_timer[j] + 6'd1;
          sweep_entry[j] <= sweep_entry[j] + 7'd1;
        end
        if (running && refresh_timer[j] == 6'd63) begin
          refresh_due[j] <= 1'b1;
        end

        // capture window entries
        if (window_begin) begin
          cap_got[sequence_window[1:0]][j] <= 1'b0;
          cap_issued[sequence_window[1:0]][j] <= 1'b0;
        end

        // captures
        if (report_capture[j]) begin
          cap_got[report_slot[j]][j] <= 1'b1;
          cap_count[report_slot[j]][j] <= rpt_word[j].byte_count;
          cap_min[report_slot[j]][j] <= rpt_word[j].min_rate[RATE_W-1:5];
          cap_exact[report_slot[j]][j] <= rpt_word[j].min_rate[4:0] == 5'd0;
        end

        // accepted operation
        if (op_valid[j] && mnt_ready[j]) begin
          op_valid[j] <= 1'b0;
        end

        // rewrites posted before the window that complete inside it
        if (!rebalance_active) begin
          doubt_valid[j] <= 1'b0;
          doubt_all[j] <= 1'b0;
        end else if (op_valid[j] && mnt_ready[j] && op_rewrite[j] && !op_final[j]) begin
          doubt_valid[j] <= 1'b1;
          doubt_entry[j] <= op_reg[j].entry;
          if (doubt_valid[j] && doubt_entry[j] != op_reg[j].entry) begin
            doubt_all[j] <= 1'b1;
          end
        end

        // next operation
        if (op_load[j] && op_source[j] != SOURCE_NONE) begin
          op_valid[j] <= 1'b1;
          op_reg[j] <= op_next[j];
          op_rewrite[j] <= op_source[j] == SOURCE_FINAL || op_source[j] == SOURCE_STAGED;
          op_final[j] <= op_source[j] == SOURCE_FINAL;
          op_stale[j] <= op_source[j] == SOURCE_STAGED && staged_stale[j];
          case (op_source[j])
            SOURCE_REFRESH: begin
              refresh_due[j] <= 1'b0;
              refresh_entry[j] <= refresh_entry[j] + 7'd1;
            end
            SOURCE_STAGED: staged_valid[j] <= 1'b0;
            SOURCE_CAPTURE: cap_issued[cap_candidate_group[j][1:0]][j] <= 1'b1;
            default: begin
            end
          endcase
        end

        // rewrites derived again wait only outside the rebalance window
        if (rebalance_active && !staged_config[j]) begin
          staged_valid[j] <= 1'b0;
        end
        if (rates_kind == DERIVE_REDO && rates_bank == SIB_W'(j) && !staged_valid[j]) begin
          staged_valid[j] <= 1'b1;
          staged_config[j] <= 1'b0;
          staged_stale[j] <= 1'b0;
          staged_entry[j] <= rates_entry;
          staged_min[j] <= rates_min;
          staged_max[j] <= rates_max;
        end

        // a limit write posts its rewrite in place of a derived one
        if (config_write_now && config_bank == SIB_W'(j)) begin
          staged_valid[j] <= 1'b1;
          staged_config[j] <= 1'b1;
          staged_stale[j] <= 1'b0;
          staged_entry[j] <= config_index;
          staged_min[j] <= config_new_word.cfg_min;
          staged_max[j] <= config_new_word.cfg_max;
        end

        // new rates of the rebalance that are not skipped
        if (final_here[j]) begin
          if (!final_skip[j]) begin
            if (op_valid[j] && !mnt_ready[j] && op_rewrite[j] && op_reg[j].entry == rates_entry) begin
              op_stale[j] <= 1'b1;
            end
            if (staged_valid[j] && staged_entry[j] == rates_entry) begin
              staged_stale[j] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // tenant flags, written through one decoded mask a source
  always_ff @(posedge clk) begin
    for (int j = 0; j < SIB; j++) begin
      logic [127:0] report_mask;
      logic [127:0] set_mask;
      logic [127:0] clear_mask;
      report_mask = report_seen[j] ? 128'(1) << rpt_entry[j] : '0;
      set_mask = (final_here[j] && !final_skip[j]) ? 128'(1) << rates_entry : '0;
      clear_mask = '0;
      if (op_valid[j] && mnt_ready[j] && op_rewrite[j] && !op_stale[j]) begin
        clear_mask = clear_mask | 128'(1) << op_reg[j].entry;
      end
      if (config_write_now && config_bank == SIB_W'(j)) begin
        clear_mask = clear_mask | 128'(1) << config_index;
      end
      if ((rates_kind == DERIVE_MERGE && rates_bank == SIB_W'(j)) || (final_here[j] && final_skip[j])) begin
        clear_mask = clear_mask | 128'(1) << rates_entry;
      end
      if (rst || init_start) begin
        dirty[j] <= '0;
        pending[j] <= '0;
        ineligible[j] <= '0;
      end else begin
        if (!rpt_word[j].min_ok || !rpt_word[j].max_ok) begin
          ineligible[j] <= ineligible[j] | report_mask;
        end else begin
          ineligible[j] <= ineligible[j] & ~report_mask;
        end
        if (report_capture[j]) begin
          dirty[j] <= dirty[j] & ~report_mask;
        end else if (rpt_debit[j]) begin
          dirty[j] <= dirty[j] | report_mask;
        end
        pending[j] <= (pending[j] & ~clear_mask) | set_mask;
      end
    end
  end

  // estimator ports
  always_comb begin
    for (int j = 0; j < SIB; j++) begin
      est_ce[j] = 1'b0;
      est_we[j] = 1'b0;
      est_addr[j] = '0;
      est_wdata[j] = '0;
      if (init_active) begin
        est_ce[j] = 1'b1;
        est_we[j] = 1'b1;
        est_addr[j] = init_address;
      end else if (step_hit && step_sibling == SIB_W'(j)) begin
        est_ce[j] = 1'b1;
        est_addr[j] = step_group_wide[6:0];
      end else if (step_phase == 3'd6 && step_bank == SIB_W'(j)) begin
        est_ce[j] = 1'b1;
        est_we[j] = 1'b1;
        est_addr[j] = step_group;
        est_wdata[j].missed = step_missed_next;
        est_wdata[j].ewma = step_ewma;
        est_wdata[j].cfg_max = step_cfg_max;
        est_wdata[j].cfg_min = step_cfg_min;
        est_wdata[j].last_count = step_last_count;
      end else if (final_hit && final_sibling == SIB_W'(j)) begin
        est_ce[j] = 1'b1;
        est_addr[j] = final_group_wide[6:0];
      end else if (round_hit && round_sibling == SIB_W'(j)) begin
        est_ce[j] = 1'b1;
        est_addr[j] = round_group_wide[6:0];
      end else if (config_write_now && config_bank == SIB_W'(j)) begin
        est_ce[j] = 1'b1;
        est_we[j] = 1'b1;
        est_addr[j] = config_index;
        est_wdata[j] = config_new_word;
      end else if (lim_valid && lim_sibling == 2'(j)) begin
        est_ce[j] = 1'b1;
        est_addr[j] = lim_entry;
      end else if (merge_read && merge_bank == SIB_W'(j)) begin
        est_ce[j] = 1'b1;
        est_addr[j] = merge_entry;
      end else if (redo_read && redo_bank == SIB_W'(j)) begin
        est_ce[j] = 1'b1;
        est_addr[j] = redo_tenant;
      end
    end
  end

  assign lim_busy = config_read_valid || |(staged_valid & staged_config);

endmodule
