module lane
  import rrb_pkg::*;
#(
  parameter int LANES = 8,
  parameter int LANE = 0,
  localparam int SIB = (8 + LANES - 1) / LANES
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
  input  logic scr_merge_open,
  input  logic [63:0] scr_rdata,

  // limit access from cfg
  input  logic lim_early_valid,
  input  logic [1:0] lim_early_sibling,
  input  logic [6:0] lim_early_entry,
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
  input  logic [SIB-1:0] dq_next_valid,
  input  logic [SIB-1:0][6:0] dq_next_entry,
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

  // Where LANES does not divide 8, the last sibling slot of some lanes would
  // be bank 8 or above. Such a slot has no bank: it keeps its cycles of the
  // schedule and idles in them, and every value read from it is zero.
  localparam int OWNED = (8 - LANE + LANES - 1) / LANES;
  localparam logic [SIB-1:0] OWNED_MASK = SIB'((1 << OWNED) - 1);

  localparam logic [14:0] RATE_MAX = 15'h7fff;

  // scratch word fields written by the group engine
  localparam int SCRATCH_SHARE = 0;
  localparam int SCRATCH_BACKLOG = 15;
  localparam int SCRATCH_PARTIAL = 54;

  localparam logic [2:0] DERIVE_NONE = 3'd0;
  localparam logic [2:0] DERIVE_FINAL = 3'd1;
  localparam logic [2:0] DERIVE_MERGE = 3'd2;
  localparam logic [2:0] DERIVE_REDO = 3'd3;
  localparam logic [2:0] DERIVE_ROUND = 3'd4;

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_MEASURE = 2'd1;
  localparam logic [1:0] MODE_MISSED = 2'd2;

  // a single-bank lane always works on bank 0
  function automatic logic [SIB_W-1:0] bank_of(input logic [SIB_W-1:0] bank);
    return (SIB == 1) ? '0 : bank;
  endfunction

  // the shift is a configuration register and is taken a cycle late
  logic [2:0] shift;

  always_ff @(posedge clk) begin
    shift <= ewma_shift;
  end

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

  // The state registers are cleared one edge after a reset or init_start, from
  // a local flop, so neither drives the whole lane. running is already low in
  // the cycle in between, and the outputs that leave the rebalance are gated
  // with it.
  logic clear;

  always_ff @(posedge clk) begin
    clear <= rst || init_start;
  end

  assign running = init_done;

  // The window sequence is registered here, so all lanes run one cycle behind
  // the sequencer and the schedule decode starts from a local flop.
  logic sequence_valid;
  logic [7:0] sequence_window;
  logic [4:0] sequence_offset;

  always_ff @(posedge clk) begin
    if (clear) begin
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
  assign window_begin = running && sequence_valid && sequence_offset == 5'd0 && window_wide < 9'd128;

  // Each bank has seven offsets of the window: the estimator step reads at 0
  // and writes back at 6, rounds 0 to 3 of the water-filling read the word
  // again at 1 to 4, and the final derivation reads it at 5. The single-port
  // estimator macro is therefore busy in every cycle of the window. The
  // offsets are decoded from the sequencer's flops and registered with the
  // window copy above, and the estimator port register takes the decode
  // itself, a cycle ahead of the hit.
  logic [8:0] seq_window_wide;
  logic step_seen;
  logic round_seen;
  logic final_seen;
  logic [6:0] step_group_seen;
  logic [6:0] final_group_seen;
  logic [6:0] round_group_seen;

  logic step_next;
  logic [SIB_W-1:0] step_sibling_next;
  logic round_next;
  logic [1:0] round_index_next;
  logic [SIB_W-1:0] round_sibling_next;
  logic [6:0] round_group_next;
  logic final_next;
  logic [SIB_W-1:0] final_sibling_next;
  logic [6:0] step_group_next;
  logic [6:0] final_group_next;
  logic [SIB_W-1:0] window_bank_next;

  assign seq_window_wide = {1'b0, seq_window};

  always_comb begin
    step_next = 1'b0;
    step_sibling_next = '0;
    round_next = 1'b0;
    round_index_next = '0;
    round_sibling_next = '0;
    round_group_next = '0;
    final_next = 1'b0;
    final_sibling_next = '0;
    window_bank_next = '0;
    for (int j = 0; j < SIB; j++) begin
      if (seq_offset >= 5'(7 * j) && seq_offset < 5'(7 * j + 7)) begin
        window_bank_next = SIB_W'(j);
      end
      if (seq_offset == 5'(7 * j)) begin
        step_next = seq_valid && seq_window_wide >= 9'd3 && seq_window_wide < 9'd131;
        step_sibling_next = SIB_W'(j);
      end
      for (int r = 0; r < 4; r++) begin
        if (seq_offset == 5'(7 * j + 1 + r)) begin
          round_next = seq_valid && seq_window_wide >= 9'(5 + r) && seq_window_wide < 9'(133 + r);
          round_index_next = 2'(r);
          round_sibling_next = SIB_W'(j);
          round_group_next = 7'(seq_window_wide - 9'd5 - 9'(r));
        end
      end
      if (seq_offset == 5'(7 * j + 5)) begin
        final_next = seq_valid && seq_window_wide >= 9'd9 && seq_window_wide < 9'd137;
        final_sibling_next = SIB_W'(j);
      end
    end
    step_group_next = 7'(seq_window_wide - 9'd3);
    final_group_next = 7'(seq_window_wide - 9'd9);
  end

  always_ff @(posedge clk) begin
    step_seen <= step_next;
    step_sibling <= step_sibling_next;
    round_seen <= round_next;
    round_index <= round_index_next;
    round_sibling <= round_sibling_next;
    round_group_seen <= round_group_next;
    final_seen <= final_next;
    final_sibling <= final_sibling_next;
    step_group_seen <= step_group_next;
    final_group_seen <= final_group_next;
  end

  assign step_hit = running && step_seen;
  assign round_hit = running && round_seen;
  assign final_hit = running && final_seen;
  assign step_group_wide = {2'b0, step_group_seen};
  assign final_group_wide = {2'b0, final_group_seen};
  assign round_group_wide = {2'b0, round_group_seen};

  // dequeue issue, merge and capture seen a cycle late
  logic [SIB-1:0] issue_seen;
  logic [6:0] issue_entry [SIB];
  logic [SIB-1:0] merge_seen;
  logic [SIB-1:0] capture_seen;
  logic [6:0] capture_entry [SIB];

  // tenant flags of the owned banks
  logic [127:0] dirty [SIB];
  logic [127:0] pending [SIB];
  logic [127:0] owed [SIB];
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

  // Reports are registered as they arrive. A report counts as a capture until
  // the step of its tenant reads the captured flag, a cycle after the step's
  // own offset.
  logic [SIB-1:0] report_valid;
  logic [SIB-1:0] report_kept;
  logic [6:0] report_entry [SIB];
  logic [COUNT_W-1:0] report_count [SIB];
  logic [14:0] report_min [SIB];
  logic [SIB-1:0] report_exact;
  logic [SIB-1:0] report_ok;

  always_ff @(posedge clk) begin
    for (int j = 0; j < SIB; j++) begin
      report_valid[j] <= rpt_valid[j];
      report_kept[j] <= rpt_debit[j] || rpt_owner[j] != OWNER_INIT;
      report_entry[j] <= rpt_entry[j];
      report_count[j] <= rpt_word[j].byte_count;
      report_min[j] <= rpt_word[j].min_rate[RATE_W-1:5];
      report_exact[j] <= rpt_word[j].min_rate[4:0] == 5'd0;
      report_ok[j] <= rpt_word[j].min_ok && rpt_word[j].max_ok;
    end
  end

  always_comb begin
    for (int j = 0; j < SIB; j++) begin
      logic [8:0] age;
      age = window_wide - {2'b0, report_entry[j]};
      report_seen[j] = running && report_valid[j] && report_kept[j];
      report_capture[j] = report_seen[j] && sequence_valid && (age < 9'd3 || (age == 9'd3 && sequence_offset <= 5'(7 * j)));
      report_slot[j] = report_entry[j][1:0];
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

  // backlog bits of the owned tenants, in the group state and in the scratch word
  logic [SIB-1:0] tenant_backlog;
  logic [SIB-1:0] scratch_backlog;

  for (genvar j = 0; j < SIB; j++) begin : g_slot
    if (j < OWNED) begin : g_owned
      assign tenant_backlog[j] = bklg_group_state[2 * (LANE + LANES * j) +: 2] == 2'b01;
      assign scratch_backlog[j] = scr_rdata[SCRATCH_BACKLOG + LANE + LANES * j];
    end else begin : g_absent
      assign tenant_backlog[j] = 1'b0;
      assign scratch_backlog[j] = 1'b0;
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
  logic [23:0] step_times80;
  logic [23:0] step_times5;
  logic state_write;

  estimator_t step_word;
  logic [1:0] step_slot;
  logic step_got;
  logic [COUNT_W-1:0] step_third;
  logic [14:0] step_measured;
  logic signed [16:0] step_difference;
  logic [14:0] step_ewma_next;

  assign step_word = est_rdata[bank_of(step_bank)];
  assign step_slot = step_group[1:0];
  assign step_got = cap_got[step_slot][bank_of(step_bank)];
  // (v * 43691) >> 17 is v / 3 for every v below 2^17, with 43691 = 85 * 514 + 1
  assign step_third = COUNT_W'(((34'(step_times80) << 9) + (34'(step_times5) << 9) + (34'(step_times80) << 1) + (34'(step_times5) << 1) + 34'(step_value)) >> 17);
  assign step_difference = 17'(step_value) - 17'(step_ewma);
  assign step_ewma_next = (step_mode != MODE_MISSED) ? 15'(step_ewma + step_value[14:0]) : step_ewma;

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
      meas_valid <= 1'b0;
    end else begin
      meas_valid <= step_phase == 3'd3 && running;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      step_phase <= '0;
      state_write <= 1'b0;
    end else begin
      state_write <= step_phase == 3'd6;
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
      step_backlog <= tenant_backlog[bank_of(step_bank)];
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
      step_times80 <= (24'(step_value) << 6) + (24'(step_value) << 4);
      step_times5 <= (24'(step_value) << 2) + 24'(step_value);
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
      step_value <= COUNT_W'(step_difference >>> shift);
    end

    // new ewma
    if (step_phase == 3'd5) begin
      step_ewma <= step_ewma_next;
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
  logic config_uses;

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

  // The limit read and write-back take the shared port in the next cycle,
  // on any bank of the lane. A merge or redo read gives way to the whole
  // access, the cycle between them included, because a read started there
  // returns the word before the write.
  assign config_uses = lim_early_valid || lim_valid || config_read_valid;

  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      config_read_valid <= 1'b0;
    end else begin
      config_read_valid <= lim_valid;
    end
    if (lim_valid) begin
      config_write <= lim_write;
      config_field <= lim_field;
      config_data <= lim_wdata;
      config_bank <= SIB_W'(lim_sibling);
      config_index <= lim_entry;
    end
  end

  // the response is registered in the rebalance top and is zero in other cycles
  assign lim_rsp_valid = config_read_valid && !config_write;

  always_comb begin
    lim_rsp_data = '0;
    if (lim_rsp_valid) begin
      case (config_field)
        2'd0: lim_rsp_data = 32'(config_read_word.cfg_min);
        2'd1: lim_rsp_data = 32'(config_read_word.cfg_max);
        2'd2: lim_rsp_data = 32'(config_read_word.ewma);
        default: lim_rsp_data = 32'(config_read_word.last_count);
      endcase
    end
  end

  // Merge of a pending rewrite into a dequeue. The estimator and scratch words
  // of the dequeue that the debit unit announces for the next cycle are read
  // at once, so they leave the macros a cycle before the derivation and are
  // registered. The word of every announced tenant is read, which keeps the
  // pending bit off the macro address. The merge is decided in the issue
  // cycle, only if the read was started for that bank and entry, and is never
  // taken back, so the pending bit is cleared there. A tenant whose operation
  // is offered on the port, or taken and still waiting in the slot arbiter,
  // is not merged, because that operation cannot be withdrawn and would load
  // its rates after the merged ones.
  logic merge_read;
  logic merge_go;
  logic [SIB_W-1:0] merge_bank;
  logic [6:0] merge_entry;
  logic [SIB-1:0] merge_take;

  logic merge_open;
  logic [SIB-1:0] merge_select;
  logic [SIB-1:0] taken_valid;
  logic [6:0] taken_entry [SIB];
  logic redo_first;

  assign merge_open = running && !rebalance_active && !sequence_valid && scr_merge_open && !config_uses && !redo_first;

  always_comb begin
    merge_read = 1'b0;
    merge_bank = '0;
    merge_entry = '0;
    merge_select = '0;
    for (int j = SIB - 1; j >= 0; j--) begin
      if (merge_open && dq_next_valid[j]) begin
        merge_read = 1'b1;
        merge_bank = SIB_W'(j);
        merge_entry = dq_next_entry[j];
        merge_select = SIB'(1) << j;
      end
    end
  end

  logic fetch_merge;
  logic [SIB_W-1:0] fetch_merge_bank;
  logic [6:0] fetch_merge_entry;

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_merge <= 1'b0;
    end else begin
      fetch_merge <= merge_read;
    end
    fetch_merge_bank <= merge_bank;
    fetch_merge_entry <= merge_entry;
  end

  logic [SIB-1:0] merge_allowed;

  always_comb begin
    for (int j = 0; j < SIB; j++) begin
      merge_allowed[j] = fetch_merge && fetch_merge_bank == SIB_W'(j) && fetch_merge_entry == dq_issue_entry[j] && dq_issue_valid[j] && running && !rebalance_active && !(op_valid[j] && op_reg[j].entry == dq_issue_entry[j]) && !(taken_valid[j] && taken_entry[j] == dq_issue_entry[j]) && !(merge_seen[j] && issue_entry[j] == dq_issue_entry[j]);
      merge_take[j] = merge_allowed[j] && pending[j][dq_issue_entry[j]];
    end
  end

  assign merge_go = |merge_take;

  // pending rewrites derived again from the estimator word and the scratch
  localparam logic [1:0] REDO_IDLE = 2'd0;
  localparam logic [1:0] REDO_REQUEST = 2'd1;
  localparam logic [1:0] REDO_RESPONSE = 2'd2;
  localparam logic [1:0] REDO_WAIT = 2'd3;

  logic [1:0] redo_state;
  logic [SIB_W-1:0] redo_turn;
  logic [SIB_W-1:0] redo_bank;
  logic [6:0] redo_tenant;
  logic [14:0] redo_share;
  logic redo_backlog;
  logic redo_partial;
  logic [6:0] pending_entry [SIB];
  logic redo_read;
  logic ahead_read;
  logic scan_allowed;
  logic [SIB-1:0] staged_valid;
  logic [6:0] staged_entry [SIB];
  logic [SIB-1:0] op_valid;
  logic [SIB-1:0] op_rewrite;
  logic [SIB-1:0] op_stale;
  maint_op_t op_reg [SIB];
  logic [SIB-1:0] refresh_due;
  logic [6:0] refresh_entry [SIB];

  // The redo read of the estimator goes ahead of a merge read, whose dequeue
  // then leaves its rewrite pending, so that a redo also completes on a bank
  // that dequeues saturate.
  assign scan_allowed = running && !rebalance_active;
  assign redo_first = redo_state == REDO_RESPONSE && scr_rsp_valid;
  assign redo_read = redo_first && !config_uses;

  // In the rebalance window the window owns the port register, so a redo
  // reads from the address in fetch_redo_entry on a bank that the window
  // leaves idle in that cycle. A lane with one bank has no idle bank, so
  // there round 3 takes the word that round 2 read and leaves its port cycle,
  // offset 4, to the redo. No limit access starts in the window, and a final
  // read is left alone because its rates would meet the redo's in the rates
  // stage.
  logic window_busy_next;

  assign window_busy_next = seq_valid && window_bank_next == bank_of(redo_bank) && !(SIB == 1 && seq_offset == 5'd4);
  assign ahead_read = redo_state == REDO_WAIT && rebalance_active && !config_read_valid && !final_next && !window_busy_next;

  // A limit write or a final of the tenant that comes while its redo is in
  // flight makes the redo's rates old, so the redo is dropped at the rates
  // stage and its tenant stays pending, and the refresh entry is asked for
  // again. The doubt follows the redo from its request to that stage.
  logic [SIB-1:0] final_loads;
  logic redo_doubt;
  logic fetch_redo_doubt;
  logic quick_issue_doubt;
  logic quick_doubt;
  logic rates_doubt;

  // On a bank that dequeues saturate, the background refresh takes every
  // stolen slot, so a rewrite waiting there would never leave. The tenant
  // that the next refresh will reach is therefore derived first, and its
  // rewrite goes out in place of that refresh. The scan skips a tenant whose
  // rewrite is already offered, and each refresh entry is asked for once.
  logic [SIB-1:0] refresh_asked;
  logic [SIB-1:0] refresh_staged;
  logic [SIB-1:0] redo_refresh;
  logic [SIB-1:0] redo_scan;

  always_comb begin
    for (int j = 0; j < SIB; j++) begin
      refresh_staged[j] = staged_valid[j] && staged_entry[j] == refresh_entry[j];
      redo_refresh[j] = pending[j][refresh_entry[j]] && !refresh_asked[j] && !refresh_staged[j] && !(op_valid[j] && op_rewrite[j] && op_reg[j].entry == refresh_entry[j]);
      redo_scan[j] = pending[j][pending_entry[j]] && !staged_valid[j] && !(op_valid[j] && op_rewrite[j] && op_reg[j].entry == pending_entry[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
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
      if (redo_state != REDO_IDLE && written_now(redo_bank, redo_tenant)) begin
        redo_doubt <= 1'b1;
      end
      case (redo_state)
        REDO_IDLE: begin
          redo_turn <= (redo_turn == SIB_W'(SIB - 1)) ? '0 : redo_turn + SIB_W'(1);
          redo_doubt <= 1'b0;
          if (running && redo_refresh[bank_of(redo_turn)]) begin
            redo_state <= REDO_REQUEST;
            redo_bank <= redo_turn;
            redo_tenant <= refresh_entry[bank_of(redo_turn)];
            scr_req_valid <= 1'b1;
            scr_req_group <= refresh_entry[bank_of(redo_turn)];
          end else if (scan_allowed && redo_scan[bank_of(redo_turn)]) begin
            redo_state <= REDO_REQUEST;
            redo_bank <= redo_turn;
            redo_tenant <= pending_entry[bank_of(redo_turn)];
            scr_req_valid <= 1'b1;
            scr_req_group <= pending_entry[bank_of(redo_turn)];
            pending_entry[bank_of(redo_turn)] <= pending_entry[bank_of(redo_turn)] + 7'd1;
          end
        end
        REDO_REQUEST: begin
          if (scr_grant) begin
            redo_state <= REDO_WAIT;
            scr_req_valid <= 1'b0;
          end
        end
        REDO_WAIT: begin
          if (!rebalance_active) begin
            redo_state <= REDO_RESPONSE;
          end else if (ahead_read) begin
            redo_state <= REDO_IDLE;
          end
        end
        default: begin
          redo_state <= REDO_IDLE;
        end
      endcase
    end

    // A scratch word between the group's head write and its result holds no
    // share and no backlog, so the backlog flag comes from the tenant's step
    // instead, which is still in its slot then.
    if (scr_rsp_valid) begin
      redo_share <= scr_rdata[SCRATCH_SHARE +: 15];
      redo_partial <= scr_rdata[SCRATCH_PARTIAL];
      if (scr_rdata[SCRATCH_PARTIAL]) begin
        redo_backlog <= slot_backlog[redo_tenant[2:0]][bank_of(redo_bank)];
      end else begin
        redo_backlog <= scratch_backlog[bank_of(redo_bank)];
      end
    end
  end

  // estimator reads that feed the water-filling rounds and the derivation
  logic [2:0] derive_kind;
  logic [SIB_W-1:0] derive_bank;
  logic [6:0] derive_entry;
  logic [1:0] derive_round;

  always_ff @(posedge clk) begin
    if (clear) begin
      derive_kind <= DERIVE_NONE;
    end else if (final_hit) begin
      derive_kind <= DERIVE_FINAL;
    end else if (round_hit) begin
      derive_kind <= DERIVE_ROUND;
    end else begin
      derive_kind <= DERIVE_NONE;
    end
    if (final_hit) begin
      derive_bank <= final_sibling;
      derive_entry <= final_group_wide[6:0];
    end else begin
      derive_bank <= round_sibling;
      derive_entry <= round_group_wide[6:0];
    end
    derive_round <= round_index;
  end

  // Merge and redo reads leave the registered port a cycle after they are
  // started, their words arrive two cycles later and are registered, and the
  // rates are derived from those flops in the next cycle. A merge is started a
  // cycle ahead of its issue, so its rates still leave the lane three cycles
  // after the issue. A merge never meets a window read, and no merge read is
  // started in the cycle of a redo read, so the two never share a stage.
  logic fetch_redo;
  logic [SIB_W-1:0] fetch_redo_bank;
  logic [6:0] fetch_redo_entry;
  logic [2:0] quick_issue;
  logic [SIB_W-1:0] quick_issue_bank;
  logic [6:0] quick_issue_entry;
  logic [2:0] quick_kind;
  logic [SIB_W-1:0] quick_bank;
  logic [6:0] quick_entry;

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_redo <= 1'b0;
      quick_issue <= DERIVE_NONE;
      quick_kind <= DERIVE_NONE;
    end else begin
      fetch_redo <= redo_read || ahead_read;
      quick_issue <= merge_go ? DERIVE_MERGE : fetch_redo ? DERIVE_REDO : DERIVE_NONE;
      quick_kind <= quick_issue;
    end
    fetch_redo_doubt <= redo_doubt || written_now(redo_bank, redo_tenant);
    quick_issue_doubt <= fetch_redo_doubt || written_now(fetch_redo_bank, fetch_redo_entry);
    quick_doubt <= quick_issue_doubt || written_now(quick_issue_bank, quick_issue_entry);
    rates_doubt <= quick_doubt || written_now(quick_bank, quick_entry);
    fetch_redo_bank <= redo_bank;
    fetch_redo_entry <= redo_tenant;
    quick_issue_bank <= merge_go ? fetch_merge_bank : fetch_redo_bank;
    quick_issue_entry <= merge_go ? fetch_merge_entry : fetch_redo_entry;
    quick_bank <= quick_issue_bank;
    quick_entry <= quick_issue_entry;
  end

  // A merge takes the group's share from the scratch output. A redo uses the
  // share it holds, which no later request replaces this early. A tenant that
  // owes the load of a limit write takes its limits instead of the
  // water-filling result.
  estimator_t quick_read;
  logic [14:0] quick_ewma;
  logic [14:0] quick_cfg_min;
  logic [14:0] quick_cfg_max;
  logic [14:0] quick_group_share;
  logic quick_group_backlog;
  logic quick_owed;

  assign quick_read = est_rdata[bank_of(quick_issue_bank)];

  always_ff @(posedge clk) begin
    quick_ewma <= quick_read.ewma;
    quick_cfg_min <= quick_read.cfg_min;
    quick_cfg_max <= quick_read.cfg_max;
    quick_owed <= owed[bank_of(quick_issue_bank)][quick_issue_entry];
    if (quick_issue == DERIVE_MERGE) begin
      quick_group_share <= scr_rdata[SCRATCH_SHARE +: 15];
      quick_group_backlog <= scratch_backlog[bank_of(quick_issue_bank)];
    end else begin
      quick_group_share <= redo_share;
      quick_group_backlog <= redo_backlog;
    end
  end

  logic quick_inverted;
  logic [15:0] quick_reach;
  logic [16:0] quick_over;
  logic [14:0] quick_min;

  assign quick_inverted = quick_cfg_max < quick_cfg_min;
  assign quick_reach = 16'(quick_cfg_min) + 16'(quick_group_share);
  assign quick_over = 17'(quick_cfg_min) + 17'(quick_group_share) - 17'(quick_cfg_max);

  always_comb begin
    if (quick_owed) begin
      quick_min = quick_cfg_min;
    end else if (!quick_group_backlog) begin
      if (quick_inverted) begin
        quick_min = (quick_ewma < quick_cfg_max) ? quick_ewma : quick_cfg_max;
      end else begin
        quick_min = (quick_ewma < quick_cfg_min) ? quick_ewma : quick_cfg_min;
      end
    end else if (quick_inverted || !quick_over[16]) begin
      quick_min = quick_cfg_max;
    end else begin
      quick_min = quick_reach[14:0];
    end
  end

  // the group's accumulated share is read from lane_sum in the cycle after the
  // hit and held here for the round or the derivation
  logic [14:0] share_held;

  assign share_slot = final_hit ? final_group_wide[2:0] : round_group_wide[2:0];

  always_ff @(posedge clk) begin
    share_held <= slot_share;
  end

  // The word is registered as it leaves the macro, and the limits are formed
  // from it in the next stage, with the sums and differences side by side.
  estimator_t derive_word;
  logic [2:0] limit_kind;
  logic [SIB_W-1:0] limit_bank;
  logic [6:0] limit_entry;
  logic [1:0] limit_round;
  logic [14:0] limit_min;
  logic [14:0] limit_max;
  logic [14:0] limit_ewma;

  assign derive_word = est_rdata[bank_of(derive_bank)];

  // round 3 of a lane with one bank, whose port cycle goes to the redo
  logic round_held;
  logic [14:0] held_min;
  logic [14:0] held_max;
  logic [14:0] held_ewma;

  assign round_held = SIB == 1 && derive_kind == DERIVE_ROUND && derive_round == 2'd3;

  if (SIB == 1) begin : g_round_hold
    logic [14:0] kept_min [2];
    logic [14:0] kept_max [2];
    logic [14:0] kept_ewma [2];

    always_ff @(posedge clk) begin
      if (derive_kind == DERIVE_ROUND && derive_round == 2'd2) begin
        kept_min[derive_entry[0]] <= derive_word.cfg_min;
        kept_max[derive_entry[0]] <= derive_word.cfg_max;
        kept_ewma[derive_entry[0]] <= derive_word.ewma;
      end
    end

    assign held_min = kept_min[derive_entry[0]];
    assign held_max = kept_max[derive_entry[0]];
    assign held_ewma = kept_ewma[derive_entry[0]];
  end else begin : g_round_read
    assign held_min = derive_word.cfg_min;
    assign held_max = derive_word.cfg_max;
    assign held_ewma = derive_word.ewma;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      limit_kind <= DERIVE_NONE;
    end else begin
      limit_kind <= derive_kind;
    end
    limit_bank <= derive_bank;
    limit_entry <= derive_entry;
    limit_round <= derive_round;
    limit_min <= round_held ? held_min : derive_word.cfg_min;
    limit_max <= round_held ? held_max : derive_word.cfg_max;
    limit_ewma <= round_held ? held_ewma : derive_word.ewma;
  end

  // With G = min(cfg_min, cfg_max), a guarantee below the maximum leaves the
  // headroom cfg_max - cfg_min, and share >= headroom is cfg_min + share >= cfg_max.
  logic limit_inverted;
  logic [14:0] limit_capped;
  logic [14:0] limit_unused;
  logic [14:0] limit_headroom;

  assign limit_inverted = limit_max < limit_min;
  assign limit_headroom = limit_inverted ? 15'd0 : limit_max - limit_min;

  always_comb begin
    if (limit_inverted) begin
      limit_capped = (limit_ewma < limit_max) ? limit_ewma : limit_max;
      limit_unused = (limit_ewma < limit_max) ? limit_max - limit_ewma : 15'd0;
    end else begin
      limit_capped = (limit_ewma < limit_min) ? limit_ewma : limit_min;
      limit_unused = (limit_ewma < limit_min) ? limit_min - limit_ewma : 15'd0;
    end
  end

  // water-filling round: the share accumulated by the earlier rounds against the limits
  logic round_backlog;
  logic [14:0] round_share;
  logic [16:0] round_over;
  logic round_open;

  assign round_backlog = slot_backlog[limit_entry[2:0]][bank_of(limit_bank)];
  assign round_share = (limit_round == 2'd0) ? 15'd0 : share_held;
  assign round_over = 17'(limit_min) + 17'(round_share) - 17'(limit_max);
  assign round_open = round_backlog && !limit_inverted && round_over[16];

  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      pool_valid <= 1'b0;
    end else begin
      pool_valid <= limit_kind == DERIVE_ROUND && running;
    end
    pool_first <= limit_bank == '0;
    pool_last <= limit_bank == SIB_W'(SIB - 1);
    pool_round <= limit_round;
    pool_tag <= limit_entry[2:0];
    pool_open <= round_open;
    if (!round_backlog) begin
      pool_contrib <= 16'(limit_unused);
    end else if (round_open) begin
      pool_contrib <= -16'(round_share);
    end else begin
      pool_contrib <= -16'(limit_headroom);
    end
  end

  // derivation, new minimum rate
  logic [14:0] alloc_share;
  logic alloc_backlog;
  logic [15:0] alloc_reach;
  logic [16:0] alloc_over;
  logic [14:0] alloc_next;
  logic [SIB-1:0] alloc_group_backlog;

  always_comb begin
    alloc_share = share_held;
    alloc_backlog = slot_backlog[limit_entry[2:0]][bank_of(limit_bank)];
    alloc_reach = 16'(limit_min) + 16'(alloc_share);
    alloc_over = 17'(limit_min) + 17'(alloc_share) - 17'(limit_max);
    if (!alloc_backlog) begin
      alloc_next = limit_capped;
    end else if (limit_inverted || !alloc_over[16]) begin
      alloc_next = limit_max;
    end else begin
      alloc_next = alloc_reach[14:0];
    end
    for (int j = 0; j < SIB; j++) begin
      alloc_group_backlog[j] = slot_backlog[limit_entry[2:0]][j];
    end
  end

  logic [2:0] rates_kind;
  logic [SIB_W-1:0] rates_bank;
  logic [6:0] rates_entry;
  logic [14:0] rates_min;
  logic [14:0] rates_max;
  logic rates_known;
  logic [14:0] rates_min_seen;
  logic rates_seen;
  logic rates_pending;
  logic rates_owed;

  function automatic logic written_now(input logic [SIB_W-1:0] bank, input logic [6:0] entry);
    return (final_loads[bank_of(bank)] && bank_of(bank) == bank_of(rates_bank) && entry == rates_entry)
        || (config_write_now && bank_of(bank) == bank_of(config_bank) && entry == config_index);
  endfunction

  always_ff @(posedge clk) begin
    if (clear) begin
      rates_kind <= DERIVE_NONE;
    end else if (quick_kind != DERIVE_NONE) begin
      rates_kind <= quick_kind;
    end else begin
      rates_kind <= (limit_kind == DERIVE_ROUND) ? DERIVE_NONE : limit_kind;
    end
    rates_owed <= quick_kind != DERIVE_NONE && quick_owed;
    if (quick_kind != DERIVE_NONE) begin
      rates_bank <= quick_bank;
      rates_entry <= quick_entry;
      rates_min <= quick_min;
      rates_max <= quick_cfg_max;
    end else begin
      rates_bank <= limit_bank;
      rates_entry <= limit_entry;
      rates_min <= alloc_next;
      rates_max <= limit_max;
    end
    rates_known <= slot_min_known[limit_entry[2:0]][bank_of(limit_bank)];
    rates_pending <= pending[bank_of(limit_bank)][limit_entry];
    rates_min_seen <= slot_min_seen[limit_entry[2:0]][bank_of(limit_bank)];
    if (limit_kind == DERIVE_FINAL && limit_bank == SIB_W'(SIB - 1)) begin
      result_share <= alloc_share;
      result_backlog <= alloc_group_backlog;
    end
  end

  // a tenant with a rewrite still pending, a limit write's among them, is
  // never skipped, because the captured rates predate that rewrite
  assign rates_seen = rates_known && !rates_pending && rates_min_seen == rates_min;
  assign result_valid = rates_kind == DERIVE_FINAL && rates_bank == SIB_W'(SIB - 1);
  assign result_group = rates_entry;

  // merge flags are decoded a cycle ahead, from the next values of running, rates_kind and rates_bank, so
  // that the debit pipes see them straight from flops
  logic running_next;
  logic [2:0] merge_kind_next;
  logic [SIB_W-1:0] merge_bank_next;
  logic [SIB-1:0] merge_flag;

  always_comb begin
    running_next = !rst && !init_start && (init_done || (init_active && init_address == 7'd127));
    if (quick_kind != DERIVE_NONE) begin
      merge_kind_next = quick_kind;
      merge_bank_next = quick_bank;
    end else begin
      merge_kind_next = limit_kind;
      merge_bank_next = limit_bank;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SIB; j++) begin
      merge_flag[j] <= running_next && !clear && merge_kind_next == DERIVE_MERGE && merge_bank_next == SIB_W'(j);
    end
  end

  always_comb begin
    for (int j = 0; j < SIB; j++) begin
      merge_valid[j] = merge_flag[j];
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

  logic [5:0] refresh_timer [SIB];
  logic [6:0] sweep_entry [SIB];

  logic [SIB-1:0] staged_config;
  logic [SIB-1:0] staged_stale;
  logic [14:0] staged_min [SIB];
  logic [14:0] staged_max [SIB];

  logic [SIB-1:0] final_here;
  logic [SIB-1:0] config_pending;
  logic [SIB-1:0] final_doubt;
  logic [SIB-1:0] final_skip;
  logic [SIB-1:0] refresh_kept;
  logic [SIB-1:0] redo_here;
  logic [SIB-1:0] op_final;
  logic [SIB-1:0] op_capture;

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
      final_here[j] = OWNED_MASK[j] && rates_kind == DERIVE_FINAL && rates_bank == SIB_W'(j);
      config_pending[j] = (staged_valid[j] && staged_config[j]) || (op_valid[j] && op_reg[j].cause == CAUSE_CONFIG && op_reg[j].set_rates);
      final_doubt[j] = doubt_all[j] || (doubt_valid[j] && doubt_entry[j] == rates_entry) || (op_valid[j] && op_rewrite[j] && !op_final[j] && op_reg[j].entry == rates_entry);
      final_skip[j] = rates_seen && !config_pending[j] && !final_doubt[j];
      final_loads[j] = final_here[j] && !final_skip[j];
      redo_here[j] = rates_kind == DERIVE_REDO && rates_bank == SIB_W'(j) && !rates_doubt;
      refresh_kept[j] = (refresh_staged[j] || (redo_here[j] && rates_entry == refresh_entry[j])) && config_index != refresh_entry[j];
    end
  end

  always_comb begin
    for (int j = 0; j < SIB; j++) begin
      op_load[j] = OWNED_MASK[j] && running && (!op_valid[j] || mnt_ready[j]);
      op_source[j] = SOURCE_NONE;
      op_next[j] = '0;
      op_next[j].owner = OWNER_LANE;
      op_next[j].cause = CAUSE_REFILL;
      if (refresh_due[j] && !refresh_staged[j]) begin
        op_source[j] = SOURCE_REFRESH;
        op_next[j].entry = refresh_entry[j];
      end else if (refresh_due[j]) begin
        op_source[j] = SOURCE_STAGED;
        op_next[j].entry = staged_entry[j];
        op_next[j].set_rates = 1'b1;
        op_next[j].min_rate = {staged_min[j], 5'd0};
        op_next[j].max_rate = {staged_max[j], 5'd0};
        op_next[j].cause = staged_config[j] ? CAUSE_CONFIG : CAUSE_RATE;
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
      end else if (sweep_enable && ineligible[j][sweep_entry[j]] && !issue_seen[j]) begin
        op_source[j] = SOURCE_SWEEP;
        op_next[j].entry = sweep_entry[j];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < SIB; j++) begin
      mnt_valid[j] = running && op_valid[j];
      mnt_op[j] = op_reg[j];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int j = 0; j < SIB; j++) begin
        op_valid[j] <= 1'b0;
        op_rewrite[j] <= 1'b0;
        op_stale[j] <= 1'b0;
        taken_valid[j] <= 1'b0;
        doubt_valid[j] <= 1'b0;
        doubt_all[j] <= 1'b0;
        refresh_due[j] <= 1'b0;
        refresh_timer[j] <= '0;
        refresh_entry[j] <= '0;
        refresh_asked[j] <= 1'b0;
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
        if (redo_state == REDO_IDLE && running && bank_of(redo_turn) == SIB_W'(j) && redo_refresh[j]) begin
          refresh_asked[j] <= 1'b1;
        end

        // a redo read of the refresh entry that a limit access displaces is asked for again
        if (redo_first && config_uses && bank_of(redo_bank) == SIB_W'(j) && redo_tenant == refresh_entry[j]) begin
          refresh_asked[j] <= 1'b0;
        end

        // capture window entries
        if (window_begin) begin
          cap_got[sequence_window[1:0]][j] <= 1'b0;
          cap_issued[sequence_window[1:0]][j] <= 1'b0;
        end

        // captures
        if (report_capture[j]) begin
          cap_got[report_slot[j]][j] <= 1'b1;
          cap_count[report_slot[j]][j] <= report_count[j];
          cap_min[report_slot[j]][j] <= report_min[j];
          cap_exact[report_slot[j]][j] <= report_exact[j];
        end

        // accepted operation, and the rewrite that waits in the slot arbiter
        // until the port is ready again
        if (op_valid[j] && mnt_ready[j]) begin
          op_valid[j] <= 1'b0;
          taken_valid[j] <= op_rewrite[j];
          taken_entry[j] <= op_reg[j].entry;
        end else if (mnt_ready[j]) begin
          taken_valid[j] <= 1'b0;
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
          op_capture[j] <= op_source[j] == SOURCE_CAPTURE;
          op_stale[j] <= op_source[j] == SOURCE_STAGED && staged_stale[j];
          case (op_source[j])
            SOURCE_REFRESH: begin
              refresh_due[j] <= 1'b0;
              refresh_entry[j] <= refresh_entry[j] + 7'd1;
              refresh_asked[j] <= 1'b0;
            end
            SOURCE_STAGED: begin
              staged_valid[j] <= 1'b0;
              if (refresh_due[j]) begin
                refresh_due[j] <= 1'b0;
                refresh_entry[j] <= refresh_entry[j] + 7'd1;
                refresh_asked[j] <= 1'b0;
              end
            end
            SOURCE_CAPTURE: cap_issued[cap_candidate_group[j][1:0]][j] <= 1'b1;
            default: begin
            end
          endcase
        end

        // A redo that read a partial scratch word may reach the stage after
        // the final of its tenant, so it loads without clearing the pending
        // bit. redo_partial still holds its flag here, since the next scratch
        // answer comes at least five cycles after this redo's estimator read.
        if (redo_here[j] && (!staged_valid[j] || rates_entry == refresh_entry[j])) begin
          staged_valid[j] <= 1'b1;
          staged_config[j] <= rates_owed;
          staged_stale[j] <= redo_partial;
          staged_entry[j] <= rates_entry;
          staged_min[j] <= rates_min;
          staged_max[j] <= rates_max;
        end

        if (rates_kind == DERIVE_REDO && rates_doubt && rates_bank == SIB_W'(j) && rates_entry == refresh_entry[j]) begin
          refresh_asked[j] <= 1'b0;
        end

        // A limit write posts its rewrite in place of a derived one. Either
        // keeps its pending bit until it is offered, and a limit write's also
        // its owed bit, so one that is replaced is derived again later with
        // the limits. The rewrite of the refresh entry stays, because that
        // entry is not asked for again before its refresh. An offered rewrite
        // of the written tenant read the old limits, so it is marked stale.
        if (config_write_now && config_bank == SIB_W'(j) && op_valid[j] && !mnt_ready[j] && op_rewrite[j] && op_reg[j].entry == config_index) begin
          op_stale[j] <= 1'b1;
        end
        if (config_write_now && config_bank == SIB_W'(j) && !refresh_kept[j]) begin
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

  // A capture taken now reports six cycles later. Only one whose report still
  // reaches its tenant's step, with a cycle to spare, clears the dirty bit,
  // since the lane keeps the captured counts of the capture window alone.
  logic [SIB-1:0] capture_in_time;

  always_comb begin
    for (int j = 0; j < SIB; j++) begin
      logic [8:0] age;
      age = window_wide - {2'b0, op_reg[j].entry};
      capture_in_time[j] = 1'b0;
      for (int a = 0; a < 3; a++) begin
        if (age == 9'(a) && 8'((3 - a) * 7 * SIB + 7 * j) > 8'(sequence_offset) + 8'd7) begin
          capture_in_time[j] = 1'b1;
        end
      end
      if (age == 9'd3 && 8'(7 * j) > 8'(sequence_offset) + 8'd7) begin
        capture_in_time[j] = 1'b1;
      end
      capture_in_time[j] = capture_in_time[j] && sequence_valid && op_capture[j];
    end
  end

  // The dirty bits and the merge's pending clear are written a cycle after the
  // issue. A capture taken at an edge enters D1 after the dequeue issued in the
  // cycle before it, so its clear, also a cycle late, wins over that set.
  always_ff @(posedge clk) begin
    for (int j = 0; j < SIB; j++) begin
      if (clear) begin
        issue_seen[j] <= 1'b0;
        merge_seen[j] <= 1'b0;
        capture_seen[j] <= 1'b0;
      end else begin
        issue_seen[j] <= dq_issue_valid[j];
        merge_seen[j] <= merge_allowed[j];
        capture_seen[j] <= op_valid[j] && mnt_ready[j] && capture_in_time[j];
      end
      issue_entry[j] <= dq_issue_entry[j];
      capture_entry[j] <= op_reg[j].entry;
    end
  end

  // tenant flags, written through one decoded mask a source
  always_ff @(posedge clk) begin
    for (int j = 0; j < SIB; j++) begin
      logic [127:0] report_mask;
      logic [127:0] set_mask;
      logic [127:0] clear_mask;
      logic [127:0] config_mask;
      logic [127:0] final_mask;
      logic [127:0] dirty_set;
      logic [127:0] dirty_clear;
      report_mask = report_seen[j] ? 128'(1) << report_entry[j] : '0;
      dirty_set = issue_seen[j] ? 128'(1) << issue_entry[j] : '0;
      dirty_clear = capture_seen[j] ? 128'(1) << capture_entry[j] : '0;
      final_mask = final_loads[j] ? 128'(1) << rates_entry : '0;
      config_mask = (config_write_now && config_bank == SIB_W'(j)) ? 128'(1) << config_index : '0;
      set_mask = final_mask | config_mask;
      clear_mask = '0;
      if (op_valid[j] && mnt_ready[j] && op_rewrite[j] && !op_stale[j]) begin
        clear_mask = clear_mask | 128'(1) << op_reg[j].entry;
      end
      if (merge_seen[j]) begin
        clear_mask = clear_mask | 128'(1) << issue_entry[j];
      end
      if (final_here[j] && final_skip[j]) begin
        clear_mask = clear_mask | 128'(1) << rates_entry;
      end
      if (clear) begin
        dirty[j] <= '0;
        pending[j] <= '0;
        owed[j] <= '0;
        ineligible[j] <= '0;
      end else begin
        if (!report_ok[j]) begin
          ineligible[j] <= ineligible[j] | report_mask;
        end else begin
          ineligible[j] <= ineligible[j] & ~report_mask;
        end
        dirty[j] <= (dirty[j] | dirty_set) & ~dirty_clear;
        pending[j] <= (pending[j] & ~clear_mask) | set_mask;
        // a limit write is owed until a rewrite read after it loads, or a
        // final of the rebalance replaces it
        owed[j] <= (owed[j] & ~clear_mask & ~final_mask) | config_mask;
      end
    end
  end

  // Estimator ports, registered so that each macro input comes from a flop.
  // Every source is decided a cycle ahead of its port cycle: the window reads
  // from the sequencer, the limit read from the request accepted upstream,
  // the merge read from the dequeue announced for the next cycle, and the
  // write-backs from their last stage. Apart from the initialization, which
  // writes zeros everywhere, and a redo read in the rebalance window, at most
  // one bank of the lane is accessed in a cycle, so the banks share one
  // address and one data register.
  logic use_step;
  logic use_write;
  logic use_final;
  logic use_round;
  logic use_config;
  logic use_limit;
  logic use_merge;
  logic use_redo;
  logic [SIB_W-1:0] port_bank;
  logic [SIB-1:0] port_select;
  logic [SIB_W-1:0] write_bank;
  logic [SIB-1:0] port_write;
  logic [6:0] port_address;
  estimator_t port_data;
  estimator_t step_word_out;

  assign use_step = !init_active && running && step_next;
  assign use_write = !init_active && step_phase == 3'd5;
  assign use_final = !init_active && running && final_next;
  assign use_round = !init_active && running && round_next;
  assign use_config = !init_active && config_write_now;
  assign use_limit = !init_active && lim_early_valid;
  assign use_merge = !init_active && merge_read;
  assign use_redo = !init_active && redo_read;

  always_comb begin
    step_word_out.missed = step_missed_next;
    step_word_out.ewma = step_ewma_next;
    step_word_out.cfg_max = step_cfg_max;
    step_word_out.cfg_min = step_cfg_min;
    step_word_out.last_count = step_last_count;
    port_bank = ({SIB_W{use_step}} & step_sibling_next)
              | ({SIB_W{use_write}} & step_bank)
              | ({SIB_W{use_final}} & final_sibling_next)
              | ({SIB_W{use_round}} & round_sibling_next)
              | ({SIB_W{use_config}} & config_bank)
              | ({SIB_W{use_limit}} & SIB_W'(lim_early_sibling))
              | ({SIB_W{use_redo}} & redo_bank);
    write_bank = ({SIB_W{use_write}} & step_bank)
               | ({SIB_W{use_config}} & config_bank);
    // the merge read selects its bank straight from the announced dequeue
    for (int j = 0; j < SIB; j++) begin
      port_select[j] = init_active || merge_select[j] || (ahead_read && bank_of(redo_bank) == SIB_W'(j)) || (bank_of(port_bank) == SIB_W'(j) && (use_step || use_write || use_final || use_round || use_config || use_limit || use_redo));
      port_write[j] = init_active || (bank_of(write_bank) == SIB_W'(j) && (use_write || use_config));
    end
    port_address = ({7{init_active}} & init_address)
                 | ({7{use_step}} & step_group_next)
                 | ({7{use_write}} & step_group)
                 | ({7{use_final}} & final_group_next)
                 | ({7{use_round}} & round_group_next)
                 | ({7{use_config}} & config_index)
                 | ({7{use_limit}} & lim_early_entry)
                 | ({7{use_merge}} & merge_entry)
                 | ({7{use_redo}} & redo_tenant);
    port_data = ({64{use_write}} & step_word_out) | ({64{use_config}} & config_new_word);
  end

  logic [6:0] port_address_reg;
  estimator_t port_data_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      est_ce <= '0;
      est_we <= '0;
    end else begin
      est_ce <= port_select;
      est_we <= port_write;
    end
    port_address_reg <= port_address;
    port_data_reg <= port_data;
  end

  // Outside the window a redo's entry is in the port register too, so the
  // fetch flop can select for both kinds of redo read.
  always_comb begin
    for (int j = 0; j < SIB; j++) begin
      est_addr[j] = (fetch_redo && bank_of(fetch_redo_bank) == SIB_W'(j)) ? fetch_redo_entry : port_address_reg;
      est_wdata[j] = port_data_reg;
    end
  end

  // The busy flag is a flop that covers the limit access alone, since the
  // rewrite that a write posts waits as a pending bit. It stays up a cycle
  // after the access, which only delays the next request.
  always_ff @(posedge clk) begin
    if (clear) begin
      lim_busy <= 1'b0;
    end else begin
      lim_busy <= lim_valid || config_read_valid;
    end
  end

endmodule
