module backlog
  import rrb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic enable,

  input  logic bklg_valid,
  input  logic [9:0] bklg_tenant,
  input  logic [1:0] bklg_state,

  input  logic [6:0] bklg_group_sel,
  output logic [15:0] bklg_group_state,
  output logic [GROUPS-1:0] bklg_group_any,
  output logic [CLASSES-1:0] bklg_class_any
);

  // input register next to the pins, with the tenant decoded in three parts
  logic [CLASSES-1:0] event_class;
  logic [7:0] event_group;
  logic [7:0] event_member;
  logic event_active;

  always_ff @(posedge clk) begin
    for (int n = 0; n < CLASSES; n++) begin
      event_class[n] <= bklg_valid && enable && (bklg_tenant[9:6] == 4'(n));
    end
    for (int i = 0; i < 8; i++) begin
      event_group[i] <= (bklg_tenant[5:3] == 3'(i));
      event_member[i] <= (bklg_tenant[2:0] == 3'(i));
    end
    event_active <= (bklg_state == 2'b01);
    if (rst) begin
      event_class <= '0;
    end
  end

  // one bit a tenant, backlogged and not paused
  logic [TENANTS-1:0] active;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TENANTS; t++) begin
      if (event_class[t / 64] && event_group[(t / 8) % 8] && event_member[t % 8]) begin
        active[t] <= event_active;
      end
    end
    if (rst) begin
      active <= '0;
    end
  end

  // group read, registered, in the two-bit form the lanes take
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      bklg_group_state[2*i +: 2] <= {1'b0, active[{bklg_group_sel, 3'(i)}]};
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      bklg_group_any[g] = |active[8*g +: 8];
    end
    for (int n = 0; n < CLASSES; n++) begin
      bklg_class_any[n] = |bklg_group_any[8*n +: 8];
    end
  end

endmodule
