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

  // deadlines in steps of 64 cycles, less than 240 steps ahead so that the wrapping compare below
  // cannot fire early; a bucket further out is left to its next operation
  localparam int STEP_SHIFT = 6;
  localparam int SLOT_W = 9;
  localparam int HORIZON = 15360;
  localparam int DEFICIT_W = TOKEN_W + 1;
  localparam int SCALED_W = DEFICIT_W + 5;
  localparam int CYCLES_W = SCALED_W + 6;

  localparam logic [1:0] BUCKET_OK = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] STUCK = 2'd2;
  localparam logic [1:0] WOKEN = 2'd3;

  // per bucket, index 0 the minimum and 1 the maximum
  logic [1:0] state [GROUPS][2];
  logic [SLOT_W-1:0] deadline [GROUPS][2];

  assign woken[0] = (state[d5_entry][0] == WOKEN);
  assign woken[1] = (state[d5_entry][1] == WOKEN);

  // P1: deficit, the leading one of each rate and the two bits below it
  logic [RATE_W-1:0] rate_in [2];
  logic [4:0] lead_in [2];
  logic [1:0] fraction_in [2];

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
      fraction_in[k] = 2'((({rate_in[k], 2'b00}) >> lead_in[k]) & 22'h3);
    end
  end

  logic p1_valid;
  logic [6:0] p1_group;
  logic [STAMP_W:0] p1_base;
  logic [1:0] p1_arm;
  logic [DEFICIT_W-1:0] p1_deficit [2];
  logic [1:0] p1_fraction [2];
  logic [4:0] p1_lead [2];

  always_ff @(posedge clk) begin
    p1_valid <= d6_writes;
    p1_group <= d6_entry;
    p1_base <= (STAMP_W+1)'(d6_word.stamp) + (STAMP_W+1)'(1 << STEP_SHIFT);
    p1_arm[0] <= !d6_word.min_ok && (d6_word.min_rate != '0);
    p1_arm[1] <= !d6_word.max_ok && (d6_word.max_rate != '0);
    p1_deficit[0] <= DEFICIT_W'(frame) - DEFICIT_W'(d6_word.min_tokens);
    p1_deficit[1] <= DEFICIT_W'(frame) - DEFICIT_W'(d6_word.max_tokens);
    for (int k = 0; k < 2; k++) begin
      p1_fraction[k] <= fraction_in[k];
      p1_lead[k] <= lead_in[k];
    end
    if (rst || flush) begin
      p1_valid <= 1'b0;
    end
  end

  // P2: deficit times a factor of 16ths taken from the two bits below the leading one of the rate.
  // The factors 17, 14, 12 and 10 lie above 16 / (1 + f / 4) by more than the 0.8% that the coarse
  // elapsed time can lose, so that the deadline is never early.
  logic p2_valid;
  logic [6:0] p2_group;
  logic [STAMP_W:0] p2_base;
  logic [1:0] p2_arm;
  logic [SCALED_W-1:0] p2_scaled [2];
  logic [4:0] p2_lead [2];

  always_ff @(posedge clk) begin
    p2_valid <= p1_valid && !(d6_writes && (d6_entry == p1_group));
    p2_group <= p1_group;
    p2_base <= p1_base;
    p2_arm <= p1_arm;
    for (int k = 0; k < 2; k++) begin
      case (p1_fraction[k])
        2'd0: p2_scaled[k] <= (SCALED_W'(p1_deficit[k]) << 4) + SCALED_W'(p1_deficit[k]);
        2'd1: p2_scaled[k] <= (SCALED_W'(p1_deficit[k]) << 4) - (SCALED_W'(p1_deficit[k]) << 1);
        2'd2: p2_scaled[k] <= (SCALED_W'(p1_deficit[k]) << 3) + (SCALED_W'(p1_deficit[k]) << 2);
        default: p2_scaled[k] <= (SCALED_W'(p1_deficit[k]) << 3) + (SCALED_W'(p1_deficit[k]) << 1);
      endcase
      p2_lead[k] <= p1_lead[k];
    end
    if (rst || flush) begin
      p2_valid <= 1'b0;
    end
  end

  // P3: cycles = scaled * 64 >> lead, rounded up by one, then the deadline slot, rounded up. The one and
  // the rounding are both in the base, so a shifted count of HORIZON - 1 or more is HORIZON cycles or more
  // and is not armed.
  logic finish;
  logic [6:0] finish_group;
  logic [1:0] finish_arm;
  logic [SLOT_W-1:0] due_slot [2];

  always_ff @(posedge clk) begin
    finish <= p2_valid && !(d6_writes && (d6_entry == p2_group));
    finish_group <= p2_group;
    for (int k = 0; k < 2; k++) begin
      logic [CYCLES_W-1:0] shifted;
      logic [STAMP_W:0] due;
      shifted = (CYCLES_W'(p2_scaled[k]) << 6) >> p2_lead[k];
      due = p2_base + (STAMP_W+1)'(shifted[13:0]);
      finish_arm[k] <= p2_arm[k] && (shifted < CYCLES_W'(HORIZON - 1));
      due_slot[k] <= due[STEP_SHIFT +: SLOT_W];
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

  assign now_slot = now[STEP_SHIFT +: SLOT_W];

  always_ff @(posedge clk) begin
    slot <= slot + 4'd1;
    read_slot <= slot;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 2; k++) begin
        logic [SLOT_W-1:0] ahead;
        ahead = now_slot - deadline[{slot, 3'(i)}][k];
        read_state[i][k] <= state[{slot, 3'(i)}][k];
        read_due[i][k] <= !ahead[SLOT_W-1];
      end
    end
    last_d5 <= d5_writes;
    last_d5_entry <= d5_entry;
    last_d6 <= d6_writes;
    last_d6_entry <= d6_entry;
    last_finish <= finish;
    last_finish_group <= finish_group;
    if (rst || flush) begin
      slot <= '0;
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
