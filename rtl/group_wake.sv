module group_wake
  import rrb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic flush,
  input  logic [STAMP_W-1:0] now,
  input  logic [LENGTH_W+3:0] frame,

  input  logic d5_writes,
  input  logic [6:0] d5_entry,
  output logic [1:0] woken,

  input  logic d6_writes,
  input  logic [6:0] d6_entry,
  input  bucket_t d6_word,

  output logic [7:0] wake_valid,
  output logic [3:0] wake_class,
  output logic [7:0][1:0] wake_state
);

  // deadlines in steps of 16 cycles in the phase of the group's scan turn, at most 992 steps ahead so
  // that the wrapping compare below cannot fire early; a bucket further out is left to its next operation
  localparam int SLOT_W = 10;
  localparam int HORIZON = 15360;
  localparam int DEFICIT_W = TOKEN_W + 1;
  localparam int SCALED_W = 17;
  localparam int RECIPROCAL_W = 15;
  localparam int WAIT_W = 15;

  // a group is compared two cycles after its bucket is full and fires in the next cycle. An operation
  // in D5 or D6 then holds the wake-up back, and any later one reads the woken state in its D5, so it must
  // have been accepted at or after the cycle at which the bucket is full.
  localparam int COMPARE_DELAY = 2;

  localparam logic [1:0] BUCKET_OK = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] STUCK = 2'd2;
  localparam logic [1:0] WOKEN = 2'd3;

  // per bucket, index 0 the minimum and 1 the maximum
  logic [1:0] state [GROUPS][2];
  logic [SLOT_W-1:0] deadline [GROUPS][2];

  assign woken[0] = (state[d5_entry][0] == WOKEN);
  assign woken[1] = (state[d5_entry][1] == WOKEN);

  // reciprocal 16384 / (1 + f) on 32 chords, from the point at the left end of each and its drop;
  // both are rounded so that the reciprocal is never below the exact one
  logic [RECIPROCAL_W-1:0] chord_start [32];
  logic [8:0] chord_drop [32];

  for (genvar a = 0; a < 32; a++) begin : g_chord
    assign chord_start[a] = RECIPROCAL_W'((524288 + 31 + a) / (32 + a));
    assign chord_drop[a] = 9'(524288 / ((32 + a) * (33 + a)));
  end

  // P1: deficit, the leading one of each rate and the 13 bits below it
  logic [RATE_W-1:0] rate_in [2];
  logic [4:0] lead_in [2];
  logic [RATE_W-1:0] normal_in [2];

  always_comb begin
    rate_in[0] = d6_word.min_rate;
    rate_in[1] = d6_word.max_rate;
    for (int k = 0; k < 2; k++) begin
      lead_in[k] = '0;
      for (int b = 1; b < RATE_W; b++) begin
        if (rate_in[k][b]) begin
          lead_in[k] = 5'(b);
        end
      end
      normal_in[k] = rate_in[k] << (5'(RATE_W - 1) - lead_in[k]);
    end
  end

  logic p1_valid;
  logic [6:0] p1_group;
  logic [STAMP_W-1:0] p1_stamp;
  logic [1:0] p1_arm;
  logic [DEFICIT_W-1:0] p1_deficit [2];
  logic [RATE_W-1:0] p1_rate [2];
  logic [4:0] p1_lead [2];
  logic [4:0] p1_chord [2];
  logic [7:0] p1_offset [2];

  always_ff @(posedge clk) begin
    p1_valid <= d6_writes;
    p1_group <= d6_entry;
    p1_stamp <= d6_word.stamp;
    p1_arm[0] <= !d6_word.min_ok && (d6_word.min_rate != '0);
    p1_arm[1] <= !d6_word.max_ok && (d6_word.max_rate != '0);
    p1_deficit[0] <= DEFICIT_W'(frame) - DEFICIT_W'(d6_word.min_tokens);
    p1_deficit[1] <= DEFICIT_W'(frame) - DEFICIT_W'(d6_word.max_tokens);
    for (int k = 0; k < 2; k++) begin
      p1_rate[k] <= rate_in[k];
      p1_lead[k] <= lead_in[k];
      p1_chord[k] <= normal_in[k][RATE_W-2 -: 5];
      p1_offset[k] <= normal_in[k][RATE_W-7 -: 8];
    end
    if (rst || flush) begin
      p1_valid <= 1'b0;
    end
  end

  // P2: deficit * 2^(12 - lead), rounded down, and the reciprocal of the rate's mantissa in units of 2^-14.
  // The bits above the scaled deficit are only ORed in fours here and tested in P3, after the shift.
  logic p2_valid;
  logic [6:0] p2_group;
  logic [STAMP_W-1:0] p2_stamp;
  logic [1:0] p2_arm;
  logic [DEFICIT_W-1:0] p2_deficit [2];
  logic [RATE_W-1:0] p2_rate [2];
  logic [SCALED_W-1:0] p2_scaled [2];
  logic [5:0] p2_high [2];
  logic [RECIPROCAL_W-1:0] p2_reciprocal [2];

  always_ff @(posedge clk) begin
    p2_valid <= p1_valid && !(d6_writes && (d6_entry == p1_group));
    p2_group <= p1_group;
    p2_stamp <= p1_stamp;
    p2_arm <= p1_arm;
    for (int k = 0; k < 2; k++) begin
      logic [DEFICIT_W+11:0] shifted;
      logic [5:0] high;
      logic [16:0] drop;
      shifted = {p1_deficit[k], 12'd0} >> p1_lead[k];
      high = '0;
      for (int b = SCALED_W; b < DEFICIT_W + 12; b++) begin
        high[(b - SCALED_W) / 4] = high[(b - SCALED_W) / 4] | shifted[b];
      end
      drop = p1_offset[k] * chord_drop[p1_chord[k]];
      p2_high[k] <= high;
      p2_scaled[k] <= shifted[SCALED_W-1:0];
      p2_reciprocal[k] <= chord_start[p1_chord[k]] - RECIPROCAL_W'(drop[16:8]);
      p2_deficit[k] <= p1_deficit[k];
      p2_rate[k] <= p1_rate[k];
    end
    if (rst || flush) begin
      p2_valid <= 1'b0;
    end
  end

  // P3: the product (scaled + 1) * reciprocal in two halves of the reciprocal. A scaled deficit of 2^17 - 1
  // or more is beyond the horizon and would overflow the wait.
  logic p3_valid;
  logic [6:0] p3_group;
  logic [STAMP_W-1:0] p3_stamp;
  logic [1:0] p3_arm;
  logic [DEFICIT_W-1:0] p3_deficit [2];
  logic [RATE_W-1:0] p3_rate [2];
  logic [SCALED_W+8:0] p3_low [2];
  logic [SCALED_W+RECIPROCAL_W-9:0] p3_high [2];

  always_ff @(posedge clk) begin
    p3_valid <= p2_valid && !(d6_writes && (d6_entry == p2_group));
    p3_group <= p2_group;
    p3_stamp <= p2_stamp;
    for (int k = 0; k < 2; k++) begin
      p3_arm[k] <= p2_arm[k] && (p2_high[k] == '0) && (p2_scaled[k] != '1);
      p3_low[k] <= (SCALED_W + 9)'(p2_scaled[k]) * p2_reciprocal[k][7:0] + p2_reciprocal[k];
      p3_high[k] <= (SCALED_W + RECIPROCAL_W - 8)'(p2_scaled[k]) * p2_reciprocal[k][RECIPROCAL_W-1:8];
      p3_deficit[k] <= p2_deficit[k];
      p3_rate[k] <= p2_rate[k];
    end
    if (rst || flush) begin
      p3_valid <= 1'b0;
    end
  end

  // P4: a wait of at least the exact one, (scaled + 1) * reciprocal / 2^16 + 1 cycles, its last term
  // added in P5
  logic p4_valid;
  logic [6:0] p4_group;
  logic [STAMP_W-1:0] p4_stamp;
  logic [1:0] p4_arm;
  logic [DEFICIT_W-1:0] p4_deficit [2];
  logic [RATE_W-1:0] p4_rate [2];
  logic [WAIT_W-1:0] p4_wait [2];

  always_ff @(posedge clk) begin
    p4_valid <= p3_valid && !(d6_writes && (d6_entry == p3_group));
    p4_group <= p3_group;
    p4_stamp <= p3_stamp;
    p4_arm <= p3_arm;
    for (int k = 0; k < 2; k++) begin
      logic [SCALED_W+RECIPROCAL_W:0] product;
      product = (SCALED_W + RECIPROCAL_W + 1)'(p3_low[k]) + ((SCALED_W + RECIPROCAL_W + 1)'(p3_high[k]) << 8);
      p4_wait[k] <= product[16 +: WAIT_W];
      p4_deficit[k] <= p3_deficit[k];
      p4_rate[k] <= p3_rate[k];
    end
    if (rst || flush) begin
      p4_valid <= 1'b0;
    end
  end

  // P5: the refill sees its elapsed time cut to eight significant bits, so the bucket is full at the
  // first such time above the wait. That is the cut wait plus one unit of its last kept bit, or the cut
  // wait itself when the wait was taken too long; P6 and P7 test the cut wait with the refill's own
  // multiply.
  logic p5_valid;
  logic [6:0] p5_group;
  logic [STAMP_W-1:0] p5_stamp;
  logic [1:0] p5_arm;
  logic [RATE_W-1:0] p5_rate [2];
  logic [WAIT_W:0] p5_cut [2];
  logic [WAIT_W:0] p5_above [2];
  logic [7:0] p5_mantissa [2];
  logic [DEFICIT_W+9:0] p5_target [2];

  always_ff @(posedge clk) begin
    p5_valid <= p4_valid && !(d6_writes && (d6_entry == p4_group));
    p5_group <= p4_group;
    p5_stamp <= p4_stamp;
    p5_arm <= p4_arm;
    for (int k = 0; k < 2; k++) begin
      logic [2:0] drop_bits;
      drop_bits = '0;
      for (int b = 8; b < WAIT_W; b++) begin
        if (p4_wait[k][b]) begin
          drop_bits = 3'(b - 7);
        end
      end
      p5_cut[k] <= (WAIT_W + 1)'((p4_wait[k] >> drop_bits) << drop_bits);
      p5_above[k] <= (WAIT_W + 1)'((p4_wait[k] >> drop_bits) << drop_bits) + ((WAIT_W + 1)'(1) << drop_bits);
      p5_mantissa[k] <= 8'(p4_wait[k] >> drop_bits);
      p5_target[k] <= (DEFICIT_W + 10)'(p4_deficit[k]) << (4'd10 - 4'(drop_bits));
      p5_rate[k] <= p4_rate[k];
    end
    if (rst || flush) begin
      p5_valid <= 1'b0;
    end
  end

  // P6: refill over the cut wait, and both deadline steps. The step of the group is the first scan turn
  // whose compare comes COMPARE_DELAY or more cycles after the bucket is full.
  logic p6_valid;
  logic [6:0] p6_group;
  logic [1:0] p6_arm;
  logic [RATE_W+7:0] p6_refill [2];
  logic [DEFICIT_W+9:0] p6_target [2];
  logic [1:0][SLOT_W-1:0] p6_slot [2];
  logic [1:0] p6_near [2];

  always_ff @(posedge clk) begin
    p6_valid <= p5_valid && !(d6_writes && (d6_entry == p5_group));
    p6_group <= p5_group;
    p6_arm <= p5_arm;
    for (int k = 0; k < 2; k++) begin
      logic [13:0] base;
      logic [13:0] due_cut;
      logic [13:0] due_above;
      base = 14'(p5_stamp) + 14'(15 + COMPARE_DELAY) - 14'(p5_group[6:3]);
      due_cut = base + 14'(p5_cut[k]);
      due_above = base + 14'(p5_above[k]);
      p6_refill[k] <= p5_rate[k] * p5_mantissa[k];
      p6_target[k] <= p5_target[k];
      p6_slot[k][0] <= due_cut[4 +: SLOT_W];
      p6_slot[k][1] <= due_above[4 +: SLOT_W];
      p6_near[k][0] <= (p5_cut[k] < (WAIT_W + 1)'(HORIZON));
      p6_near[k][1] <= (p5_above[k] < (WAIT_W + 1)'(HORIZON));
    end
    if (rst || flush) begin
      p6_valid <= 1'b0;
    end
  end

  // P7: the cut wait when its refill covers the deficit, else the next one up
  logic finish;
  logic [6:0] finish_group;
  logic [1:0] finish_arm;
  logic [SLOT_W-1:0] due_slot [2];

  always_ff @(posedge clk) begin
    finish <= p6_valid && !(d6_writes && (d6_entry == p6_group));
    finish_group <= p6_group;
    for (int k = 0; k < 2; k++) begin
      logic full;
      full = ((DEFICIT_W + 10)'(p6_refill[k]) >= p6_target[k]);
      finish_arm[k] <= p6_arm[k] && p6_near[k][full ? 0 : 1];
      due_slot[k] <= p6_slot[k][full ? 0 : 1];
    end
    if (rst || flush) begin
      finish <= 1'b0;
    end
  end

  // deadlines load only when a group finishes
  for (genvar g = 0; g < GROUPS; g++) begin : g_deadline
    logic load;
    logic [SLOT_W-1:0] min_slot;
    logic [SLOT_W-1:0] max_slot;

    assign load = finish && (finish_group == 7'(g));

    always_ff @(posedge clk) begin
      if (load) begin
        min_slot <= due_slot[0];
        max_slot <= due_slot[1];
      end
    end

    assign deadline[g][0] = min_slot;
    assign deadline[g][1] = max_slot;
  end

  // scan, one class node's eight groups a cycle: read and compare, then fire in the next cycle
  logic [3:0] slot;
  logic [3:0] read_slot;
  logic [SLOT_W-1:0] now_slot;
  logic [7:0][1:0][1:0] read_state;
  logic [7:0][1:0] read_due;
  logic last_d5;
  logic [6:0] last_d5_entry;
  logic last_d6;
  logic [6:0] last_d6_entry;
  logic last_finish;
  logic [6:0] last_finish_group;

  assign slot = now[3:0];
  assign now_slot = now[4 +: SLOT_W];

  always_ff @(posedge clk) begin
    read_slot <= slot;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 2; k++) begin
        logic [SLOT_W-1:0] ahead;
        ahead = now_slot - deadline[{slot, 3'(i)}][k];
        read_state[i][k] <= state[{slot, 3'(i)}][k];
        read_due[i][k] <= (ahead[SLOT_W-1:5] == '0);
      end
    end
    last_d5 <= d5_writes;
    last_d5_entry <= d5_entry;
    last_d6 <= d6_writes;
    last_d6_entry <= d6_entry;
    last_finish <= finish;
    last_finish_group <= finish_group;
    if (rst || flush) begin
      read_state <= '0;
      last_d5 <= 1'b0;
      last_d6 <= 1'b0;
      last_finish <= 1'b0;
    end
  end

  // a group touched in either cycle is passed over until the next round
  logic [7:0][1:0] fire;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [6:0] group;
      logic skip;
      group = {read_slot, 3'(i)};
      skip = (d5_writes && (d5_entry == group)) || (d6_writes && (d6_entry == group)) || (finish && (finish_group == group));
      skip = skip || (last_d5 && (last_d5_entry == group)) || (last_d6 && (last_d6_entry == group)) || (last_finish && (last_finish_group == group));
      for (int k = 0; k < 2; k++) begin
        fire[i][k] = (read_state[i][k] == ARMED) && read_due[i][k] && !skip;
      end
      wake_valid[i] = |fire[i];
      wake_state[i][1] = fire[i][0] || (read_state[i][0] == BUCKET_OK) || (read_state[i][0] == WOKEN);
      wake_state[i][0] = fire[i][1] || (read_state[i][1] == BUCKET_OK) || (read_state[i][1] == WOKEN);
    end
  end

  assign wake_class = read_slot;

  // state updates, the later statements win
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 2; k++) begin
        if (fire[i][k]) begin
          state[{read_slot, 3'(i)}][k] <= WOKEN;
        end
      end
    end
    if (finish) begin
      for (int k = 0; k < 2; k++) begin
        if (finish_arm[k]) begin
          state[finish_group][k] <= ARMED;
        end
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < 2; k++) begin
        if (d5_writes && (d5_entry == 7'(g)) && (state[g][k] == WOKEN)) begin
          state[g][k] <= STUCK;
        end
      end
    end
    if (d6_writes) begin
      state[d6_entry][0] <= d6_word.min_ok ? BUCKET_OK : STUCK;
      state[d6_entry][1] <= d6_word.max_ok ? BUCKET_OK : STUCK;
    end
    if (rst || flush) begin
      for (int g = 0; g < GROUPS; g++) begin
        state[g][0] <= BUCKET_OK;
        state[g][1] <= BUCKET_OK;
      end
    end
  end

endmodule
