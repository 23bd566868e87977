module rrb
  import rrb_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,

  // scheduler and queue manager
  input  logic deq_valid,
  output logic deq_ready,
  input  logic [9:0] deq_tenant,
  input  logic [6:0] deq_group,
  input  logic [2:0] deq_class,
  input  logic deq_port,
  input  logic [14:0] deq_length,
  input  logic bklg_valid,
  input  logic [9:0] bklg_tenant,
  input  logic [1:0] bklg_state,
  output logic elig_valid,
  input  logic elig_ready,
  output logic [15:0] elig_data,

  // register ring
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic [31:0] ring_out_data,

  // test
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en,
  input  logic scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  localparam int MACROS = 28;

  // resets and modes
  logic test_mode;
  logic core_rst_early_n;
  logic core_rst_n;
  logic core_rst;
  logic core_rst_q;
  logic ring_rst_sync_n;
  logic tap_rst_n;

  // initialization
  logic init_start;
  logic debit_init_done;
  logic class_init_done;
  logic rebalance_init_done;
  logic core_ready;
  logic enable;

  // configuration
  logic [14:0] max_frame;
  logic [DEPTH_W-1:0] depth_tenant_min;
  logic [DEPTH_W-1:0] depth_tenant_max;
  logic [DEPTH_W-1:0] depth_group_min;
  logic [DEPTH_W-1:0] depth_group_max;
  logic [DEPTH_W-1:0] depth_class_min;
  logic [DEPTH_W-1:0] depth_class_max;
  logic [2:0] ewma_shift;
  logic rebalance_enable;
  logic sweep_enable;
  logic tree_error;

  // maintenance interface
  logic [8:0] mnt_valid;
  maint_op_t [8:0] mnt_op;
  logic [8:0] mnt_ready;
  logic [8:0] cfg_mnt_valid;
  maint_op_t [8:0] cfg_mnt_op;
  logic [8:0] cfg_mnt_ready;
  logic [8:0] rpt_valid;
  logic [8:0] rpt_debit;
  logic [8:0][6:0] rpt_entry;
  logic [8:0][1:0] rpt_owner;
  bucket_t [8:0] rpt_word;
  logic [8:0] dq_issue_valid;
  logic [8:0][6:0] dq_issue_entry;
  logic [8:0] dq_next_valid;
  logic [8:0][6:0] dq_next_entry;
  logic [8:0] merge_valid;
  logic [8:0][RATE_W-1:0] merge_min_rate;
  logic [8:0][RATE_W-1:0] merge_max_rate;

  // bucket memories, index 8 is the group memory
  logic [8:0] mem_ren;
  logic [8:0][6:0] mem_raddr;
  bucket_t [8:0] mem_rdata;
  logic [8:0] mem_wen;
  logic [8:0][6:0] mem_waddr;
  bucket_t [8:0] mem_wdata;

  // estimator, group limits and scratch memories
  logic [7:0] est_ce;
  logic [7:0] est_we;
  logic [7:0][6:0] est_addr;
  estimator_t [7:0] est_wdata;
  estimator_t [7:0] est_rdata;
  logic glim_ce;
  logic glim_we;
  logic [6:0] glim_addr;
  logic [63:0] glim_wdata;
  logic [63:0] glim_rdata;
  logic scratch_ce;
  logic scratch_we;
  logic [6:0] scratch_addr;
  logic [63:0] scratch_wdata;
  logic [63:0] scratch_rdata;

  // class nodes
  logic cls_deq_valid;
  logic [3:0] cls_deq_node;
  logic [LENGTH_W-1:0] cls_deq_length;
  logic cls_rate_valid;
  logic [3:0] cls_rate_node;
  logic [RATE_W-1:0] cls_min_rate;
  logic [RATE_W-1:0] cls_max_rate;
  logic [3:0] cls_read_node;
  logic signed [TOKEN_W-1:0] cls_read_min_tokens;
  logic signed [TOKEN_W-1:0] cls_read_max_tokens;
  logic [RATE_W-1:0] cls_read_min_rate;
  logic [RATE_W-1:0] cls_read_max_rate;
  logic cls_read_min_ok;
  logic cls_read_max_ok;

  // eligibility changes
  logic [7:0] ten_chg_valid;
  logic [7:0][6:0] ten_chg_entry;
  logic [7:0][1:0] ten_chg_state;
  logic [7:0][1:0] ten_chg_cause;
  logic grp_chg_valid;
  logic [6:0] grp_chg_entry;
  logic [1:0] grp_chg_state;
  logic [1:0] grp_chg_cause;
  logic [7:0] wake_valid;
  logic [3:0] wake_class;
  logic [7:0][1:0] wake_state;
  logic [CLASSES-1:0] cls_chg_valid;
  logic [CLASSES-1:0][1:0] cls_chg_state;
  logic [CLASSES-1:0][1:0] cls_chg_cause;

  // backlog
  logic [6:0] bklg_group_sel;
  logic [15:0] bklg_group_state;
  logic [GROUPS-1:0] bklg_group_any;
  logic [CLASSES-1:0] bklg_class_any;

  // rebalance status and limits access
  logic rebalance_active;
  logic [15:0] rebalance_count;
  logic [15:0] rebalance_cycles;
  logic lim_req_valid;
  logic lim_req_write;
  logic [12:0] lim_req_addr;
  logic [15:0] lim_req_wdata;
  logic lim_req_ready;
  logic lim_rsp_valid;
  logic [31:0] lim_rsp_data;

  // ring hand-off
  logic ring_req;
  logic ring_req_write;
  logic [19:0] ring_req_addr;
  logic [20:0] ring_req_wdata;
  logic ring_ack;
  logic ring_rsp_error;
  logic [31:0] ring_rsp_data;
  logic core_up;

  // mbist
  logic mbist_start;
  logic mbist_done;
  logic [MACROS-1:0] mbist_fail;
  logic mbist_exit;
  logic test_active;
  logic test_ren;
  logic test_wen;
  logic [6:0] test_addr;
  logic test_data;
  logic [MACROS-1:0][63:0] macro_rdata;

  assign scan_out = '0;

  // reset synchronizers
  reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_early_n(core_rst_early_n),
    .rst_n(core_rst_n)
  );

  reset_sync #(
    .ASYNC_ASSERT(1'b1)
  ) u_ring_reset (
    .clk(ring_clk),
    .rst_in_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_early_n(),
    .rst_n(ring_rst_sync_n)
  );

  // the tap is off the scan chains, so its reset needs no bypass
  reset_sync #(
    .ASYNC_ASSERT(1'b1)
  ) u_tap_reset (
    .clk(tck),
    .rst_in_n(trst_n),
    .test_mode(1'b0),
    .rst_early_n(),
    .rst_n(tap_rst_n)
  );

  assign core_rst = !core_rst_n;

  // initialization after the core reset and after mbist
  always_ff @(posedge clk) begin
    core_rst_q <= core_rst;
  end

  assign init_start = (core_rst_q && !core_rst) || mbist_exit;

  // init_done of an owner may still be high in the cycle of init_start
  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= debit_init_done && class_init_done && rebalance_init_done && !init_start && !test_active;
    end
  end

  assign enable = core_rst_early_n && core_ready;

  // dequeue pipelines and bucket memories
  debit u_debit (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .enable(enable),
    .init_start(init_start),
    .init_done(debit_init_done),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_tenant(deq_tenant),
    .deq_group(deq_group),
    .deq_class(deq_class),
    .deq_port(deq_port),
    .deq_length(deq_length),
    .tree_error(tree_error),
    .now(),
    .max_frame(max_frame),
    .depth_tenant_min(depth_tenant_min),
    .depth_tenant_max(depth_tenant_max),
    .depth_group_min(depth_group_min),
    .depth_group_max(depth_group_max),
    .mnt_valid(mnt_valid),
    .mnt_op(mnt_op),
    .mnt_ready(mnt_ready),
    .cfg_mnt_valid(cfg_mnt_valid),
    .cfg_mnt_op(cfg_mnt_op),
    .cfg_mnt_ready(cfg_mnt_ready),
    .rpt_valid(rpt_valid),
    .rpt_debit(rpt_debit),
    .rpt_entry(rpt_entry),
    .rpt_owner(rpt_owner),
    .rpt_word(rpt_word),
    .dq_issue_valid(dq_issue_valid),
    .dq_issue_entry(dq_issue_entry),
    .dq_next_valid(dq_next_valid),
    .dq_next_entry(dq_next_entry),
    .merge_valid(merge_valid),
    .merge_min_rate(merge_min_rate),
    .merge_max_rate(merge_max_rate),
    .mem_ren(mem_ren),
    .mem_raddr(mem_raddr),
    .mem_rdata(mem_rdata),
    .mem_wen(mem_wen),
    .mem_waddr(mem_waddr),
    .mem_wdata(mem_wdata),
    .cls_deq_valid(cls_deq_valid),
    .cls_deq_node(cls_deq_node),
    .cls_deq_length(cls_deq_length),
    .ten_chg_valid(ten_chg_valid),
    .ten_chg_entry(ten_chg_entry),
    .ten_chg_state(ten_chg_state),
    .ten_chg_cause(ten_chg_cause),
    .grp_chg_valid(grp_chg_valid),
    .grp_chg_entry(grp_chg_entry),
    .grp_chg_state(grp_chg_state),
    .grp_chg_cause(grp_chg_cause),
    .wake_valid(wake_valid),
    .wake_class(wake_class),
    .wake_state(wake_state)
  );

  class_state u_class (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .init_start(init_start),
    .init_done(class_init_done),
    .max_frame(max_frame),
    .depth_class_min(depth_class_min),
    .depth_class_max(depth_class_max),
    .cls_deq_valid(cls_deq_valid),
    .cls_deq_node(cls_deq_node),
    .cls_deq_length(cls_deq_length),
    .cls_rate_valid(cls_rate_valid),
    .cls_rate_node(cls_rate_node),
    .cls_min_rate(cls_min_rate),
    .cls_max_rate(cls_max_rate),
    .cls_read_node(cls_read_node),
    .cls_read_min_tokens(cls_read_min_tokens),
    .cls_read_max_tokens(cls_read_max_tokens),
    .cls_read_min_rate(cls_read_min_rate),
    .cls_read_max_rate(cls_read_max_rate),
    .cls_read_min_ok(cls_read_min_ok),
    .cls_read_max_ok(cls_read_max_ok),
    .cls_chg_valid(cls_chg_valid),
    .cls_chg_state(cls_chg_state),
    .cls_chg_cause(cls_chg_cause)
  );

  backlog u_backlog (
    .clk(clk),
    .rst(core_rst),
    .enable(enable),
    .bklg_valid(bklg_valid),
    .bklg_tenant(bklg_tenant),
    .bklg_state(bklg_state),
    .bklg_group_sel(bklg_group_sel),
    .bklg_group_state(bklg_group_state),
    .bklg_group_any(bklg_group_any),
    .bklg_class_any(bklg_class_any)
  );

  elig_queue u_elig (
    .clk(clk),
    .rst(core_rst),
    .enable(enable),
    .ten_chg_valid(ten_chg_valid),
    .ten_chg_entry(ten_chg_entry),
    .ten_chg_state(ten_chg_state),
    .ten_chg_cause(ten_chg_cause),
    .grp_chg_valid(grp_chg_valid),
    .grp_chg_entry(grp_chg_entry),
    .grp_chg_state(grp_chg_state),
    .grp_chg_cause(grp_chg_cause),
    .wake_valid(wake_valid),
    .wake_class(wake_class),
    .wake_state(wake_state),
    .cls_chg_valid(cls_chg_valid),
    .cls_chg_state(cls_chg_state),
    .cls_chg_cause(cls_chg_cause),
    .elig_valid(elig_valid),
    .elig_ready(elig_ready),
    .elig_data(elig_data)
  );

  rebalance #(
    .LANES(LANES)
  ) u_rebalance (
    .clk(clk),
    .rst(core_rst),
    .init_start(init_start),
    .init_done(rebalance_init_done),
    .ewma_shift(ewma_shift),
    .rebalance_enable(rebalance_enable),
    .sweep_enable(sweep_enable),
    .mnt_valid(mnt_valid),
    .mnt_op(mnt_op),
    .mnt_ready(mnt_ready),
    .rpt_valid(rpt_valid),
    .rpt_debit(rpt_debit),
    .rpt_entry(rpt_entry),
    .rpt_owner(rpt_owner),
    .rpt_word(rpt_word),
    .dq_issue_valid(dq_issue_valid),
    .dq_issue_entry(dq_issue_entry),
    .dq_next_valid(dq_next_valid),
    .dq_next_entry(dq_next_entry),
    .merge_valid(merge_valid),
    .merge_min_rate(merge_min_rate),
    .merge_max_rate(merge_max_rate),
    .bklg_group_sel(bklg_group_sel),
    .bklg_group_state(bklg_group_state),
    .bklg_group_any(bklg_group_any),
    .bklg_class_any(bklg_class_any),
    .cls_rate_valid(cls_rate_valid),
    .cls_rate_node(cls_rate_node),
    .cls_min_rate(cls_min_rate),
    .cls_max_rate(cls_max_rate),
    .lim_req_valid(lim_req_valid),
    .lim_req_write(lim_req_write),
    .lim_req_addr(lim_req_addr),
    .lim_req_wdata(lim_req_wdata),
    .lim_req_ready(lim_req_ready),
    .lim_rsp_valid(lim_rsp_valid),
    .lim_rsp_data(lim_rsp_data),
    .rebalance_active(rebalance_active),
    .rebalance_count(rebalance_count),
    .rebalance_cycles(rebalance_cycles),
    .est_ce(est_ce),
    .est_we(est_we),
    .est_addr(est_addr),
    .est_wdata(est_wdata),
    .est_rdata(est_rdata),
    .glim_ce(glim_ce),
    .glim_we(glim_we),
    .glim_addr(glim_addr),
    .glim_wdata(glim_wdata),
    .glim_rdata(glim_rdata),
    .scratch_ce(scratch_ce),
    .scratch_we(scratch_we),
    .scratch_addr(scratch_addr),
    .scratch_wdata(scratch_wdata),
    .scratch_rdata(scratch_rdata)
  );

  // memories
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_1r1w_128x64 u_bucket_lo (
      .clk(clk),
      .ren(mem_ren[b]),
      .raddr(mem_raddr[b]),
      .rdata(mem_rdata[b][63:0]),
      .wen(mem_wen[b]),
      .waddr(mem_waddr[b]),
      .wdata(mem_wdata[b][63:0]),
      .test_active(test_active),
      .test_ren(test_ren),
      .test_wen(test_wen),
      .test_addr(test_addr),
      .test_data(test_data)
    );

    sram_1r1w_128x64 u_bucket_hi (
      .clk(clk),
      .ren(mem_ren[b]),
      .raddr(mem_raddr[b]),
      .rdata(mem_rdata[b][127:64]),
      .wen(mem_wen[b]),
      .waddr(mem_waddr[b]),
      .wdata(mem_wdata[b][127:64]),
      .test_active(test_active),
      .test_ren(test_ren),
      .test_wen(test_wen),
      .test_addr(test_addr),
      .test_data(test_data)
    );

    sram_sp_128x64 u_estimator (
      .clk(clk),
      .ce(est_ce[b]),
      .we(est_we[b]),
      .addr(est_addr[b]),
      .wdata(est_wdata[b]),
      .rdata(est_rdata[b]),
      .test_active(test_active),
      .test_ren(test_ren),
      .test_wen(test_wen),
      .test_addr(test_addr),
      .test_data(test_data)
    );

    assign macro_rdata[2*b] = mem_rdata[b][63:0];
    assign macro_rdata[2*b+1] = mem_rdata[b][127:64];
    assign macro_rdata[18+b] = est_rdata[b];
  end

  sram_1r1w_128x64 u_group_lo (
    .clk(clk),
    .ren(mem_ren[8]),
    .raddr(mem_raddr[8]),
    .rdata(mem_rdata[8][63:0]),
    .wen(mem_wen[8]),
    .waddr(mem_waddr[8]),
    .wdata(mem_wdata[8][63:0]),
    .test_active(test_active),
    .test_ren(test_ren),
    .test_wen(test_wen),
    .test_addr(test_addr),
    .test_data(test_data)
  );

  sram_1r1w_128x64 u_group_hi (
    .clk(clk),
    .ren(mem_ren[8]),
    .raddr(mem_raddr[8]),
    .rdata(mem_rdata[8][127:64]),
    .wen(mem_wen[8]),
    .waddr(mem_waddr[8]),
    .wdata(mem_wdata[8][127:64]),
    .test_active(test_active),
    .test_ren(test_ren),
    .test_wen(test_wen),
    .test_addr(test_addr),
    .test_data(test_data)
  );

  sram_sp_128x64 u_group_limits (
    .clk(clk),
    .ce(glim_ce),
    .we(glim_we),
    .addr(glim_addr),
    .wdata(glim_wdata),
    .rdata(glim_rdata),
    .test_active(test_active),
    .test_ren(test_ren),
    .test_wen(test_wen),
    .test_addr(test_addr),
    .test_data(test_data)
  );

  sram_sp_128x64 u_scratch (
    .clk(clk),
    .ce(scratch_ce),
    .we(scratch_we),
    .addr(scratch_addr),
    .wdata(scratch_wdata),
    .rdata(scratch_rdata),
    .test_active(test_active),
    .test_ren(test_ren),
    .test_wen(test_wen),
    .test_addr(test_addr),
    .test_data(test_data)
  );

  assign macro_rdata[16] = mem_rdata[8][63:0];
  assign macro_rdata[17] = mem_rdata[8][127:64];
  assign macro_rdata[26] = glim_rdata;
  assign macro_rdata[27] = scratch_rdata;

  // configuration and register ring
  cfg #(
    .LANES(LANES)
  ) u_cfg (
    .clk(clk),
    .rst(core_rst),
    .req(ring_req),
    .req_write(ring_req_write),
    .req_addr(ring_req_addr),
    .req_wdata(ring_req_wdata),
    .ack(ring_ack),
    .rsp_error(ring_rsp_error),
    .rsp_data(ring_rsp_data),
    .core_up(core_up),
    .init_done(core_ready),
    .rebalance_active(rebalance_active),
    .rebalance_count(rebalance_count),
    .rebalance_cycles(rebalance_cycles),
    .tree_error(tree_error),
    .max_frame(max_frame),
    .depth_tenant_min(depth_tenant_min),
    .depth_tenant_max(depth_tenant_max),
    .depth_group_min(depth_group_min),
    .depth_group_max(depth_group_max),
    .depth_class_min(depth_class_min),
    .depth_class_max(depth_class_max),
    .ewma_shift(ewma_shift),
    .rebalance_enable(rebalance_enable),
    .sweep_enable(sweep_enable),
    .cfg_mnt_valid(cfg_mnt_valid),
    .cfg_mnt_op(cfg_mnt_op),
    .cfg_mnt_ready(cfg_mnt_ready),
    .rpt_valid(rpt_valid),
    .rpt_debit(rpt_debit),
    .rpt_owner(rpt_owner),
    .rpt_word(rpt_word),
    .cls_read_node(cls_read_node),
    .cls_read_min_tokens(cls_read_min_tokens),
    .cls_read_max_tokens(cls_read_max_tokens),
    .cls_read_min_rate(cls_read_min_rate),
    .cls_read_max_rate(cls_read_max_rate),
    .cls_read_min_ok(cls_read_min_ok),
    .cls_read_max_ok(cls_read_max_ok),
    .lim_req_valid(lim_req_valid),
    .lim_req_write(lim_req_write),
    .lim_req_addr(lim_req_addr),
    .lim_req_wdata(lim_req_wdata),
    .lim_req_ready(lim_req_ready),
    .lim_rsp_valid(lim_rsp_valid),
    .lim_rsp_data(lim_rsp_data)
  );

  ring_station u_ring (
    .ring_clk(ring_clk),
    .rst_n(ring_rst_sync_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .req(ring_req),
    .req_write(ring_req_write),
    .req_addr(ring_req_addr),
    .req_wdata(ring_req_wdata),
    .ack(ring_ack),
    .rsp_error(ring_rsp_error),
    .rsp_data(ring_rsp_data),
    .core_up(core_up)
  );

  // test access and memory bist
  tap #(
    .MACROS(MACROS)
  ) u_tap (
    .tck(tck),
    .rst_n(tap_rst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .test_mode(test_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  mbist #(
    .MACROS(MACROS)
  ) u_mbist (
    .clk(clk),
    .rst(core_rst),
    .start(mbist_start),
    .done(mbist_done),
    .fail(mbist_fail),
    .mbist_exit(mbist_exit),
    .test_active(test_active),
    .test_ren(test_ren),
    .test_wen(test_wen),
    .test_addr(test_addr),
    .test_data(test_data),
    .macro_rdata(macro_rdata)
  );

endmodule
