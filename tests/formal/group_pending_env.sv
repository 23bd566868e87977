// The group engine's inputs are free apart from the assumptions below, which
// the rebalance top guarantees, and the checker watches one group picked by a
// free constant.
module group_pending_env
  import rrb_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic init_start,
  input logic init_done,
  input logic rebalance_active,
  input logic engine_done,
  input logic lim_early_valid,
  input logic [6:0] lim_early_index,
  input logic lim_valid,
  input logic lim_class,
  input logic [6:0] lim_index,
  input logic lim_busy,

  input logic clear,
  input logic [127:0] group_pending,
  input logic config_write_valid,
  input logic [6:0] config_index,
  input logic final_write,
  input logic [6:0] final_write_group,
  input logic glim_read_merge,
  input logic [6:0] dq_issue_entry,
  input logic pending_read_valid,
  input logic [6:0] pending_read_group,
  input logic op_valid,
  input logic op_rewrite,
  input maint_op_t op_reg,
  input logic mnt_ready
);

  // held at its free initial value
  logic [6:0] watch;

  always_ff @(posedge clk) begin
    watch <= watch;
  end

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // The rebalance window closes only at engine_done, a reset or init_start.
  // A limit request is accepted only while the block is open, outside the
  // window and with no access forwarded or busy, and is forwarded in the next
  // cycle. A group access is announced a cycle early, a class access is not.
  logic open;
  logic active_before;
  logic done_before;
  logic restart_before;
  logic early_before;
  logic [6:0] early_index_before;
  logic ready_before;
  logic ready;

  assign ready = open && !rebalance_active && !lim_valid && !lim_busy;

  always_ff @(posedge clk) begin
    open <= !rst && init_done && !init_start;
    active_before <= rebalance_active;
    done_before <= engine_done;
    restart_before <= rst || init_start;
    early_before <= lim_early_valid;
    early_index_before <= lim_early_index;
    ready_before <= ready;
  end

  always_comb begin
    if (started) begin
      if (restart_before) begin
        assume (!rebalance_active && !lim_valid);
      end
      if (active_before && !rebalance_active) begin
        assume (done_before || restart_before);
      end
      if (lim_early_valid) begin
        assume (ready);
      end
      if (early_before && !restart_before) begin
        assume (lim_valid && !lim_class && lim_index == early_index_before);
      end
      if (lim_valid && !lim_class) begin
        assume (early_before);
      end
      if (lim_valid && lim_class) begin
        assume (!early_before && ready_before);
      end
    end
  end

  group_pending_check #(
    .GROUPS(1)
  ) u_check (
    .clk(clk),
    .clear(clear),
    .first_group(watch),
    .pending(group_pending[watch]),
    .config_write_valid(config_write_valid),
    .config_index(config_index),
    .final_write(final_write),
    .final_write_group(final_write_group),
    .merge_read(glim_read_merge),
    .merge_read_group(dq_issue_entry),
    .pending_read_valid(pending_read_valid),
    .pending_read_group(pending_read_group),
    .op_valid(op_valid),
    .op_rewrite(op_rewrite),
    .op_entry(op_reg.entry),
    .op_ready(mnt_ready)
  );

endmodule

bind group_engine group_pending_env u_env (
  .clk(clk),
  .rst(rst),
  .init_start(init_start),
  .init_done(init_done),
  .rebalance_active(rebalance_active),
  .engine_done(engine_done),
  .lim_early_valid(lim_early_valid),
  .lim_early_index(lim_early_index),
  .lim_valid(lim_valid),
  .lim_class(lim_class),
  .lim_index(lim_index),
  .lim_busy(lim_busy),
  .clear(clear),
  .group_pending(group_pending),
  .config_write_valid(config_write_valid),
  .config_index(config_index),
  .final_write(final_write),
  .final_write_group(final_write_group),
  .glim_read_merge(glim_read_merge),
  .dq_issue_entry(dq_issue_entry),
  .pending_read_valid(pending_read_valid),
  .pending_read_group(pending_read_group),
  .op_valid(op_valid),
  .op_rewrite(op_rewrite),
  .op_reg(op_reg),
  .mnt_ready(mnt_ready)
);
