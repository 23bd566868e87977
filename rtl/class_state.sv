module class_state
  import rrb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic init_start,
  output logic init_done,

  input  logic [LENGTH_W-1:0] max_frame,
  input  logic [DEPTH_W-1:0] depth_class_min,
  input  logic [DEPTH_W-1:0] depth_class_max,

  input  logic cls_deq_valid,
  input  logic [3:0] cls_deq_node,
  input  logic [LENGTH_W-1:0] cls_deq_length,

  input  logic cls_rate_valid,
  input  logic [3:0] cls_rate_node,
  input  logic [RATE_W-1:0] cls_min_rate,
  input  logic [RATE_W-1:0] cls_max_rate,

  input  logic [3:0] cls_read_node,
  output logic signed [TOKEN_W-1:0] cls_read_min_tokens,
  output logic signed [TOKEN_W-1:0] cls_read_max_tokens,
  output logic [RATE_W-1:0] cls_read_min_rate,
  output logic [RATE_W-1:0] cls_read_max_rate,
  output logic cls_read_min_ok,
  output logic cls_read_max_ok,

  output logic [CLASSES-1:0] cls_chg_valid,
  output logic [CLASSES-1:0][1:0] cls_chg_state,
  output logic [CLASSES-1:0][1:0] cls_chg_cause
);

  localparam int SUM_W = TOKEN_W + 1;
  localparam logic signed [TOKEN_W-1:0] TOKEN_FLOOR = -(TOKEN_W'(1) <<< 25);

  // index 0 is the minimum bucket, 1 the maximum
  logic signed [TOKEN_W-1:0] tokens [CLASSES][2];
  logic [RATE_W-1:0] rate [CLASSES][2];
  logic [1:0] ok [CLASSES];

  logic [TOKEN_W-1:0] cap [2];
  logic [LENGTH_W+3:0] frame;

  always_comb begin
    cap[0] = TOKEN_W'({depth_class_min, 4'b0000});
    cap[1] = TOKEN_W'({depth_class_max, 4'b0000});
    frame = {max_frame, 4'b0000};
  end

  // D2: node of the dequeue, and cap - L a cycle ahead
  logic debit_d2;
  logic [3:0] node_d2;
  logic [LENGTH_W+3:0] scaled_d2;

  always_ff @(posedge clk) begin
    debit_d2 <= cls_deq_valid;
    node_d2 <= cls_deq_node;
    scaled_d2 <= {cls_deq_length, 4'b0000};
    if (rst || !init_done) begin
      debit_d2 <= 1'b0;
    end
  end

  logic [CLASSES-1:0] hit_d3;
  logic [LENGTH_W+3:0] scaled_d3;
  logic signed [TOKEN_W-1:0] hit_cap [2];

  always_ff @(posedge clk) begin
    for (int n = 0; n < CLASSES; n++) begin
      hit_d3[n] <= debit_d2 && (node_d2 == 4'(n));
    end
    scaled_d3 <= scaled_d2;
    for (int k = 0; k < 2; k++) begin
      hit_cap[k] <= cap[k] - TOKEN_W'(scaled_d2);
    end
    if (rst || !init_done) begin
      hit_d3 <= '0;
    end
  end

  // D3: every node refilled by rate >> 10, the one hit also debited; the cap test needs no length
  // because min(t + r - L, cap - L) = min(t + r, cap) - L
  logic signed [TOKEN_W-1:0] next_tokens [CLASSES][2];

  always_comb begin
    for (int n = 0; n < CLASSES; n++) begin
      for (int k = 0; k < 2; k++) begin
        logic signed [SUM_W:0] sum;
        logic signed [SUM_W:0] over_cap;
        sum = (SUM_W+1)'(tokens[n][k]) + (SUM_W+1)'(rate[n][k][RATE_W-1:10]) - (hit_d3[n] ? (SUM_W+1)'(scaled_d3) : '0);
        over_cap = (SUM_W+1)'(tokens[n][k]) + (SUM_W+1)'(rate[n][k][RATE_W-1:10]) - (SUM_W+1)'(cap[k]);
        if (over_cap > 0) begin
          next_tokens[n][k] = hit_d3[n] ? hit_cap[k] : cap[k];
        end else if (sum < (SUM_W+1)'(TOKEN_FLOOR)) begin
          next_tokens[n][k] = TOKEN_FLOOR;
        end else begin
          next_tokens[n][k] = sum[TOKEN_W-1:0];
        end
      end
    end
  end

  // D4: hysteresis on the registered tokens
  logic [CLASSES-1:0] debit_d4;
  logic [CLASSES-1:0] rate_d4;
  logic [1:0] next_ok [CLASSES];

  always_comb begin
    for (int n = 0; n < CLASSES; n++) begin
      for (int k = 0; k < 2; k++) begin
        next_ok[n][k] = ok[n][k] ? !tokens[n][k][TOKEN_W-1] : ((TOKEN_W+1)'(tokens[n][k]) >= $signed((TOKEN_W+1)'(frame)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < CLASSES; n++) begin
      tokens[n][0] <= next_tokens[n][0];
      tokens[n][1] <= next_tokens[n][1];
      ok[n] <= next_ok[n];
      debit_d4[n] <= hit_d3[n];
      rate_d4[n] <= cls_rate_valid && (cls_rate_node == 4'(n));
      cls_chg_valid[n] <= init_done && (next_ok[n] != ok[n]);
      cls_chg_state[n] <= {next_ok[n][0], next_ok[n][1]};
      if (debit_d4[n]) begin
        cls_chg_cause[n] <= CAUSE_DEBIT;
      end else if (rate_d4[n]) begin
        cls_chg_cause[n] <= CAUSE_RATE;
      end else begin
        cls_chg_cause[n] <= CAUSE_REFILL;
      end
    end
    if (init_start) begin
      for (int n = 0; n < CLASSES; n++) begin
        tokens[n][0] <= cap[0];
        tokens[n][1] <= cap[1];
        ok[n] <= 2'b11;
      end
    end
    if (rst) begin
      cls_chg_valid <= '0;
    end
  end

  // rates, each node's pair behind a clock gate since they load a few times a period
  for (genvar n = 0; n < CLASSES; n++) begin : g_rate
    logic load;
    logic rate_clk;

    assign load = init_start || (cls_rate_valid && (cls_rate_node == 4'(n)));

    clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(rate_clk)
    );

    logic [RATE_W-1:0] min_rate;
    logic [RATE_W-1:0] max_rate;

    always_ff @(posedge rate_clk) begin
      min_rate <= init_start ? '0 : cls_min_rate;
      max_rate <= init_start ? '0 : cls_max_rate;
    end

    assign rate[n][0] = min_rate;
    assign rate[n][1] = max_rate;
  end

  logic init_busy;

  always_ff @(posedge clk) begin
    init_busy <= init_start;
    if (init_start) begin
      init_done <= 1'b0;
    end else if (init_busy) begin
      init_done <= 1'b1;
    end
    if (rst) begin
      init_busy <= 1'b0;
      init_done <= 1'b0;
    end
  end

  // cfg read port
  always_comb begin
    cls_read_min_tokens = tokens[cls_read_node][0];
    cls_read_max_tokens = tokens[cls_read_node][1];
    cls_read_min_rate = rate[cls_read_node][0];
    cls_read_max_rate = rate[cls_read_node][1];
    cls_read_min_ok = ok[cls_read_node][0];
    cls_read_max_ok = ok[cls_read_node][1];
  end

endmodule
