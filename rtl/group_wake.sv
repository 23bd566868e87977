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

  // a bucket more than 16,384 cycles from recovery waits for the background refresh, which comes sooner
  localparam int QUOTIENT_W = 14;
  localparam int DIVIDE_STAGES = QUOTIENT_W / 2;
  localparam int FIRST_DIVIDE = 3;
  localparam int STAGES = FIRST_DIVIDE + DIVIDE_STAGES + 1;
  // cycles from the D1 of the operation to the last divider stage
  localparam int LATENCY = 4 + STAGES;

  localparam logic [1:0] BUCKET_OK = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] STUCK = 2'd2;
  localparam logic [1:0] WOKEN = 2'd3;

  // per bucket, index 0 the minimum and 1 the maximum; deadlines in units of 32 cycles
  logic [1:0] state [GROUPS][2];
  logic [10:0] deadline [GROUPS][2];

  assign woken[0] = (state[d5_entry][0] == WOKEN);
  assign woken[1] = (state[d5_entry][1] == WOKEN);

  // operation tags through the divider; a newer write of the group cancels older ones
  logic [STAGES-1:1] tag_valid;
  logic [6:0] tag_group [STAGES];
  logic [1:0] lane_valid [STAGES];

  always_ff @(posedge clk) begin
    tag_valid[1] <= d6_writes;
    tag_group[1] <= d6_entry;
    lane_valid[1][0] <= !d6_word.min_ok && (d6_word.min_rate != '0);
    lane_valid[1][1] <= !d6_word.max_ok && (d6_word.max_rate != '0);
    for (int s = 2; s < STAGES; s++) begin
      tag_valid[s] <= tag_valid[s-1];
      tag_group[s] <= tag_group[s-1];
      lane_valid[s] <= lane_valid[s-1];
    end
    if (d6_writes) begin
      for (int s = 2; s < STAGES; s++) begin
        if (tag_group[s-1] == d6_entry) begin
          tag_valid[s] <= 1'b0;
        end
      end
    end
    if (rst || flush) begin
      tag_valid <= '0;
    end
  end

  // P1: deficit, and the rate rounded down to eight significant bits
  logic [TOKEN_W-1:0] deficit [2];
  logic [RATE_W-1:0] rate_p1 [2];
  logic [12:0] shift [2];
  logic [RATE_W-1:0] start_rate [2];
  logic [12:0] start_shift [2];

  // the shift is kept one-hot so that the shifters below are a single level of choice
  always_comb begin
    start_rate[0] = d6_word.min_rate;
    start_rate[1] = d6_word.max_rate;
    for (int k = 0; k < 2; k++) begin
      start_shift[k] = 13'd1;
      for (int b = 8; b < RATE_W; b++) begin
        if (start_rate[k][b]) begin
          start_shift[k] = 13'd1 << (b - 7);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    deficit[0] <= TOKEN_W'(frame) - d6_word.min_tokens;
    deficit[1] <= TOKEN_W'(frame) - d6_word.max_tokens;
    rate_p1 <= start_rate;
    shift <= start_shift;
  end

  // cycles = ceil(deficit * 1024 / rate), taken as ceil(dividend / divisor) with both scaled by a power of two
  logic [9:0] divisor_p1 [2];
  logic [TOKEN_W+9:0] dividend_p1 [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      divisor_p1[k] = '0;
      dividend_p1[k] = '0;
      for (int i = 0; i < 13; i++) begin
        logic [7:0] mantissa;
        mantissa = 8'(rate_p1[k] >> i);
        if (shift[k][i]) begin
          divisor_p1[k] = divisor_p1[k] | ((i > 10) ? (10'(mantissa) << (i - 10)) : 10'(mantissa));
          dividend_p1[k] = dividend_p1[k] | ((i > 10) ? (TOKEN_W+10)'(deficit[k]) : ((TOKEN_W+10)'(deficit[k]) << (10 - i)));
        end
      end
    end
  end

  logic [9:0] divisor [STAGES][2];
  logic [TOKEN_W+9:0] dividend_p2 [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      divisor[2][k] <= divisor_p1[k];
      dividend_p2[k] <= dividend_p1[k];
      for (int s = 3; s < STAGES; s++) begin
        divisor[s][k] <= divisor[s-1][k];
      end
    end
  end

  // P2: round up, and give up beyond the horizon
  logic [QUOTIENT_W+9:0] dividend_p3 [2];
  logic [1:0] too_far [STAGES];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      logic [TOKEN_W+9:0] rounded;
      logic signed [TOKEN_W+11:0] beyond;
      rounded = dividend_p2[k] + (TOKEN_W+10)'(divisor[2][k]) - (TOKEN_W+10)'(1);
      beyond = (TOKEN_W+12)'(dividend_p2[k]) + (TOKEN_W+12)'(divisor[2][k]) - (TOKEN_W+12)'(1) - ((TOKEN_W+12)'(divisor[2][k]) << QUOTIENT_W);
      dividend_p3[k] <= rounded[QUOTIENT_W+9:0];
      too_far[3][k] <= !beyond[TOKEN_W+11];
    end
    for (int s = 4; s < STAGES; s++) begin
      too_far[s] <= too_far[s-1];
    end
  end

  // two quotient bits a stage, from three trial subtractions side by side
  logic [9:0] remainder [STAGES][2];
  logic [QUOTIENT_W-1:0] bits [STAGES][2];
  logic [9:0] next_remainder [STAGES][2];
  logic [QUOTIENT_W-1:0] next_bits [STAGES][2];

  always_comb begin
    for (int s = FIRST_DIVIDE; s < STAGES - 1; s++) begin
      for (int k = 0; k < 2; k++) begin
        logic [9:0] partial;
        logic [QUOTIENT_W-1:0] shifted;
        logic [11:0] widened;
        logic [12:0] less_one;
        logic [12:0] less_two;
        logic [12:0] less_three;
        if (s == FIRST_DIVIDE) begin
          partial = dividend_p3[k][QUOTIENT_W+9:QUOTIENT_W];
          shifted = dividend_p3[k][QUOTIENT_W-1:0];
        end else begin
          partial = remainder[s][k];
          shifted = bits[s][k];
        end
        widened = {partial, shifted[QUOTIENT_W-1:QUOTIENT_W-2]};
        less_one = {1'b0, widened} - 13'(divisor[s][k]);
        less_two = {1'b0, widened} - (13'(divisor[s][k]) << 1);
        less_three = {1'b0, widened} - 13'(divisor[s][k]) - (13'(divisor[s][k]) << 1);
        if (!less_three[12]) begin
          next_remainder[s][k] = less_three[9:0];
          next_bits[s][k] = {shifted[QUOTIENT_W-3:0], 2'd3};
        end else if (!less_two[12]) begin
          next_remainder[s][k] = less_two[9:0];
          next_bits[s][k] = {shifted[QUOTIENT_W-3:0], 2'd2};
        end else if (!less_one[12]) begin
          next_remainder[s][k] = less_one[9:0];
          next_bits[s][k] = {shifted[QUOTIENT_W-3:0], 2'd1};
        end else begin
          next_remainder[s][k] = widened[9:0];
          next_bits[s][k] = {shifted[QUOTIENT_W-3:0], 2'd0};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int s = FIRST_DIVIDE + 1; s < STAGES; s++) begin
        remainder[s][k] <= next_remainder[s-1][k];
        bits[s][k] <= next_bits[s-1][k];
      end
    end
  end

  // deadline, rounded up to a multiple of 32 cycles, registered before it fans out to the groups
  logic finish;
  logic [6:0] finish_group;
  logic [1:0] finish_lane;
  logic [10:0] due_slot [2];
  logic [STAMP_W-1:0] due_base;

  always_ff @(posedge clk) begin
    due_base <= now + STAMP_W'(1) - STAMP_W'(LATENCY) + STAMP_W'(31);
    finish <= tag_valid[STAGES-1] && !(d6_writes && (d6_entry == tag_group[STAGES-1]));
    finish_group <= tag_group[STAGES-1];
    finish_lane <= lane_valid[STAGES-1] & ~too_far[STAGES-1];
    for (int k = 0; k < 2; k++) begin
      logic [STAMP_W-1:0] due;
      due = due_base + STAMP_W'(bits[STAGES-1][k]);
      due_slot[k] <= due[15:5];
    end
    if (rst || flush) begin
      finish <= 1'b0;
    end
  end

  // scan, one class node's eight groups a cycle: read, then fire
  logic [3:0] slot;
  logic [3:0] read_slot;
  logic [7:0][1:0][1:0] read_state;
  logic [7:0][1:0][10:0] read_deadline;
  logic last_d5;
  logic [6:0] last_d5_entry;
  logic last_d6;
  logic [6:0] last_d6_entry;
  logic last_finish;
  logic [6:0] last_finish_group;

  always_ff @(posedge clk) begin
    slot <= slot + 4'd1;
    read_slot <= slot;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 2; k++) begin
        read_state[i][k] <= state[{slot, 3'(i)}][k];
        read_deadline[i][k] <= deadline[{slot, 3'(i)}][k];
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
        logic [10:0] ahead;
        ahead = now[15:5] - read_deadline[i][k];
        fire[i][k] = (read_state[i][k] == ARMED) && !ahead[10] && !skip;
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
        deadline[finish_group][k] <= due_slot[k];
        if (finish_lane[k]) begin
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
