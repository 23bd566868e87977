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

  localparam int SUM_W = TOKEN_W + 2;
  localparam logic signed [TOKEN_W-1:0] TOKEN_FLOOR = -(TOKEN_W'(1) <<< 25);

  // index 0 is the minimum bucket, 1 the maximum
  logic signed [TOKEN_W-1:0] tokens [CLASSES][2];
  logic [RATE_W-1:0] rate [CLASSES][2];
  logic [1:0] ok [CLASSES];

  // caps and frame threshold registered next to the inputs, since the depth registers change rarely
  logic [TOKEN_W-1:0] cap [2];
  logic [LENGTH_W+3:0] frame;

  always_ff @(posedge clk) begin
    cap[0] <= TOKEN_W'({depth_class_min, 4'b0000});
    cap[1] <= TOKEN_W'({depth_class_max, 4'b0000});
    frame <= {max_frame, 4'b0000};
  end

  // refill turn, now mod 16, counted from the same reset as the cycle counter of debit
  logic [3:0] turn;

  always_ff @(posedge clk) begin
    turn <= turn + 4'd1;
    if (rst) begin
      turn <= '0;
    end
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

  // D3: one datapath refills the node in turn by sixteen cycles of its rate, another debits the node of
  // the dequeue, with the refill when the two are the same node
  logic [CLASSES-1:0] in_turn;
  logic signed [TOKEN_W-1:0] turn_tokens [2];
  logic signed [TOKEN_W-1:0] debit_tokens [2];
  logic [RATE_W-7:0] turn_refill [2];
  logic [1:0] turn_ok;
  logic [1:0] debit_ok;
  logic debit_in_turn;

  always_comb begin
    for (int n = 0; n < CLASSES; n++) begin
      in_turn[n] = (turn == 4'(n));
    end
    debit_in_turn = (hit_d3 & in_turn) != '0;
    for (int k = 0; k < 2; k++) begin
      debit_tokens[k] = '0;
      for (int n = 0; n < CLASSES; n++) begin
        debit_tokens[k] = debit_tokens[k] | (hit_d3[n] ? tokens[n][k] : '0);
      end
    end
    debit_ok = '0;
    for (int n = 0; n < CLASSES; n++) begin
      debit_ok = debit_ok | (hit_d3[n] ? ok[n] : 2'b00);
    end
  end

  logic signed [TOKEN_W-1:0] refill_result [2];
  logic signed [TOKEN_W-1:0] debit_result [2];
  logic [1:0] refill_ok;
  logic [1:0] debit_ok_next;

  // the node of the next turn is read a cycle ahead, with what this cycle writes into it
  logic [3:0] next_turn;
  logic [CLASSES-1:0] next_hit;
  logic [RATE_W-7:0] next_refill [2];

  assign next_turn = turn + 4'd1;

  always_comb begin
    for (int n = 0; n < CLASSES; n++) begin
      next_hit[n] = hit_d3[n] && (next_turn == 4'(n));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (next_hit != '0) begin
        turn_tokens[k] <= debit_result[k];
      end else if (init_start) begin
        turn_tokens[k] <= cap[k];
      end else begin
        turn_tokens[k] <= tokens[next_turn][k];
      end
    end
    if (next_hit != '0) begin
      turn_ok <= debit_ok_next;
    end else if (init_start) begin
      turn_ok <= 2'b11;
    end else begin
      turn_ok <= ok[next_turn];
    end
    turn_refill <= next_refill;
  end

  // Rates of the node two turns ahead are registered, so that the bounds below start from a
  // register. A rate write or init in the cycle before the turn cannot be seen that early, so the
  // bounds are also made from the write and picked by refill_late after the adders.
  logic [3:0] ahead_turn;
  logic [RATE_W-7:0] ahead_refill [2];
  logic [RATE_W-7:0] late_refill [2];
  logic [RATE_W-7:0] write_refill [2];
  logic refill_late;
  logic refill_written;

  // a reset restarts turn at 0, so the node after it is 1
  assign ahead_turn = rst ? 4'd1 : turn + 4'd2;

  always_ff @(posedge clk) begin
    if (init_start) begin
      ahead_refill[0] <= '0;
      ahead_refill[1] <= '0;
    end else if (cls_rate_valid && (cls_rate_node == ahead_turn)) begin
      ahead_refill[0] <= cls_min_rate[RATE_W-1:6];
      ahead_refill[1] <= cls_max_rate[RATE_W-1:6];
    end else begin
      ahead_refill[0] <= rate[ahead_turn][0][RATE_W-1:6];
      ahead_refill[1] <= rate[ahead_turn][1][RATE_W-1:6];
    end
  end

  // init_start comes from the core reset's release and reaches this block late, so the bounds
  // take it at their last select, where a zero refill leaves the bounds of index 0
  assign refill_written = cls_rate_valid && (cls_rate_node == next_turn);
  assign refill_late = init_start || refill_written;
  assign write_refill[0] = cls_min_rate[RATE_W-1:6];
  assign write_refill[1] = cls_max_rate[RATE_W-1:6];
  assign late_refill[0] = init_start ? '0 : cls_min_rate[RATE_W-1:6];
  assign late_refill[1] = init_start ? '0 : cls_max_rate[RATE_W-1:6];
  assign next_refill[0] = refill_late ? late_refill[0] : ahead_refill[0];
  assign next_refill[1] = refill_late ? late_refill[1] : ahead_refill[1];

  // Bounds of the D3 tests, registered beside cap, frame, scaled_d3 and turn_refill from the same
  // inputs, so that each test in D3 is a single compare of the tokens. Index 1 has the refill of the
  // node in turn taken off.
  logic signed [SUM_W-1:0] cap_bound [2][2];
  logic signed [SUM_W-1:0] empty_bound [2][2];
  logic signed [SUM_W-1:0] full_bound [2][2];
  logic signed [SUM_W-1:0] floor_bound [2][2];
  logic signed [SUM_W-1:0] debit_offset [2][2];
  logic signed [SUM_W-1:0] refill_empty_bound [2];
  logic signed [SUM_W-1:0] refill_full_bound [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      logic signed [SUM_W-1:0] cap_next;
      logic signed [SUM_W-1:0] frame_next;
      logic signed [SUM_W-1:0] scaled_next;

      // index 0 from ahead_refill, 1 from late_refill
      logic signed [SUM_W-1:0] refill_by [2];
      logic signed [SUM_W-1:0] cap_less [2];
      logic signed [SUM_W-1:0] empty_less [2];
      logic signed [SUM_W-1:0] full_less [2];
      logic signed [SUM_W-1:0] floor_less [2];
      logic signed [SUM_W-1:0] offset_more [2];
      logic signed [SUM_W-1:0] zero_less [2];
      logic signed [SUM_W-1:0] frame_less [2];

      cap_next = SUM_W'(TOKEN_W'({k == 0 ? depth_class_min : depth_class_max, 4'b0000}));
      frame_next = SUM_W'({max_frame, 4'b0000});
      scaled_next = SUM_W'(scaled_d2);
      refill_by[0] = SUM_W'(ahead_refill[k]);
      refill_by[1] = SUM_W'(write_refill[k]);
      for (int s = 0; s < 2; s++) begin
        cap_less[s] = cap_next - refill_by[s];
        empty_less[s] = scaled_next - refill_by[s];
        full_less[s] = frame_next + scaled_next - refill_by[s];
        floor_less[s] = SUM_W'(TOKEN_FLOOR) + scaled_next - refill_by[s];
        offset_more[s] = refill_by[s] - scaled_next;
        zero_less[s] = -refill_by[s];
        frame_less[s] = frame_next - refill_by[s];
      end

      cap_bound[k][0] <= cap_next;
      cap_bound[k][1] <= init_start ? cap_next : cap_less[refill_written];
      empty_bound[k][0] <= scaled_next;
      empty_bound[k][1] <= init_start ? scaled_next : empty_less[refill_written];
      full_bound[k][0] <= frame_next + scaled_next;
      full_bound[k][1] <= init_start ? frame_next + scaled_next : full_less[refill_written];
      floor_bound[k][0] <= SUM_W'(TOKEN_FLOOR) + scaled_next;
      floor_bound[k][1] <= init_start ? SUM_W'(TOKEN_FLOOR) + scaled_next : floor_less[refill_written];
      debit_offset[k][0] <= -scaled_next;
      debit_offset[k][1] <= init_start ? -scaled_next : offset_more[refill_written];
      refill_empty_bound[k] <= init_start ? '0 : zero_less[refill_written];
      refill_full_bound[k] <= init_start ? frame_next : frame_less[refill_written];
    end
  end

  // min(t + r - L, cap - L) is taken as min(t + r, cap) - L, so that the cap test needs no length.
  // The debit's tests are made with and without the refill and picked by debit_in_turn last,
  // because the turn decode arrives late.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic signed [SUM_W-1:0] turn_wide;
      logic signed [SUM_W-1:0] debit_wide;
      logic signed [SUM_W-1:0] refilled;
      logic refill_capped;
      logic refill_full;
      logic refill_negative;
      logic signed [SUM_W-1:0] debited [2];
      logic [1:0] capped_by;
      logic [1:0] negative_by;
      logic [1:0] full_by;
      logic [1:0] floored_by;
      logic debit_capped;
      logic debit_floored;
      logic debit_full;
      logic debit_negative;

      turn_wide = SUM_W'(turn_tokens[k]);
      debit_wide = SUM_W'(debit_tokens[k]);

      // refill of the node in turn
      refilled = turn_wide + SUM_W'(turn_refill[k]);
      refill_capped = turn_wide > cap_bound[k][1];
      refill_negative = turn_wide < refill_empty_bound[k];
      refill_full = refill_capped ? ($signed(SUM_W'(cap[k])) >= $signed(SUM_W'(frame))) : (turn_wide >= refill_full_bound[k]);
      refill_result[k] = refill_capped ? cap[k] : refilled[TOKEN_W-1:0];
      refill_ok[k] = turn_ok[k] ? !(refill_capped ? 1'b0 : refill_negative) : refill_full;

      // debit of the dequeued node
      for (int j = 0; j < 2; j++) begin
        capped_by[j] = debit_wide > cap_bound[k][j];
        negative_by[j] = debit_wide < empty_bound[k][j];
        full_by[j] = debit_wide >= full_bound[k][j];
        floored_by[j] = debit_wide < floor_bound[k][j];
        debited[j] = debit_wide + debit_offset[k][j];
      end
      debit_capped = capped_by[debit_in_turn];
      debit_floored = floored_by[debit_in_turn];
      debit_negative = debit_capped ? hit_cap[k][TOKEN_W-1] : negative_by[debit_in_turn];
      debit_full = debit_capped ? ($signed(SUM_W'(hit_cap[k])) >= $signed(SUM_W'(frame))) : full_by[debit_in_turn];
      if (debit_capped) begin
        debit_result[k] = hit_cap[k];
      end else if (debit_floored) begin
        debit_result[k] = TOKEN_FLOOR;
      end else begin
        debit_result[k] = debited[debit_in_turn][TOKEN_W-1:0];
      end
      debit_ok_next[k] = debit_ok[k] ? !debit_negative : debit_full;
      if (init_start) begin
        refill_result[k] = cap[k];
        debit_result[k] = cap[k];
        refill_ok[k] = 1'b1;
        debit_ok_next[k] = 1'b1;
      end
    end
  end

  // node registers behind one clock gate each, written by whichever datapath has the node; the
  // initialization comes through both datapaths
  for (genvar n = 0; n < CLASSES; n++) begin : g_node
    logic write;
    logic node_clk;

    assign write = init_start || hit_d3[n] || in_turn[n];

    clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(node_clk)
    );

    logic signed [TOKEN_W-1:0] min_tokens;
    logic signed [TOKEN_W-1:0] max_tokens;
    logic [1:0] node_ok;

    always_ff @(posedge node_clk) begin
      if (hit_d3[n]) begin
        min_tokens <= debit_result[0];
        max_tokens <= debit_result[1];
        node_ok <= debit_ok_next;
      end else begin
        min_tokens <= refill_result[0];
        max_tokens <= refill_result[1];
        node_ok <= refill_ok;
      end
    end

    assign tokens[n][0] = min_tokens;
    assign tokens[n][1] = max_tokens;
    assign ok[n] = node_ok;
  end

  // eligibility changes, the state straight from the ok bits
  logic [CLASSES-1:0] debit_change;

  always_ff @(posedge clk) begin
    for (int n = 0; n < CLASSES; n++) begin
      if (hit_d3[n]) begin
        cls_chg_valid[n] <= init_done && (debit_ok_next != debit_ok);
        debit_change[n] <= 1'b1;
      end else begin
        cls_chg_valid[n] <= init_done && in_turn[n] && (refill_ok != turn_ok);
        debit_change[n] <= 1'b0;
      end
    end
    if (rst || init_start) begin
      cls_chg_valid <= '0;
    end
  end

  always_comb begin
    for (int n = 0; n < CLASSES; n++) begin
      cls_chg_state[n] = {ok[n][0], ok[n][1]};
      cls_chg_cause[n] = debit_change[n] ? CAUSE_DEBIT : CAUSE_REFILL;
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
