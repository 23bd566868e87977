module debit
  import rrb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic enable,
  input  logic init_start,
  output logic init_done,

  input  logic deq_valid,
  output logic deq_ready,
  input  logic [9:0] deq_tenant,
  input  logic [6:0] deq_group,
  input  logic [2:0] deq_class,
  input  logic deq_port,
  input  logic [LENGTH_W-1:0] deq_length,
  output logic tree_error,
  output logic [STAMP_W-1:0] now,

  input  logic [LENGTH_W-1:0] max_frame,
  input  logic [DEPTH_W-1:0] depth_tenant_min,
  input  logic [DEPTH_W-1:0] depth_tenant_max,
  input  logic [DEPTH_W-1:0] depth_group_min,
  input  logic [DEPTH_W-1:0] depth_group_max,

  input  logic [8:0] mnt_valid,
  input  maint_op_t [8:0] mnt_op,
  output logic [8:0] mnt_ready,
  input  logic [8:0] cfg_mnt_valid,
  input  maint_op_t [8:0] cfg_mnt_op,
  output logic [8:0] cfg_mnt_ready,

  output logic [8:0] rpt_valid,
  output logic [8:0] rpt_debit,
  output logic [8:0][6:0] rpt_entry,
  output logic [8:0][1:0] rpt_owner,
  output bucket_t [8:0] rpt_word,

  output logic [8:0] dq_issue_valid,
  output logic [8:0][6:0] dq_issue_entry,
  output logic [8:0] dq_next_valid,
  output logic [8:0][6:0] dq_next_entry,
  input  logic [8:0] merge_valid,
  input  logic [8:0][RATE_W-1:0] merge_min_rate,
  input  logic [8:0][RATE_W-1:0] merge_max_rate,

  output logic [8:0] mem_ren,
  output logic [8:0][6:0] mem_raddr,
  input  bucket_t [8:0] mem_rdata,
  output logic [8:0] mem_wen,
  output logic [8:0][6:0] mem_waddr,
  output bucket_t [8:0] mem_wdata,

  output logic cls_deq_valid,
  output logic [3:0] cls_deq_node,
  output logic [LENGTH_W-1:0] cls_deq_length,

  output logic [7:0] ten_chg_valid,
  output logic [7:0][6:0] ten_chg_entry,
  output logic [7:0][1:0] ten_chg_state,
  output logic [7:0][1:0] ten_chg_cause,
  output logic grp_chg_valid,
  output logic [6:0] grp_chg_entry,
  output logic [1:0] grp_chg_state,
  output logic [1:0] grp_chg_cause,
  output logic [7:0] wake_valid,
  output logic [3:0] wake_class,
  output logic [7:0][1:0] wake_state
);

  localparam int GROUP_MEMORY = 8;

  typedef struct packed {
    logic [9:0] tenant;
    logic [6:0] group;
    logic [2:0] class_node;
    logic port;
    logic [LENGTH_W-1:0] length;
  } event_t;

  // cycle counter
  always_ff @(posedge clk) begin
    now <= now + STAMP_W'(1);
    if (rst) begin
      now <= '0;
    end
  end

  // acceptance cycle of the operations in D2 and D5
  logic [STAMP_W-1:0] stamp_d2;
  logic [STAMP_W-1:0] stamp_d3;
  logic [STAMP_W-1:0] stamp_d4;
  logic [STAMP_W-1:0] stamp_d5;

  always_ff @(posedge clk) begin
    stamp_d2 <= now;
    stamp_d3 <= stamp_d2;
    stamp_d4 <= stamp_d3;
    stamp_d5 <= stamp_d4;
  end

  // initialization, one entry of every memory a cycle; the pipelines write each entry a cycle later
  logic init_writing;
  logic init_finish;
  logic [6:0] init_entry;

  always_ff @(posedge clk) begin
    init_finish <= 1'b0;
    if (init_start) begin
      init_writing <= 1'b1;
      init_entry <= '0;
      init_done <= 1'b0;
    end else if (init_writing) begin
      init_entry <= init_entry + 7'd1;
      if (init_entry == 7'd127) begin
        init_writing <= 1'b0;
        init_finish <= 1'b1;
      end
    end else if (init_finish) begin
      init_done <= 1'b1;
    end
    if (rst) begin
      init_writing <= 1'b0;
      init_finish <= 1'b0;
      init_entry <= '0;
      init_done <= 1'b0;
    end
  end

  logic flush;
  logic idle;

  // an operation issued in the cycle of init_start is cleared by the flush at its end
  assign flush = init_start || init_writing || init_finish;
  assign idle = !init_done;

  // input register and one skid entry; the input register loads whenever deq_ready is high, so that the
  // late deq_valid reaches only its valid bit
  typedef struct packed {
    logic [9:0] tenant;
    logic [LENGTH_W-1:0] length;
    logic mismatch;
    logic [7:0] bank;
  } head_t;

  logic steal_arm_next;
  logic steal_now;
  event_t landing;
  logic landing_valid;
  event_t landing_next;
  logic landing_valid_next;
  logic spare_valid;
  logic spare_valid_next;
  head_t head;
  head_t head_next;
  logic issue_next;
  head_t landing_head;
  head_t landing_next_head;
  logic head_valid;
  logic steal_arm;
  logic init_done_next;
  logic issue_open;
  event_t incoming;
  logic issue;

  function automatic head_t head_of(input event_t event_in);
    head_t result;
    result.tenant = event_in.tenant;
    result.length = event_in.length;
    result.mismatch = (event_in.group != event_in.tenant[9:3]) || (event_in.class_node != event_in.tenant[8:6]) || (event_in.port != event_in.tenant[9]);
    result.bank = 8'b1 << event_in.tenant[2:0];
    return result;
  endfunction

  // the head register holds the older entry while spare_valid is set, else a copy of the input register;
  // its valid bit and the issue condition are flops of their own, so that the reads leave from flops
  always_comb begin
    if (rst || init_start) begin
      init_done_next = 1'b0;
    end else begin
      init_done_next = init_done || init_finish;
    end
    incoming.tenant = deq_tenant;
    incoming.group = deq_group;
    incoming.class_node = deq_class;
    incoming.port = deq_port;
    incoming.length = deq_length;
    issue = head_valid && issue_open;
    if (spare_valid) begin
      spare_valid_next = !issue || landing_valid;
    end else begin
      spare_valid_next = landing_valid && !issue;
    end
    if (deq_ready) begin
      landing_next = incoming;
      landing_valid_next = deq_valid;
    end else begin
      landing_next = landing;
      landing_valid_next = landing_valid && !(issue || !spare_valid);
    end
    landing_head = head_of(landing);
    landing_next_head = head_of(landing_next);
    if (!spare_valid_next) begin
      head_next = landing_next_head;
    end else if ((spare_valid && issue) || !spare_valid) begin
      head_next = landing_head;
    end else begin
      head_next = head;
    end
    issue_next = (spare_valid_next || landing_valid_next) && !steal_arm && init_done_next && !flush;
  end

  always_ff @(posedge clk) begin
    landing <= landing_next;
    landing_valid <= landing_valid_next;
    head <= head_next;
    spare_valid <= spare_valid_next;
    head_valid <= spare_valid_next || landing_valid_next;
    deq_ready <= enable && !idle && !init_start && !steal_arm_next && !spare_valid_next;
    steal_arm <= steal_arm_next;
    issue_open <= !steal_arm && init_done_next;
    if (rst || flush) begin
      landing_valid <= 1'b0;
      spare_valid <= 1'b0;
      head_valid <= 1'b0;
      deq_ready <= 1'b0;
    end
    if (rst) begin
      steal_arm <= 1'b0;
      issue_open <= 1'b0;
    end
  end

  // tree check
  always_ff @(posedge clk) begin
    tree_error <= issue && head.mismatch;
    if (rst) begin
      tree_error <= 1'b0;
    end
  end

  assign cls_deq_valid = issue;
  assign cls_deq_node = head.tenant[9:6];
  assign cls_deq_length = head.length;

  // issue to the tenant bank and the group memory, D1; the memory selects, read enables and addresses are
  // decided a cycle ahead from the next head and the next waiting operations, because the macro pins and
  // dq_issue_valid leave little time after the edge
  logic [8:0] dq_use;
  logic [8:0] grant_valid;
  maint_op_t [8:0] grant_op;
  logic [8:0] next_waiting;
  logic [8:0][6:0] next_entry;
  logic [8:0] op_valid;
  logic [8:0][6:0] op_entry;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 9; m++) begin
      logic dq_use_next;
      dq_use_next = issue_next && ((m == GROUP_MEMORY) || head_next.bank[m % 8]);
      dq_use[m] <= dq_use_next;
      op_valid[m] <= dq_use_next || (next_waiting[m] && init_done_next);
      op_entry[m] <= dq_use_next ? head_next.tenant[9:3] : next_entry[m];
    end
    if (rst) begin
      dq_use <= '0;
      op_valid <= '0;
    end
  end

  assign dq_issue_valid = dq_use;

  // the dequeue of the next cycle, announced to the rebalance merge reads
  always_comb begin
    for (int m = 0; m < 9; m++) begin
      dq_next_valid[m] = issue_next && ((m == GROUP_MEMORY) || head_next.bank[m % 8]);
      dq_next_entry[m] = head_next.tenant[9:3];
    end
  end

  assign mem_ren = op_valid;
  assign mem_raddr = op_entry;

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      dq_issue_entry[m] = head.tenant[9:3];
    end
  end

  slot_arbiter #(
    .MEMORIES(9)
  ) u_arbiter (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .hold(idle),
    .hold_next(!init_done_next),
    .dq_use(dq_use),
    .mnt_valid(mnt_valid),
    .mnt_op(mnt_op),
    .mnt_ready(mnt_ready),
    .cfg_mnt_valid(cfg_mnt_valid),
    .cfg_mnt_op(cfg_mnt_op),
    .cfg_mnt_ready(cfg_mnt_ready),
    .grant_valid(grant_valid),
    .grant_op(grant_op),
    .steal_arm_next(steal_arm_next),
    .steal_now(steal_now),
    .next_waiting(next_waiting),
    .next_entry(next_entry)
  );

  // bucket pipelines, eight tenant banks and the group memory; the caps are registered here because they
  // fan out to all nine
  logic [TOKEN_W-1:0] cap_tenant_min;
  logic [TOKEN_W-1:0] cap_tenant_max;
  logic [TOKEN_W-1:0] cap_group_min;
  logic [TOKEN_W-1:0] cap_group_max;
  logic [LENGTH_W+3:0] frame;

  always_ff @(posedge clk) begin
    cap_tenant_min <= TOKEN_W'({depth_tenant_min, 4'b0000});
    cap_tenant_max <= TOKEN_W'({depth_tenant_max, 4'b0000});
    cap_group_min <= TOKEN_W'({depth_group_min, 4'b0000});
    cap_group_max <= TOKEN_W'({depth_group_max, 4'b0000});
    frame <= {max_frame, 4'b0000};
  end

  logic [8:0] pipe_wen;
  logic [8:0][6:0] pipe_waddr;
  bucket_t [8:0] pipe_wdata;
  logic [8:0] chg_valid;
  logic [8:0][1:0] chg_state;
  logic [8:0][1:0] chg_cause;
  logic group_d5_writes;
  logic [6:0] group_d5_entry;
  logic [1:0] group_woken;

  for (genvar m = 0; m < 9; m++) begin : g_pipe
    logic d5_writes;
    logic [6:0] d5_entry;

    bucket_pipe #(
      .COUNTS(m != GROUP_MEMORY)
    ) u_pipe (
      .clk(clk),
      .rst(rst),
      .flush(flush),
      .stamp_d2(stamp_d2),
      .stamp_d5(stamp_d5),
      .cap_min((m == GROUP_MEMORY) ? cap_group_min : cap_tenant_min),
      .cap_max((m == GROUP_MEMORY) ? cap_group_max : cap_tenant_max),
      .frame(frame),
      .init_write(init_writing),
      .init_entry(init_entry),
      .op_valid(op_valid[m]),
      .op_debit(dq_use[m]),
      .op_entry(op_entry[m]),
      .op_length(head.length),
      .op_maint(grant_op[m]),
      .op_granted(grant_valid[m]),
      .rdata(mem_rdata[m]),
      .merge_valid(merge_valid[m]),
      .merge_min_rate(merge_min_rate[m]),
      .merge_max_rate(merge_max_rate[m]),
      .d5_writes(d5_writes),
      .d5_entry(d5_entry),
      .woken((m == GROUP_MEMORY) ? group_woken : 2'b00),
      .wen(pipe_wen[m]),
      .waddr(pipe_waddr[m]),
      .wdata(pipe_wdata[m]),
      .rpt_valid(rpt_valid[m]),
      .rpt_debit(rpt_debit[m]),
      .rpt_entry(rpt_entry[m]),
      .rpt_owner(rpt_owner[m]),
      .rpt_word(rpt_word[m]),
      .chg_valid(chg_valid[m]),
      .chg_state(chg_state[m]),
      .chg_cause(chg_cause[m])
    );

    if (m == GROUP_MEMORY) begin : g_group
      assign group_d5_writes = d5_writes;
      assign group_d5_entry = d5_entry;
    end
  end

  group_wake u_wake (
    .clk(clk),
    .rst(rst),
    .flush(flush),
    .now(now),
    .frame(frame),
    .d5_writes(group_d5_writes),
    .d5_entry(group_d5_entry),
    .woken(group_woken),
    .d6_writes(pipe_wen[GROUP_MEMORY]),
    .d6_entry(pipe_waddr[GROUP_MEMORY]),
    .d6_word(pipe_wdata[GROUP_MEMORY]),
    .wake_valid(wake_valid),
    .wake_class(wake_class),
    .wake_state(wake_state)
  );

  assign mem_wen = pipe_wen;
  assign mem_waddr = pipe_waddr;
  assign mem_wdata = pipe_wdata;

  // eligibility changes
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      ten_chg_valid[b] = chg_valid[b];
      ten_chg_entry[b] = rpt_entry[b];
      ten_chg_state[b] = chg_state[b];
      ten_chg_cause[b] = chg_cause[b];
    end
    grp_chg_valid = chg_valid[GROUP_MEMORY];
    grp_chg_entry = rpt_entry[GROUP_MEMORY];
    grp_chg_state = chg_state[GROUP_MEMORY];
    grp_chg_cause = chg_cause[GROUP_MEMORY];
  end

endmodule
