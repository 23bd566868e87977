// Sign-off's bench may not reach inside the design, so this bind is compiled only by the
// project's own build of the bench (make bench-checked), which runs every run with it.
bind group_engine group_pending_check u_pending_check (
  .clk(clk),
  .clear(clear),
  .first_group(7'd0),
  .pending(group_pending),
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
