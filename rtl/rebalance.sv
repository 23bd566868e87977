module rebalance
  import rrb_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst,

  // configuration registers
  input  logic [2:0] ewma_shift,
  input  logic rebalance_enable,
  input  logic sweep_enable,

  // initialization
  input  logic init_start,
  output logic init_done,

  // status to cfg
  output logic rebalance_active,
  output logic [15:0] rebalance_count,
  output logic [15:0] rebalance_cycles,

  // maintenance interface, m = 0 to 7 tenant banks, 8 group memory
  output logic [8:0] mnt_valid,
  output maint_op_t [8:0] mnt_op,
  input  logic [8:0] mnt_ready,
  input  logic [8:0] rpt_valid,
  input  logic [8:0] rpt_debit,
  input  logic [8:0][6:0] rpt_entry,
  input  logic [8:0][1:0] rpt_owner,
  input  bucket_t [8:0] rpt_word,
  input  logic [8:0] dq_issue_valid,
  input  logic [8:0][6:0] dq_issue_entry,
  input  logic [8:0] dq_next_valid,
  input  logic [8:0][6:0] dq_next_entry,
  output logic [8:0] merge_valid,
  output logic [8:0][RATE_W-1:0] merge_min_rate,
  output logic [8:0][RATE_W-1:0] merge_max_rate,

  // backlog
  output logic [6:0] bklg_group_sel,
  input  logic [15:0] bklg_group_state,
  input  logic [GROUPS-1:0] bklg_group_any,
  input  logic [CLASSES-1:0] bklg_class_any,

  // class rates to class_state
  output logic cls_rate_valid,
  output logic [3:0] cls_rate_node,
  output logic [RATE_W-1:0] cls_min_rate,
  output logic [RATE_W-1:0] cls_max_rate,

  // limit access from cfg
  input  logic lim_req_valid,
  input  logic lim_req_write,
  input  logic [12:0] lim_req_addr,
  input  logic [15:0] lim_req_wdata,
  output logic lim_req_ready,
  output logic lim_rsp_valid,
  output logic [31:0] lim_rsp_data,

  // estimator macros, one a tenant bank
  output logic [BANKS-1:0] est_ce,
  output logic [BANKS-1:0] est_we,
  output logic [BANKS-1:0][6:0] est_addr,
  output estimator_t [BANKS-1:0] est_wdata,
  input  estimator_t [BANKS-1:0] est_rdata,

  // group limits macro
  output logic glim_ce,
  output logic glim_we,
  output logic [6:0] glim_addr,
  output logic [63:0] glim_wdata,
  input  logic [63:0] glim_rdata,

  // water-filling scratch macro
  output logic scratch_ce,
  output logic scratch_we,
  output logic [6:0] scratch_addr,
  output logic [63:0] scratch_wdata,
  input  logic [63:0] scratch_rdata
);

  localparam int SIB = (8 + LANES - 1) / LANES;
  localparam int GROUP = 8;

  // window sequence
  logic seq_valid;
  logic [7:0] seq_window;
  logic [4:0] seq_offset;
  logic engine_done;
  logic engine_init_done;
  logic [LANES-1:0] lane_init_done;

  assign init_done = &lane_init_done && engine_init_done;

  rebalance_ctrl #(
    .LANES(LANES)
  ) u_ctrl (
    .clk(clk),
    .rst(rst),
    .init_start(init_start),
    .init_done(init_done),
    .rebalance_enable(rebalance_enable),
    .engine_done(engine_done),
    .rebalance_active(rebalance_active),
    .rebalance_count(rebalance_count),
    .rebalance_cycles(rebalance_cycles),
    .seq_valid(seq_valid),
    .seq_window(seq_window),
    .seq_offset(seq_offset),
    .bklg_group_sel(bklg_group_sel)
  );

  // The limit address is the word offset in the limits region, with tenant t
  // at 4t + f, group g at 0x1000 + 4g + f and class node n at 0x1200 + 4n + f.
  // Only reads are answered, and other offsets read as zero.
  logic lim_forward;
  logic lim_forward_write;
  logic [1:0] lim_forward_field;
  logic [14:0] lim_forward_data;
  logic lim_forward_tenant;
  logic lim_forward_group;
  logic lim_forward_class;
  logic [9:0] lim_forward_index;
  logic lim_unmapped_rsp;
  logic [LANES-1:0] lane_lim_busy;
  logic [LANES-1:0] lane_lim_rsp_valid;
  logic [LANES-1:0][31:0] lane_lim_rsp_data;
  logic engine_lim_busy;
  logic engine_lim_rsp_valid;
  logic [31:0] engine_lim_rsp_data;
  logic lim_accept;

  // Requests are taken from the cycle after init_done, from a local flop, which
  // keeps the wide AND of the units' init_done off the ready output.
  logic lim_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      lim_open <= 1'b0;
    end else begin
      lim_open <= init_done && !init_start;
    end
  end

  assign lim_req_ready = lim_open && !rebalance_active && !lim_forward && !(|lane_lim_busy) && !engine_lim_busy;
  assign lim_accept = lim_req_valid && lim_req_ready;

  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      lim_forward <= 1'b0;
    end else begin
      lim_forward <= lim_accept;
    end
    if (lim_accept) begin
      lim_forward_write <= lim_req_write;
      lim_forward_field <= lim_req_addr[1:0];
      lim_forward_data <= lim_req_wdata[14:0];
      lim_forward_tenant <= !lim_req_addr[12];
      lim_forward_group <= lim_req_addr[12:9] == 4'b1000;
      lim_forward_class <= lim_req_addr[12:6] == 7'b1001000;
      lim_forward_index <= lim_req_addr[11:2];
    end
  end

  // The responses of the lanes and the group engine are zero outside their
  // cycle, so they are ORed and registered here.
  assign lim_unmapped_rsp = lim_forward && !lim_forward_write && !lim_forward_tenant && !lim_forward_group && !lim_forward_class;

  always_ff @(posedge clk) begin
    logic [31:0] data;
    data = engine_lim_rsp_data;
    for (int l = 0; l < LANES; l++) begin
      data = data | lane_lim_rsp_data[l];
    end
    if (rst || init_start) begin
      lim_rsp_valid <= 1'b0;
    end else begin
      lim_rsp_valid <= lim_unmapped_rsp || engine_lim_rsp_valid || |lane_lim_rsp_valid;
    end
    lim_rsp_data <= data;
  end

  // lanes
  logic [LANES-1:0] pool_valid;
  logic [LANES-1:0] pool_first;
  logic [LANES-1:0] pool_last;
  logic [LANES-1:0][2:0] pool_tag;
  logic [LANES-1:0][15:0] pool_contrib;
  logic [LANES-1:0] pool_open;
  logic [LANES-1:0] meas_valid;
  logic [LANES-1:0] meas_first;
  logic [LANES-1:0] meas_last;
  logic [LANES-1:0][6:0] meas_group;
  logic [LANES-1:0][15:0] meas_value;
  logic [LANES-1:0][1:0] pool_round;
  logic [LANES-1:0][2:0] share_slot;
  logic [EST_RATE_W-1:0] slot_share;
  logic [LANES-1:0] result_valid;
  logic [LANES-1:0][6:0] result_group;
  logic [LANES-1:0][EST_RATE_W-1:0] result_share;
  logic [LANES-1:0][SIB-1:0] result_backlog;
  logic [7:0] group_backlog;
  logic [LANES-1:0] lane_scr_req_valid;
  logic [LANES-1:0][6:0] lane_scr_req_group;
  logic [LANES-1:0] lane_scr_grant;
  logic [LANES-1:0] lane_scr_rsp_valid;
  logic scr_merge_open;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [SIB-1:0] mnt_valid_lane;
    maint_op_t [SIB-1:0] mnt_op_lane;
    logic [SIB-1:0] mnt_ready_lane;
    logic [SIB-1:0] rpt_valid_lane;
    logic [SIB-1:0] rpt_debit_lane;
    logic [SIB-1:0][6:0] rpt_entry_lane;
    logic [SIB-1:0][1:0] rpt_owner_lane;
    bucket_t [SIB-1:0] rpt_word_lane;
    logic [SIB-1:0] dq_issue_valid_lane;
    logic [SIB-1:0][6:0] dq_issue_entry_lane;
    logic [SIB-1:0] dq_next_valid_lane;
    logic [SIB-1:0][6:0] dq_next_entry_lane;
    logic [SIB-1:0] merge_valid_lane;
    logic [SIB-1:0][RATE_W-1:0] merge_min_rate_lane;
    logic [SIB-1:0][RATE_W-1:0] merge_max_rate_lane;
    logic [SIB-1:0] est_ce_lane;
    logic [SIB-1:0] est_we_lane;
    logic [SIB-1:0][6:0] est_addr_lane;
    estimator_t [SIB-1:0] est_wdata_lane;
    estimator_t [SIB-1:0] est_rdata_lane;
    logic lim_valid_lane;
    logic [2:0] lim_bank;
    logic lim_early_lane;

    // Lane l owns banks l, l + LANES and so on below 8. A sibling slot past
    // bank 7 has no bank, and its inputs are tied to zero.
    for (genvar j = 0; j < SIB; j++) begin : g_bank
      if (l + LANES * j < 8) begin : g_owned
        assign mnt_valid[l + LANES * j] = mnt_valid_lane[j];
        assign mnt_op[l + LANES * j] = mnt_op_lane[j];
        assign mnt_ready_lane[j] = mnt_ready[l + LANES * j];
        assign rpt_valid_lane[j] = rpt_valid[l + LANES * j];
        assign rpt_debit_lane[j] = rpt_debit[l + LANES * j];
        assign rpt_entry_lane[j] = rpt_entry[l + LANES * j];
        assign rpt_owner_lane[j] = rpt_owner[l + LANES * j];
        assign rpt_word_lane[j] = rpt_word[l + LANES * j];
        assign dq_issue_valid_lane[j] = dq_issue_valid[l + LANES * j];
        assign dq_issue_entry_lane[j] = dq_issue_entry[l + LANES * j];
        assign dq_next_valid_lane[j] = dq_next_valid[l + LANES * j];
        assign dq_next_entry_lane[j] = dq_next_entry[l + LANES * j];
        assign merge_valid[l + LANES * j] = merge_valid_lane[j];
        assign merge_min_rate[l + LANES * j] = merge_min_rate_lane[j];
        assign merge_max_rate[l + LANES * j] = merge_max_rate_lane[j];
        assign est_ce[l + LANES * j] = est_ce_lane[j];
        assign est_we[l + LANES * j] = est_we_lane[j];
        assign est_addr[l + LANES * j] = est_addr_lane[j];
        assign est_wdata[l + LANES * j] = est_wdata_lane[j];
        assign est_rdata_lane[j] = est_rdata[l + LANES * j];
        assign group_backlog[l + LANES * j] = result_backlog[l][j];
      end else begin : g_absent
        assign mnt_ready_lane[j] = 1'b0;
        assign rpt_valid_lane[j] = 1'b0;
        assign rpt_debit_lane[j] = 1'b0;
        assign rpt_entry_lane[j] = '0;
        assign rpt_owner_lane[j] = '0;
        assign rpt_word_lane[j] = '0;
        assign dq_issue_valid_lane[j] = 1'b0;
        assign dq_issue_entry_lane[j] = '0;
        assign dq_next_valid_lane[j] = 1'b0;
        assign dq_next_entry_lane[j] = '0;
        assign est_rdata_lane[j] = '0;
      end
    end

    assign lim_bank = lim_forward_index[2:0];
    assign lim_valid_lane = lim_forward && lim_forward_tenant && 32'(lim_bank) % LANES == l;

    // the same request a cycle earlier, so the lane can register its read
    assign lim_early_lane = lim_accept && !lim_req_addr[12] && 32'(lim_req_addr[4:2]) % LANES == l;

    lane #(
      .LANES(LANES),
      .LANE(l)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .ewma_shift(ewma_shift),
      .sweep_enable(sweep_enable),
      .init_start(init_start),
      .init_done(lane_init_done[l]),
      .rebalance_active(rebalance_active),
      .seq_valid(seq_valid),
      .seq_window(seq_window),
      .seq_offset(seq_offset),
      .bklg_group_state(bklg_group_state),
      .pool_valid(pool_valid[l]),
      .pool_first(pool_first[l]),
      .pool_last(pool_last[l]),
      .pool_tag(pool_tag[l]),
      .pool_contrib(pool_contrib[l]),
      .pool_open(pool_open[l]),
      .meas_valid(meas_valid[l]),
      .meas_first(meas_first[l]),
      .meas_last(meas_last[l]),
      .meas_group(meas_group[l]),
      .meas_value(meas_value[l]),
      .pool_round(pool_round[l]),
      .share_slot(share_slot[l]),
      .slot_share(slot_share),
      .result_valid(result_valid[l]),
      .result_group(result_group[l]),
      .result_share(result_share[l]),
      .result_backlog(result_backlog[l]),
      .scr_req_valid(lane_scr_req_valid[l]),
      .scr_req_group(lane_scr_req_group[l]),
      .scr_grant(lane_scr_grant[l]),
      .scr_rsp_valid(lane_scr_rsp_valid[l]),
      .scr_merge_open(scr_merge_open),
      .scr_rdata(scratch_rdata),
      .lim_early_valid(lim_early_lane),
      .lim_early_sibling(2'(32'(lim_req_addr[4:2]) / LANES)),
      .lim_early_entry(lim_req_addr[11:5]),
      .lim_valid(lim_valid_lane),
      .lim_write(lim_forward_write),
      .lim_sibling(2'(32'(lim_bank) / LANES)),
      .lim_entry(lim_forward_index[9:3]),
      .lim_field(lim_forward_field),
      .lim_wdata(lim_forward_data),
      .lim_busy(lane_lim_busy[l]),
      .lim_rsp_valid(lane_lim_rsp_valid[l]),
      .lim_rsp_data(lane_lim_rsp_data[l]),
      .mnt_valid(mnt_valid_lane),
      .mnt_op(mnt_op_lane),
      .mnt_ready(mnt_ready_lane),
      .rpt_valid(rpt_valid_lane),
      .rpt_debit(rpt_debit_lane),
      .rpt_entry(rpt_entry_lane),
      .rpt_owner(rpt_owner_lane),
      .rpt_word(rpt_word_lane),
      .dq_issue_valid(dq_issue_valid_lane),
      .dq_issue_entry(dq_issue_entry_lane),
      .dq_next_valid(dq_next_valid_lane),
      .dq_next_entry(dq_next_entry_lane),
      .merge_valid(merge_valid_lane),
      .merge_min_rate(merge_min_rate_lane),
      .merge_max_rate(merge_max_rate_lane),
      .est_ce(est_ce_lane),
      .est_we(est_we_lane),
      .est_addr(est_addr_lane),
      .est_wdata(est_wdata_lane),
      .est_rdata(est_rdata_lane)
    );
  end

  // adder tree over the lanes
  logic group_meas_valid;
  logic [6:0] group_meas_group;
  logic [17:0] group_meas_sum;

  lane_sum #(
    .LANES(LANES)
  ) u_lane_sum (
    .clk(clk),
    .rst(rst),
    .pool_valid(pool_valid[0]),
    .pool_first(pool_first[0]),
    .pool_last(pool_last[0]),
    .pool_round(pool_round[0]),
    .pool_tag(pool_tag[0]),
    .pool_contrib(pool_contrib),
    .pool_open(pool_open),
    .share_slot(share_slot[0]),
    .slot_share(slot_share),
    .meas_valid(meas_valid[0]),
    .meas_first(meas_first[0]),
    .meas_last(meas_last[0]),
    .meas_group(meas_group[0]),
    .meas_value(meas_value),
    .group_meas_valid(group_meas_valid),
    .group_meas_group(group_meas_group),
    .group_meas_sum(group_meas_sum)
  );

  // group and class levels
  group_engine #(
    .LANES(LANES)
  ) u_group_engine (
    .clk(clk),
    .rst(rst),
    .ewma_shift(ewma_shift),
    .init_start(init_start),
    .init_done(engine_init_done),
    .rebalance_active(rebalance_active),
    .engine_done(engine_done),
    .group_meas_valid(group_meas_valid),
    .group_meas_group(group_meas_group),
    .group_meas_sum(group_meas_sum),
    .result_valid(result_valid[0]),
    .result_group(result_group[0]),
    .result_share(result_share[0]),
    .result_backlog(group_backlog),
    .bklg_group_any(bklg_group_any),
    .bklg_class_any(bklg_class_any),
    .scr_ce(scratch_ce),
    .scr_we(scratch_we),
    .scr_addr(scratch_addr),
    .scr_wdata(scratch_wdata),
    .lane_scr_req_valid(lane_scr_req_valid),
    .lane_scr_req_group(lane_scr_req_group),
    .lane_scr_grant(lane_scr_grant),
    .lane_scr_rsp_valid(lane_scr_rsp_valid),
    .scr_merge_open(scr_merge_open),
    .scr_rdata(scratch_rdata),
    .glim_ce(glim_ce),
    .glim_we(glim_we),
    .glim_addr(glim_addr),
    .glim_wdata(glim_wdata),
    .glim_rdata(glim_rdata),
    .mnt_valid(mnt_valid[GROUP]),
    .mnt_op(mnt_op[GROUP]),
    .mnt_ready(mnt_ready[GROUP]),
    .dq_issue_valid(dq_issue_valid[GROUP]),
    .dq_issue_entry(dq_issue_entry[GROUP]),
    .dq_next_valid(dq_next_valid[GROUP]),
    .dq_next_entry(dq_next_entry[GROUP]),
    .merge_valid(merge_valid[GROUP]),
    .merge_min_rate(merge_min_rate[GROUP]),
    .merge_max_rate(merge_max_rate[GROUP]),
    .cls_rate_valid(cls_rate_valid),
    .cls_rate_node(cls_rate_node),
    .cls_min_rate(cls_min_rate),
    .cls_max_rate(cls_max_rate),
    .lim_early_valid(lim_accept && lim_req_addr[12:9] == 4'b1000),
    .lim_early_index(lim_req_addr[8:2]),
    .lim_valid(lim_forward && (lim_forward_group || lim_forward_class)),
    .lim_write(lim_forward_write),
    .lim_class(lim_forward_class),
    .lim_index(lim_forward_index[6:0]),
    .lim_field(lim_forward_field),
    .lim_wdata(lim_forward_data),
    .lim_busy(engine_lim_busy),
    .lim_rsp_valid(engine_lim_rsp_valid),
    .lim_rsp_data(engine_lim_rsp_data)
  );

endmodule
