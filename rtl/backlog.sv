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

  // input register next to the pins
  logic event_valid;
  logic [9:0] event_tenant;
  logic [1:0] event_state;

  always_ff @(posedge clk) begin
    event_valid <= bklg_valid && enable;
    event_tenant <= bklg_tenant;
    event_state <= bklg_state;
    if (rst) begin
      event_valid <= 1'b0;
    end
  end

  logic [1:0] state [TENANTS];

  always_ff @(posedge clk) begin
    if (event_valid) begin
      state[event_tenant] <= event_state;
    end
    if (rst) begin
      for (int t = 0; t < TENANTS; t++) begin
        state[t] <= 2'b00;
      end
    end
  end

  // group read, registered
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      bklg_group_state[2*i +: 2] <= state[{bklg_group_sel, 3'(i)}];
    end
  end

  // backlogged and not paused
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      bklg_group_any[g] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        bklg_group_any[g] = bklg_group_any[g] || (state[8*g+i] == 2'b01);
      end
    end
    for (int n = 0; n < CLASSES; n++) begin
      bklg_class_any[n] = |bklg_group_any[8*n +: 8];
    end
  end

endmodule
