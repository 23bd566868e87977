module bucket_pipe
  import rrb_pkg::*;
#(
  parameter bit COUNTS = 1'b1
) (
  input  logic clk,
  input  logic rst,
  input  logic flush,
  // acceptance cycle of the operations in D3, D4 and D6
  input  logic [STAMP_W-1:0] stamp_d3,
  input  logic [STAMP_W-1:0] stamp_d4,
  input  logic [STAMP_W-1:0] stamp_d6,
  input  logic [TOKEN_W-1:0] cap_min,
  input  logic [TOKEN_W-1:0] cap_max,
  input  logic [LENGTH_W+3:0] frame,

  input  logic op_valid,
  input  logic op_debit,
  input  logic [6:0] op_entry,
  input  logic [LENGTH_W-1:0] op_length,
  input  maint_op_t op_maint,

  input  bucket_t rdata,

  input  logic merge_valid,
  input  logic [RATE_W-1:0] merge_min_rate,
  input  logic [RATE_W-1:0] merge_max_rate,

  output logic d5_writes,
  output logic [6:0] d5_entry,
  input  logic [1:0] woken,

  output logic wen,
  output logic [6:0] waddr,
  output bucket_t wdata,

  output logic rpt_valid,
  output logic rpt_debit,
  output logic [6:0] rpt_entry,
  output logic [1:0] rpt_owner,
  output bucket_t rpt_word,

  output logic chg_valid,
  output logic [1:0] chg_state,
  output logic [1:0] chg_cause
);

  localparam int ROW_W = 38;
  localparam int SUM_W = 29;
  localparam logic signed [TOKEN_W-1:0] TOKEN_FLOOR = -(TOKEN_W'(1) <<< 25);

  typedef struct packed {
    logic valid;
    logic writes;
    logic debit;
    logic [6:0] entry;
    logic [1:0] cause;
    logic [1:0] owner;
    logic [2:0] distance;
  } control_t;

  // fields used up to D4 only
  typedef struct packed {
    logic [LENGTH_W-1:0] length;
    logic set_rates;
    logic [RATE_W-1:0] new_min;
    logic [RATE_W-1:0] new_max;
  } request_t;

  typedef struct packed {
    logic min_ok;
    logic max_ok;
    logic [COUNT_W-1:0] count;
    logic signed [TOKEN_W-1:0] max_tokens;
    logic signed [TOKEN_W-1:0] min_tokens;
  } state_t;

  typedef struct packed {
    logic [RATE_W-1:0] max_rate;
    logic [RATE_W-1:0] min_rate;
  } rates_t;

  function automatic logic [2*ROW_W-1:0] compress(input logic [ROW_W-1:0] a, input logic [ROW_W-1:0] b, input logic [ROW_W-1:0] c);
    logic [ROW_W-1:0] sum;
    logic [ROW_W-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // sign of a + b - c, with the three terms compressed first so that no adder waits for another
  function automatic logic below(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b, input logic [SUM_W-1:0] c);
    logic [SUM_W-1:0] sum;
    logic [SUM_W-1:0] carry;
    logic [SUM_W-1:0] total;
    sum = a ^ b ^ ~c;
    carry = ((a & b) | (a & ~c) | (b & ~c)) << 1;
    total = sum + (carry | SUM_W'(1));
    return total[SUM_W-1];
  endfunction

  function automatic state_t word_state(input bucket_t word);
    state_t state;
    state.min_ok = word.min_ok;
    state.max_ok = word.max_ok;
    state.count = word.byte_count;
    state.max_tokens = word.max_tokens;
    state.min_tokens = word.min_tokens;
    return state;
  endfunction

  control_t d1;
  control_t d2;
  control_t d3;
  control_t d4;
  control_t d5;
  control_t d6;
  request_t r1;
  request_t r2;
  request_t r3;
  request_t r4;

  // entry compare against the five older operations
  logic [5:1] match;
  logic [2:0] distance;

  always_comb begin
    match[1] = d2.valid && d2.writes && (d2.entry == op_entry);
    match[2] = d3.valid && d3.writes && (d3.entry == op_entry);
    match[3] = d4.valid && d4.writes && (d4.entry == op_entry);
    match[4] = d5.valid && d5.writes && (d5.entry == op_entry);
    match[5] = d6.valid && d6.writes && (d6.entry == op_entry);
    if (match[1]) begin
      distance = 3'd1;
    end else if (match[2]) begin
      distance = 3'd2;
    end else if (match[3]) begin
      distance = 3'd3;
    end else if (match[4]) begin
      distance = 3'd4;
    end else if (match[5]) begin
      distance = 3'd5;
    end else begin
      distance = 3'd0;
    end
  end

  always_comb begin
    d1.valid = op_valid;
    d1.writes = op_debit || !op_maint.read_only;
    d1.debit = op_debit;
    d1.entry = op_entry;
    d1.cause = op_debit ? CAUSE_DEBIT : op_maint.cause;
    d1.owner = op_maint.owner;
    d1.distance = distance;
    r1.length = op_debit ? op_length : '0;
    r1.set_rates = !op_debit && !op_maint.read_only && op_maint.set_rates;
    r1.new_min = op_maint.min_rate;
    r1.new_max = op_maint.max_rate;
  end

  // stage registers
  always_ff @(posedge clk) begin
    d2 <= d1;
    d3 <= d2;
    d4 <= d3;
    d5 <= d4;
    d6 <= d5;
    r2 <= r1;
    r3 <= r2;
    r4 <= r3;
    if (rst || flush) begin
      d2.valid <= 1'b0;
      d3.valid <= 1'b0;
      d4.valid <= 1'b0;
      d5.valid <= 1'b0;
      d6.valid <= 1'b0;
    end
  end

  // D2: macro word into a register
  bucket_t word_d3;

  always_ff @(posedge clk) begin
    word_d3 <= rdata;
  end

  // result history, h1 is the D6 register
  state_t h1_state;
  state_t h2_state;
  state_t h3_state;
  state_t h4_state;
  rates_t d5_rates;
  rates_t h1_rates;
  rates_t h2_rates;
  rates_t h3_rates;

  // D3: forwarded rates, elapsed time, first half of both multiplies
  rates_t d4_rates_out;
  rates_t forward_rates;
  rates_t d3_rates_old;
  logic [STAMP_W-1:0] elapsed;
  logic [ROW_W-1:0] nl;
  logic [ROW_W-1:0] min_rows [18];
  logic [ROW_W-1:0] max_rows [18];
  logic [ROW_W-1:0] min_l1 [12];
  logic [ROW_W-1:0] max_l1 [12];
  logic [ROW_W-1:0] min_l2 [8];
  logic [ROW_W-1:0] max_l2 [8];
  logic [ROW_W-1:0] min_l3 [6];
  logic [ROW_W-1:0] max_l3 [6];
  logic [ROW_W-1:0] min_l4 [4];
  logic [ROW_W-1:0] max_l4 [4];
  logic [ROW_W-1:0] min_part [4];
  logic [ROW_W-1:0] max_part [4];

  always_comb begin
    case (d3.distance)
      3'd1: forward_rates = d4_rates_out;
      3'd2: forward_rates = d5_rates;
      3'd3: forward_rates = h1_rates;
      3'd4: forward_rates = h2_rates;
      default: forward_rates = h3_rates;
    endcase
    if (d3.distance != 3'd0) begin
      d3_rates_old = forward_rates;
    end else begin
      d3_rates_old.min_rate = word_d3.min_rate;
      d3_rates_old.max_rate = word_d3.max_rate;
    end
  end

  // the length row is folded in here; its +1 goes into the D4 carry vector
  always_comb begin
    elapsed = stamp_d3 - word_d3.stamp;
    nl = ~(ROW_W'(r3.length) << 14);
    for (int i = 0; i < 17; i++) begin
      min_rows[i] = elapsed[i] ? (ROW_W'(word_d3.min_rate) << i) : '0;
      max_rows[i] = elapsed[i] ? (ROW_W'(word_d3.max_rate) << i) : '0;
    end
    min_rows[17] = nl;
    max_rows[17] = nl;
    for (int i = 0; i < 6; i++) begin
      {min_l1[2*i+1], min_l1[2*i]} = compress(min_rows[3*i], min_rows[3*i+1], min_rows[3*i+2]);
      {max_l1[2*i+1], max_l1[2*i]} = compress(max_rows[3*i], max_rows[3*i+1], max_rows[3*i+2]);
    end
    for (int i = 0; i < 4; i++) begin
      {min_l2[2*i+1], min_l2[2*i]} = compress(min_l1[3*i], min_l1[3*i+1], min_l1[3*i+2]);
      {max_l2[2*i+1], max_l2[2*i]} = compress(max_l1[3*i], max_l1[3*i+1], max_l1[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      {min_l3[2*i+1], min_l3[2*i]} = compress(min_l2[3*i], min_l2[3*i+1], min_l2[3*i+2]);
      {max_l3[2*i+1], max_l3[2*i]} = compress(max_l2[3*i], max_l2[3*i+1], max_l2[3*i+2]);
    end
    min_l3[4] = min_l2[6];
    min_l3[5] = min_l2[7];
    max_l3[4] = max_l2[6];
    max_l3[5] = max_l2[7];
    for (int i = 0; i < 2; i++) begin
      {min_l4[2*i+1], min_l4[2*i]} = compress(min_l3[3*i], min_l3[3*i+1], min_l3[3*i+2]);
      {max_l4[2*i+1], max_l4[2*i]} = compress(max_l3[3*i], max_l3[3*i+1], max_l3[3*i+2]);
    end
  end

  // a forwarded operation has elapsed = distance, at most 5, so three shifted rates replace the tree
  always_comb begin
    if (d3.distance != 3'd0) begin
      min_part[0] = d3.distance[0] ? ROW_W'(forward_rates.min_rate) : '0;
      min_part[1] = d3.distance[1] ? (ROW_W'(forward_rates.min_rate) << 1) : '0;
      min_part[2] = d3.distance[2] ? (ROW_W'(forward_rates.min_rate) << 2) : '0;
      min_part[3] = nl;
      max_part[0] = d3.distance[0] ? ROW_W'(forward_rates.max_rate) : '0;
      max_part[1] = d3.distance[1] ? (ROW_W'(forward_rates.max_rate) << 1) : '0;
      max_part[2] = d3.distance[2] ? (ROW_W'(forward_rates.max_rate) << 2) : '0;
      max_part[3] = nl;
    end else begin
      min_part = min_l4;
      max_part = max_l4;
    end
  end

  logic [ROW_W-1:0] min_rows_d4 [4];
  logic [ROW_W-1:0] max_rows_d4 [4];
  rates_t rates_old_d4;
  state_t word_state_d4;
  logic [STAMP_W-1:0] word_stamp_d4;

  always_ff @(posedge clk) begin
    min_rows_d4 <= min_part;
    max_rows_d4 <= max_part;
    rates_old_d4 <= d3_rates_old;
    word_state_d4 <= word_state(word_d3);
    word_stamp_d4 <= word_d3.stamp;
  end

  // D4: second half of the multiplies, refill - L and cap - L
  logic [ROW_W-1:0] min_m1 [3];
  logic [ROW_W-1:0] max_m1 [3];
  logic [ROW_W-1:0] min_m2 [2];
  logic [ROW_W-1:0] max_m2 [2];
  logic [ROW_W-1:0] min_total;
  logic [ROW_W-1:0] max_total;
  logic signed [TOKEN_W+1:0] min_x;
  logic signed [TOKEN_W+1:0] max_x;
  logic [LENGTH_W+3:0] scaled_length;
  logic signed [TOKEN_W-1:0] min_cap_l;
  logic signed [TOKEN_W-1:0] max_cap_l;
  logic signed [TOKEN_W:0] min_cap_lf;
  logic signed [TOKEN_W:0] max_cap_lf;
  logic [COUNT_W-1:0] increment;
  state_t preselect;
  logic [STAMP_W-1:0] stamp_seen;

  always_comb begin
    {min_m1[1], min_m1[0]} = compress(min_rows_d4[0], min_rows_d4[1], min_rows_d4[2]);
    {max_m1[1], max_m1[0]} = compress(max_rows_d4[0], max_rows_d4[1], max_rows_d4[2]);
    min_m1[2] = min_rows_d4[3];
    max_m1[2] = max_rows_d4[3];
    {min_m2[1], min_m2[0]} = compress(min_m1[0], min_m1[1], min_m1[2]);
    {max_m2[1], max_m2[0]} = compress(max_m1[0], max_m1[1], max_m1[2]);
    min_total = min_m2[0] + (min_m2[1] | ROW_W'(1));
    max_total = max_m2[0] + (max_m2[1] | ROW_W'(1));
    min_x = min_total[ROW_W-1:10];
    max_x = max_total[ROW_W-1:10];
  end

  always_comb begin
    scaled_length = {r4.length, 4'b0000};
    min_cap_l = cap_min - TOKEN_W'(scaled_length);
    max_cap_l = cap_max - TOKEN_W'(scaled_length);
    min_cap_lf = (TOKEN_W+1)'(cap_min) - (TOKEN_W+1)'(scaled_length) - (TOKEN_W+1)'(frame);
    max_cap_lf = (TOKEN_W+1)'(cap_max) - (TOKEN_W+1)'(scaled_length) - (TOKEN_W+1)'(frame);
    if (COUNTS && d4.debit) begin
      increment = COUNT_W'((LENGTH_W+1)'(r4.length) + (LENGTH_W+1)'(8)) >> 4;
    end else begin
      increment = '0;
    end
  end

  always_comb begin
    if (d4.debit && merge_valid) begin
      d4_rates_out.min_rate = merge_min_rate;
      d4_rates_out.max_rate = merge_max_rate;
    end else if (r4.set_rates) begin
      d4_rates_out.min_rate = r4.new_min;
      d4_rates_out.max_rate = r4.new_max;
    end else begin
      d4_rates_out = rates_old_d4;
    end
  end

  // results older than one cycle are selected here, the newest in the D5 loop
  always_comb begin
    case (d4.distance)
      3'd2: preselect = h1_state;
      3'd3: preselect = h2_state;
      3'd4: preselect = h3_state;
      3'd5: preselect = h4_state;
      default: preselect = word_state_d4;
    endcase
    if (d4.distance != 3'd0) begin
      stamp_seen = stamp_d4 - STAMP_W'(d4.distance);
    end else begin
      stamp_seen = word_stamp_d4;
    end
  end

  logic signed [TOKEN_W+1:0] min_x_d5;
  logic signed [TOKEN_W+1:0] max_x_d5;
  logic signed [TOKEN_W-1:0] min_cap_l_d5;
  logic signed [TOKEN_W-1:0] max_cap_l_d5;
  logic min_cap_neg_d5;
  logic max_cap_neg_d5;
  logic min_cap_ok_d5;
  logic max_cap_ok_d5;
  logic [COUNT_W-1:0] increment_d5;
  logic [STAMP_W-1:0] stamp_seen_d5;

  always_ff @(posedge clk) begin
    min_x_d5 <= min_x;
    max_x_d5 <= max_x;
    min_cap_l_d5 <= min_cap_l;
    max_cap_l_d5 <= max_cap_l;
    min_cap_neg_d5 <= min_cap_l[TOKEN_W-1];
    max_cap_neg_d5 <= max_cap_l[TOKEN_W-1];
    min_cap_ok_d5 <= !min_cap_lf[TOKEN_W];
    max_cap_ok_d5 <= !max_cap_lf[TOKEN_W];
    increment_d5 <= increment;
    d5_rates <= d4_rates_out;
    stamp_seen_d5 <= stamp_seen;
  end

  // D5: saturating debit and hysteresis; the forwarding select sits at the end of the loop because its
  // control is known a cycle ahead
  state_t selected;
  state_t result;
  logic min_ok_old;
  logic max_ok_old;
  logic signed [SUM_W-1:0] min_sum;
  logic signed [SUM_W-1:0] max_sum;
  logic min_under_cap;
  logic max_under_cap;
  logic min_under_frame;
  logic max_under_frame;
  logic signed [TOKEN_W-1:0] min_result;
  logic signed [TOKEN_W-1:0] max_result;
  logic min_neg;
  logic max_neg;
  logic min_full;
  logic max_full;
  logic min_ok_new;
  logic max_ok_new;

  always_ff @(posedge clk) begin
    selected <= (d4.distance == 3'd1) ? result : preselect;
  end

  assign d5_writes = d5.valid && d5.writes;
  assign d5_entry = d5.entry;

  always_comb begin
    min_ok_old = selected.min_ok || woken[0];
    max_ok_old = selected.max_ok || woken[1];

    min_sum = SUM_W'(selected.min_tokens) + SUM_W'(min_x_d5);
    max_sum = SUM_W'(selected.max_tokens) + SUM_W'(max_x_d5);
    min_under_cap = below(SUM_W'(selected.min_tokens), SUM_W'(min_x_d5), SUM_W'(min_cap_l_d5));
    max_under_cap = below(SUM_W'(selected.max_tokens), SUM_W'(max_x_d5), SUM_W'(max_cap_l_d5));
    min_under_frame = below(SUM_W'(selected.min_tokens), SUM_W'(min_x_d5), SUM_W'(frame));
    max_under_frame = below(SUM_W'(selected.max_tokens), SUM_W'(max_x_d5), SUM_W'(frame));

    if (!min_under_cap) begin
      min_result = min_cap_l_d5;
      min_neg = min_cap_neg_d5;
      min_full = min_cap_ok_d5;
    end else begin
      min_result = (min_sum[SUM_W-1] && (min_sum[SUM_W-2:TOKEN_W-1] != '1)) ? TOKEN_FLOOR : min_sum[TOKEN_W-1:0];
      min_neg = min_sum[SUM_W-1];
      min_full = !min_under_frame;
    end
    if (!max_under_cap) begin
      max_result = max_cap_l_d5;
      max_neg = max_cap_neg_d5;
      max_full = max_cap_ok_d5;
    end else begin
      max_result = (max_sum[SUM_W-1] && (max_sum[SUM_W-2:TOKEN_W-1] != '1)) ? TOKEN_FLOOR : max_sum[TOKEN_W-1:0];
      max_neg = max_sum[SUM_W-1];
      max_full = !max_under_frame;
    end
    min_ok_new = min_ok_old ? !min_neg : min_full;
    max_ok_new = max_ok_old ? !max_neg : max_full;

    if (d5.writes) begin
      result.min_ok = min_ok_new;
      result.max_ok = max_ok_new;
      result.count = COUNTS ? (selected.count + increment_d5) : '0;
      result.max_tokens = max_result;
      result.min_tokens = min_result;
    end else begin
      result = selected;
    end
  end

  // D6: write back and report
  logic [1:0] ok_old_d6;
  logic [STAMP_W-1:0] seen_d6;

  always_ff @(posedge clk) begin
    h1_state <= result;
    h1_rates <= d5_rates;
    seen_d6 <= stamp_seen_d5;
    ok_old_d6 <= {min_ok_old, max_ok_old};
    h2_state <= h1_state;
    h3_state <= h2_state;
    h4_state <= h3_state;
    h2_rates <= h1_rates;
    h3_rates <= h2_rates;
  end

  bucket_t word_d6;

  always_comb begin
    word_d6.max_ok = h1_state.max_ok;
    word_d6.min_ok = h1_state.min_ok;
    word_d6.byte_count = h1_state.count;
    word_d6.stamp = d6.writes ? stamp_d6 : seen_d6;
    word_d6.max_rate = h1_rates.max_rate;
    word_d6.min_rate = h1_rates.min_rate;
    word_d6.max_tokens = h1_state.max_tokens;
    word_d6.min_tokens = h1_state.min_tokens;
  end

  assign wen = d6.valid && d6.writes;
  assign waddr = d6.entry;
  assign wdata = word_d6;

  assign rpt_valid = d6.valid;
  assign rpt_debit = d6.debit;
  assign rpt_entry = d6.entry;
  assign rpt_owner = d6.owner;
  assign rpt_word = word_d6;

  assign chg_valid = d6.valid && d6.writes && ({h1_state.min_ok, h1_state.max_ok} != ok_old_d6);
  assign chg_state = {h1_state.min_ok, h1_state.max_ok};
  assign chg_cause = d6.cause;

endmodule
