// The pending bit of a group may fall only at a clear, when the maintenance
// port takes a rewrite of the group, or when a merge read of the group returns,
// and in the last two cases only if the rewrite read the group's limits word
// after its latest limit or final write. A write decided in cycle n reaches the
// limits macro at the second edge after n, so a read decided in cycle n or
// earlier returns the old word. The checker watches GROUPS groups from
// first_group on.
module group_pending_check #(
  parameter int GROUPS = 128
) (
  input logic clk,
  input logic clear,
  input logic [6:0] first_group,
  input logic [GROUPS-1:0] pending,

  // writes of the limits word, in their decision cycle
  input logic config_write_valid,
  input logic [6:0] config_index,
  input logic final_write,
  input logic [6:0] final_write_group,

  // merge reads in their decision cycle, pending reads a cycle after it
  input logic merge_read,
  input logic [6:0] merge_read_group,
  input logic pending_read_valid,
  input logic [6:0] pending_read_group,

  // maintenance port
  input logic op_valid,
  input logic op_rewrite,
  input logic [6:0] op_entry,
  input logic op_ready
);

  function automatic logic [GROUPS-1:0] select(input logic valid, input logic [6:0] group);
    logic [6:0] offset;
    offset = group - first_group;
    return valid && 32'(offset) < GROUPS ? GROUPS'(1) << offset : '0;
  endfunction

  logic [GROUPS-1:0] written;
  logic [GROUPS-1:0] merge_started;
  logic [GROUPS-1:0] pending_started;
  logic [GROUPS-1:0] op_group;

  assign written = select(config_write_valid, config_index) | select(final_write, final_write_group);
  assign merge_started = select(merge_read, merge_read_group);
  assign pending_started = select(pending_read_valid, pending_read_group);
  assign op_group = select(1'b1, op_entry);

  // freshness of the reads in flight
  logic [GROUPS-1:0] written_before;
  logic [GROUPS-1:0] read_fresh;
  logic [GROUPS-1:0] merge_fresh [2];
  logic offer_held;
  logic offer_held_fresh;
  logic offer_fresh;

  // An operation newly offered at the port is taken to be the latest rewrite
  // read of its group, so an older stale one behind a newer read goes unseen.
  assign offer_fresh = offer_held ? offer_held_fresh : |(read_fresh & op_group);

  always_ff @(posedge clk) begin
    if (clear) begin
      read_fresh <= '0;
      merge_fresh[0] <= '0;
      merge_fresh[1] <= '0;
      offer_held <= 1'b0;
      offer_held_fresh <= 1'b0;
    end else begin
      read_fresh <= (read_fresh | (pending_started & ~written_before)) & ~written;
      merge_fresh[0] <= merge_started & ~written;
      merge_fresh[1] <= merge_fresh[0] & ~written;
      offer_held <= op_valid && !op_ready;
      offer_held_fresh <= offer_fresh && !(|(written & op_group));
    end
  end

  logic [GROUPS-1:0] fresh_clear;

  assign fresh_clear = (op_valid && op_ready && op_rewrite && offer_fresh ? op_group : '0) | merge_fresh[1];

  // judged one edge later, from the first clear on
  logic armed = 1'b0;
  logic judge = 1'b0;
  logic [GROUPS-1:0] pending_before;
  logic [GROUPS-1:0] fresh_clear_before;
  logic [GROUPS-1:0] lost;
  logic [GROUPS-1:0] unset;

  assign lost = pending_before & ~pending & ~fresh_clear_before;
  assign unset = written_before & ~pending;

  always_ff @(posedge clk) begin
    armed <= armed || clear;
    judge <= armed && !clear;
    pending_before <= pending;
    fresh_clear_before <= fresh_clear;
    written_before <= written;
    if (judge) begin
      assert (lost == '0)
        else $error("pending bits %h above group %0d cleared without a rewrite read after the last limit or final write", lost, first_group);
      assert (unset == '0)
        else $error("pending bits %h above group %0d not set by a limit or final write", unset, first_group);
    end
  end

endmodule
