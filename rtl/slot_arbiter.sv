module slot_arbiter
  import rrb_pkg::*;
#(
  parameter int MEMORIES = 9
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic hold,
  input  logic hold_next,

  input  logic [MEMORIES-1:0] dq_use,

  input  logic [MEMORIES-1:0] mnt_valid,
  input  maint_op_t [MEMORIES-1:0] mnt_op,
  output logic [MEMORIES-1:0] mnt_ready,

  input  logic [MEMORIES-1:0] cfg_mnt_valid,
  input  maint_op_t [MEMORIES-1:0] cfg_mnt_op,
  output logic [MEMORIES-1:0] cfg_mnt_ready,

  output logic [MEMORIES-1:0] grant_valid,
  output maint_op_t [MEMORIES-1:0] grant_op,

  output logic steal_arm_next,
  output logic steal_now,

  output logic [MEMORIES-1:0] next_waiting,
  output logic [MEMORIES-1:0][6:0] next_entry
);

  localparam int WAIT_LIMIT = 16;
  localparam int STEAL_GAP = 128;

  logic [MEMORIES-1:0] lane_held;
  maint_op_t [MEMORIES-1:0] lane_op;
  logic [MEMORIES-1:0] cfg_held;
  logic [6:0] cfg_entry [MEMORIES];
  logic [1:0] cfg_cause [MEMORIES];
  logic [1:0] cfg_owner [MEMORIES];
  maint_op_t [MEMORIES-1:0] cfg_op;
  logic [MEMORIES-1:0] lane_grant;
  logic [MEMORIES-1:0] cfg_grant;
  logic [4:0] waited [MEMORIES];
  logic [MEMORIES-1:0] starved;

  // cfg operations only read, so their rates are not held
  always_comb begin
    for (int m = 0; m < MEMORIES; m++) begin
      cfg_op[m] = '0;
      cfg_op[m].entry = cfg_entry[m];
      cfg_op[m].read_only = 1'b1;
      cfg_op[m].cause = cfg_cause[m];
      cfg_op[m].owner = cfg_owner[m];
    end
  end

  // grants, the dequeue has priority and the lane goes before cfg, except in a stolen cycle, which serves the
  // one that has waited longer; the readies come from the holding flags alone, so that a holding register
  // refills at the earliest in the cycle after its grant
  logic [MEMORIES-1:0] cfg_older;
  logic [MEMORIES-1:0] cfg_first;

  always_comb begin
    for (int m = 0; m < MEMORIES; m++) begin
      cfg_first[m] = cfg_held[m] && (!lane_held[m] || (steal_now && cfg_older[m]));
      lane_grant[m] = lane_held[m] && !cfg_first[m] && !dq_use[m] && !hold;
      cfg_grant[m] = cfg_first[m] && !dq_use[m] && !hold;
      grant_valid[m] = lane_grant[m] || cfg_grant[m];
      grant_op[m] = cfg_first[m] ? cfg_op[m] : lane_op[m];
      starved[m] = (waited[m] >= 5'(WAIT_LIMIT));
    end
  end

  // holding registers, each op waits here until its memory has a free D1; the lane operations load
  // behind clock gates
  logic [MEMORIES-1:0] lane_load;
  logic [MEMORIES-1:0] lane_clk;

  for (genvar m = 0; m < MEMORIES; m++) begin : g_hold
    assign lane_load[m] = mnt_valid[m] && mnt_ready[m];

    clock_gate u_gate (
      .clk(clk),
      .enable(lane_load[m]),
      .test_enable(scan_en),
      .gated_clk(lane_clk[m])
    );

    maint_op_t held_op;

    always_ff @(posedge lane_clk[m]) begin
      held_op <= mnt_op[m];
    end

    assign lane_op[m] = held_op;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MEMORIES; m++) begin
      if (lane_load[m]) begin
        lane_held[m] <= 1'b1;
      end else if (lane_grant[m]) begin
        lane_held[m] <= 1'b0;
      end
      if (cfg_mnt_valid[m] && cfg_mnt_ready[m]) begin
        cfg_older[m] <= !(lane_held[m] && !lane_grant[m]);
      end else if (lane_load[m]) begin
        cfg_older[m] <= 1'b1;
      end
      if (cfg_mnt_valid[m] && cfg_mnt_ready[m]) begin
        cfg_held[m] <= 1'b1;
        cfg_entry[m] <= cfg_mnt_op[m].entry;
        cfg_cause[m] <= cfg_mnt_op[m].cause;
        cfg_owner[m] <= cfg_mnt_op[m].owner;
      end else if (cfg_grant[m]) begin
        cfg_held[m] <= 1'b0;
      end
      if (hold || grant_valid[m] || !(lane_held[m] || cfg_held[m])) begin
        waited[m] <= '0;
      end else if (!starved[m]) begin
        waited[m] <= waited[m] + 5'd1;
      end
    end
    if (rst || hold) begin
      lane_held <= '0;
      cfg_held <= '0;
    end
    if (rst) begin
      for (int m = 0; m < MEMORIES; m++) begin
        waited[m] <= '0;
      end
    end
  end

  // steal, armed one cycle ahead so that deq_ready falls before the stolen cycle
  logic steal_arm;
  logic [6:0] since_steal;

  assign steal_arm_next = (|starved) && (since_steal >= 7'(STEAL_GAP - 3)) && !steal_arm && !steal_now && !hold;

  always_ff @(posedge clk) begin
    steal_arm <= steal_arm_next;
    steal_now <= steal_arm;
    if (steal_now) begin
      since_steal <= '0;
    end else if (since_steal != '1) begin
      since_steal <= since_steal + 7'd1;
    end
    if (rst) begin
      steal_arm <= 1'b0;
      steal_now <= 1'b0;
      since_steal <= '1;
    end
  end

  // the operation that waits first in the next cycle, so that the read address can leave from a flop, and
  // the readies, which leave from flops too
  logic [MEMORIES-1:0] lane_ready_next;
  logic [MEMORIES-1:0] cfg_ready_next;

  always_comb begin
    for (int m = 0; m < MEMORIES; m++) begin
      logic cfg_take;
      logic lane_stays;
      logic lane_next;
      logic cfg_next;
      logic older_next;
      logic first_next;
      cfg_take = cfg_mnt_valid[m] && cfg_mnt_ready[m];
      lane_stays = lane_held[m] && !lane_grant[m];
      lane_next = !hold && (lane_load[m] || lane_stays);
      cfg_next = !hold && (cfg_take || (cfg_held[m] && !cfg_grant[m]));
      if (cfg_take) begin
        older_next = !lane_stays;
      end else begin
        older_next = lane_load[m] || cfg_older[m];
      end
      first_next = cfg_next && (!lane_next || (steal_arm && older_next));
      next_waiting[m] = lane_next || cfg_next;
      lane_ready_next[m] = !hold_next && !lane_next;
      cfg_ready_next[m] = !hold_next && !cfg_next;
      if (first_next) begin
        next_entry[m] = cfg_take ? cfg_mnt_op[m].entry : cfg_entry[m];
      end else begin
        next_entry[m] = lane_load[m] ? mnt_op[m].entry : lane_op[m].entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    mnt_ready <= lane_ready_next;
    cfg_mnt_ready <= cfg_ready_next;
    if (rst) begin
      mnt_ready <= '0;
      cfg_mnt_ready <= '0;
    end
  end

endmodule
