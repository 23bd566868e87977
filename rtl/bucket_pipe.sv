module bucket_pipe
  import rrb_pkg::*;
#(
  parameter bit COUNTS = 1'b1
) (
  input  logic clk,
  input  logic rst,
  input  logic flush,
  // acceptance cycle of the operations in D2 and D5
  input  logic [STAMP_W-1:0] stamp_d2,
  input  logic [STAMP_W-1:0] stamp_d5,
  input  logic [TOKEN_W-1:0] cap_min,
  input  logic [TOKEN_W-1:0] cap_max,
  input  logic [LENGTH_W+3:0] frame,

  input  logic init_write,
  input  logic [6:0] init_entry,

  input  logic op_valid,
  input  logic op_debit,
  input  logic [6:0] op_entry,
  input  logic [LENGTH_W-1:0] op_length,
  input  maint_op_t op_maint,
  input  logic op_granted,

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

  localparam int PRODUCT_W = RATE_W + 8;
  localparam int SHIFTED_W = PRODUCT_W + 9;
  localparam int DIFF_W = PRODUCT_W + 2;
  localparam int BLOCKS = (STAMP_W + 3) / 4;
  localparam int REFILL_W = TOKEN_W + 2;
  localparam int SUM_W = TOKEN_W + 3;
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

  // a dequeue carries its length, a maintenance operation its new rates, in the same bits
  typedef struct packed {
    logic set_rates;
    logic [2*RATE_W-1:0] data;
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

  // sign of a + b - c, the three terms compressed first
  function automatic logic below(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b, input logic [SUM_W-1:0] c);
    logic [SUM_W-1:0] sum;
    logic [SUM_W-1:0] carry;
    logic [SUM_W-1:0] total;
    sum = a ^ b ^ ~c;
    carry = ((a & b) | (a & ~c) | (b & ~c)) << 1;
    total = sum + (carry | SUM_W'(1));
    return total[SUM_W-1];
  endfunction

  control_t d1;
  control_t d2;
  control_t d3;
  control_t d4;
  control_t d5;
  control_t d6;
  request_t p1;
  request_t p2;
  request_t p3;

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
    p1.set_rates = !op_debit && !op_maint.read_only && op_maint.set_rates;
    // the wide select takes the grant, which is the complement of op_debit for a valid operation, so that
    // op_debit keeps a light load
    p1.data = op_granted ? {op_maint.max_rate, op_maint.min_rate} : (2*RATE_W)'(op_length);
  end

  // stage registers
  always_ff @(posedge clk) begin
    d2 <= d1;
    d3 <= d2;
    d4 <= d3;
    d5 <= d4;
    d6 <= d5;
    if (init_write) begin
      d6.entry <= init_entry;
    end
    p2 <= p1;
    p3 <= p2;
    if (rst || flush) begin
      d2.valid <= 1'b0;
      d3.valid <= 1'b0;
      d4.valid <= 1'b0;
      d5.valid <= 1'b0;
      d6.valid <= 1'b0;
    end
  end

  // results kept for forwarding: the D6 register and one cycle beyond it
  state_t result;
  state_t h1_state;
  state_t h2_state;
  rates_t d4_rates_out;
  rates_t d5_rates;
  rates_t h1_rates;
  rates_t h2_rates;

  // D2: macro word into a register, or the result of an older operation three to five cycles ahead; the
  // elapsed time is begun here in blocks of four bits, so that D3 only joins them before the multiply
  state_t word_state;
  rates_t word_rates;
  rates_t rates_in;
  logic [4*BLOCKS-1:0] addend_stamp;
  logic [4*BLOCKS-1:0] addend_stored;
  logic [4*BLOCKS-1:0] sum_plain;
  logic [4*BLOCKS-1:0] sum_carried;
  logic [BLOCKS-1:0] carry_plain;
  logic [BLOCKS-1:0] carry_carried;
  logic [STAMP_W-1:0] old_stamp;

  always_comb begin
    case (d2.distance)
      3'd2: rates_in = d4_rates_out;
      3'd3: rates_in = d5_rates;
      3'd4: rates_in = h1_rates;
      3'd5: rates_in = h2_rates;
      default: begin
        rates_in.min_rate = rdata.min_rate;
        rates_in.max_rate = rdata.max_rate;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    word_rates <= rates_in;
    case (d2.distance)
      3'd3: word_state <= result;
      3'd4: word_state <= h1_state;
      3'd5: word_state <= h2_state;
      default: begin
        word_state.min_ok <= rdata.min_ok;
        word_state.max_ok <= rdata.max_ok;
        word_state.count <= COUNTS ? rdata.byte_count : '0;
        word_state.max_tokens <= rdata.max_tokens;
        word_state.min_tokens <= rdata.min_tokens;
      end
    endcase
  end

  // elapsed time as stamp + ~stored + 1, each block added for either carry in; a forwarded operation adds
  // distance - 1 and zero. The stored stamp goes on to D6 for the report of a read-only operation.
  always_comb begin
    if (d2.distance != 3'd0) begin
      addend_stamp = (4*BLOCKS)'(d2.distance - 3'd1);
      addend_stored = '0;
    end else begin
      addend_stamp = (4*BLOCKS)'(stamp_d2);
      addend_stored = (4*BLOCKS)'(~rdata.stamp);
    end
  end

  always_ff @(posedge clk) begin
    if (d2.distance != 3'd0) begin
      old_stamp <= stamp_d2 - STAMP_W'(d2.distance);
    end else begin
      old_stamp <= rdata.stamp;
    end
    for (int k = 0; k < BLOCKS; k++) begin
      {carry_plain[k], sum_plain[4*k +: 4]} <= 5'(addend_stamp[4*k +: 4]) + 5'(addend_stored[4*k +: 4]);
      {carry_carried[k], sum_carried[4*k +: 4]} <= 5'(addend_stamp[4*k +: 4]) + 5'(addend_stored[4*k +: 4]) + 5'd1;
    end
  end

  // D3: elapsed time cut to eight significant bits, m << e, and both rates times m, left as a sum and a
  // carry word; an operation right behind its predecessor has m = 1 and takes the rates that D4 hands over
  // without the multiply. The triples for the radix-4 rows are formed beside the elapsed time.
  rates_t rates_old;
  logic [3:0] exponent;
  logic [7:0] mantissa;
  logic [STAMP_W-1:0] elapsed;
  logic [BLOCKS-1:0] block_carry;
  logic [4*BLOCKS-1:0] elapsed_blocks;
  logic [RATE_W+1:0] triple_min;
  logic [RATE_W+1:0] triple_max;

  function automatic logic [1:0][DIFF_W-1:0] compress(input logic [DIFF_W-1:0] a, input logic [DIFF_W-1:0] b, input logic [DIFF_W-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [1:0][DIFF_W-1:0] refill_words(input logic [RATE_W-1:0] rate, input logic [RATE_W+1:0] triple, input logic [7:0] digits);
    logic [DIFF_W-1:0] rows [4];
    logic [1:0][DIFF_W-1:0] first;
    for (int j = 0; j < 4; j++) begin
      case (digits[2*j +: 2])
        2'd0: rows[j] = '0;
        2'd1: rows[j] = DIFF_W'(rate) << (2 * j);
        2'd2: rows[j] = DIFF_W'(rate) << (2 * j + 1);
        default: rows[j] = DIFF_W'(triple) << (2 * j);
      endcase
    end
    first = compress(rows[0], rows[1], rows[2]);
    return compress(first[0], first[1], rows[3]);
  endfunction

  always_comb begin
    rates_old = (d3.distance == 3'd1) ? d4_rates_out : word_rates;

    // carry into each block as a sum of products over the lower blocks, the +1 entering block 0
    for (int k = 0; k < BLOCKS; k++) begin
      block_carry[k] = 1'b1;
      for (int j = 0; j < k; j++) begin
        block_carry[k] = block_carry[k] && carry_carried[j];
      end
      for (int j = 0; j < k; j++) begin
        logic term;
        term = carry_plain[j];
        for (int i = j + 1; i < k; i++) begin
          term = term && carry_carried[i];
        end
        block_carry[k] = block_carry[k] || term;
      end
      elapsed_blocks[4*k +: 4] = block_carry[k] ? sum_carried[4*k +: 4] : sum_plain[4*k +: 4];
    end
    elapsed = elapsed_blocks[STAMP_W-1:0];

    // one-hot leading bit, so that the mantissa is an and-or select rather than a shift behind an encoder
    mantissa = (elapsed[STAMP_W-1:8] == '0) ? elapsed[7:0] : 8'd0;
    exponent = 4'd0;
    for (int b = 8; b < STAMP_W; b++) begin
      if (elapsed[b] && ((elapsed >> (b + 1)) == '0)) begin
        mantissa = mantissa | elapsed[b-7 +: 8];
        exponent = exponent | 4'(b - 7);
      end
    end
    triple_min = (RATE_W+2)'(word_rates.min_rate) + ((RATE_W+2)'(word_rates.min_rate) << 1);
    triple_max = (RATE_W+2)'(word_rates.max_rate) + ((RATE_W+2)'(word_rates.max_rate) << 1);
  end

  logic [1:0][DIFF_W-1:0] refill_min_d4;
  logic [1:0][DIFF_W-1:0] refill_max_d4;
  logic [DIFF_W-1:0] length_row_d4;
  logic [3:0] exponent_d4;
  rates_t rates_d4;
  state_t state_d4;
  logic [STAMP_W-1:0] old_stamp_d4;
  logic [LENGTH_W-1:0] length_d4;

  always_ff @(posedge clk) begin
    if (d3.distance == 3'd1) begin
      refill_min_d4 <= {DIFF_W'(0), DIFF_W'(d4_rates_out.min_rate)};
      refill_max_d4 <= {DIFF_W'(0), DIFF_W'(d4_rates_out.max_rate)};
    end else begin
      refill_min_d4 <= refill_words(word_rates.min_rate, triple_min, mantissa);
      refill_max_d4 <= refill_words(word_rates.max_rate, triple_max, mantissa);
    end
    length_row_d4 <= (DIFF_W'(d3.debit ? LENGTH_W'(p3.data) : '0) << 14) >> exponent;
    exponent_d4 <= exponent;
    rates_d4 <= p3.set_rates ? rates_t'(p3.data) : rates_old;
    state_d4 <= (d3.distance == 3'd2) ? result : word_state;
    old_stamp_d4 <= old_stamp;
    length_d4 <= d3.debit ? LENGTH_W'(p3.data) : '0;
  end

  // D4: refill - L as (m * rate - L >> e) << e, which is exact since e is below 14, cap - L, and the rates
  // to write; the complemented length row takes its +1 in the free low bit of the carry word
  logic [1:0][DIFF_W-1:0] min_words;
  logic [1:0][DIFF_W-1:0] max_words;
  logic signed [DIFF_W-1:0] min_difference;
  logic signed [DIFF_W-1:0] max_difference;
  logic [SHIFTED_W:0] min_total;
  logic [SHIFTED_W:0] max_total;
  logic [LENGTH_W+3:0] scaled_length;
  logic signed [TOKEN_W-1:0] min_cap_l;
  logic signed [TOKEN_W-1:0] max_cap_l;
  logic signed [TOKEN_W:0] min_cap_lf;
  logic signed [TOKEN_W:0] max_cap_lf;
  logic [11:0] increment;

  // no clamp is needed on the refill: one of 2^26 - 1 or more ends at cap - L anyway
  always_comb begin
    min_words = compress(refill_min_d4[0], refill_min_d4[1], ~length_row_d4);
    max_words = compress(refill_max_d4[0], refill_max_d4[1], ~length_row_d4);
    min_difference = min_words[0] + (min_words[1] | DIFF_W'(1));
    max_difference = max_words[0] + (max_words[1] | DIFF_W'(1));
    min_total = (SHIFTED_W+1)'(min_difference) << exponent_d4;
    max_total = (SHIFTED_W+1)'(max_difference) << exponent_d4;
    scaled_length = {length_d4, 4'b0000};
    min_cap_l = cap_min - TOKEN_W'(scaled_length);
    max_cap_l = cap_max - TOKEN_W'(scaled_length);
    min_cap_lf = (TOKEN_W+1)'(cap_min) - (TOKEN_W+1)'(scaled_length) - (TOKEN_W+1)'(frame);
    max_cap_lf = (TOKEN_W+1)'(cap_max) - (TOKEN_W+1)'(scaled_length) - (TOKEN_W+1)'(frame);
    increment = COUNTS ? 12'(((LENGTH_W+1)'(length_d4) + (LENGTH_W+1)'(8)) >> 4) : '0;
    if (d4.debit && merge_valid) begin
      d4_rates_out.min_rate = merge_min_rate;
      d4_rates_out.max_rate = merge_max_rate;
    end else begin
      d4_rates_out = rates_d4;
    end
  end

  logic signed [REFILL_W-1:0] min_x_d5;
  logic signed [REFILL_W-1:0] max_x_d5;
  logic signed [TOKEN_W-1:0] min_cap_l_d5;
  logic signed [TOKEN_W-1:0] max_cap_l_d5;
  logic min_cap_ok_d5;
  logic max_cap_ok_d5;
  logic [11:0] increment_d5;
  logic [STAMP_W-1:0] old_stamp_d5;
  state_t selected;

  always_ff @(posedge clk) begin
    min_x_d5 <= min_total[SHIFTED_W:10];
    max_x_d5 <= max_total[SHIFTED_W:10];
    min_cap_l_d5 <= min_cap_l;
    max_cap_l_d5 <= max_cap_l;
    min_cap_ok_d5 <= !min_cap_lf[TOKEN_W];
    max_cap_ok_d5 <= !max_cap_lf[TOKEN_W];
    increment_d5 <= increment;
    d5_rates <= d4_rates_out;
    old_stamp_d5 <= old_stamp_d4;
    selected <= (d4.distance == 3'd1) ? result : state_d4;
  end

  // D5: saturating debit and hysteresis, the only single-cycle loop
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
      min_neg = min_cap_l_d5[TOKEN_W-1];
      min_full = min_cap_ok_d5;
    end else begin
      min_result = (min_sum[SUM_W-1] && (min_sum[SUM_W-2:TOKEN_W-1] != '1)) ? TOKEN_FLOOR : min_sum[TOKEN_W-1:0];
      min_neg = min_sum[SUM_W-1];
      min_full = !min_under_frame;
    end
    if (!max_under_cap) begin
      max_result = max_cap_l_d5;
      max_neg = max_cap_l_d5[TOKEN_W-1];
      max_full = max_cap_ok_d5;
    end else begin
      max_result = (max_sum[SUM_W-1] && (max_sum[SUM_W-2:TOKEN_W-1] != '1)) ? TOKEN_FLOOR : max_sum[TOKEN_W-1:0];
      max_neg = max_sum[SUM_W-1];
      max_full = !max_under_frame;
    end

    if (d5.writes) begin
      result.min_ok = min_ok_old ? !min_neg : min_full;
      result.max_ok = max_ok_old ? !max_neg : max_full;
      result.count = COUNTS ? (selected.count + COUNT_W'(increment_d5)) : '0;
      result.max_tokens = max_result;
      result.min_tokens = min_result;
    end else begin
      result = selected;
    end
  end

  // D6: write back and report; the initialization writes through the same registers, and the memory
  // write port is driven from flops alone
  logic wen_d6;
  logic [1:0] ok_old_d6;
  logic [STAMP_W-1:0] stamp_d6;

  always_ff @(posedge clk) begin
    wen_d6 <= init_write || (d5.valid && d5.writes && !flush);
    if (init_write) begin
      h1_state.min_ok <= 1'b1;
      h1_state.max_ok <= 1'b1;
      h1_state.count <= '0;
      h1_state.max_tokens <= cap_max;
      h1_state.min_tokens <= cap_min;
      h1_rates <= '0;
    end else begin
      h1_state <= result;
      h1_rates <= d5_rates;
    end
    stamp_d6 <= (init_write || d5.writes) ? stamp_d5 : old_stamp_d5;
    ok_old_d6 <= {min_ok_old, max_ok_old};
    h2_state <= h1_state;
    h2_rates <= h1_rates;
    if (rst) begin
      wen_d6 <= 1'b0;
    end
  end

  bucket_t word_d6;

  always_comb begin
    word_d6.max_ok = h1_state.max_ok;
    word_d6.min_ok = h1_state.min_ok;
    word_d6.byte_count = h1_state.count;
    word_d6.stamp = stamp_d6;
    word_d6.max_rate = h1_rates.max_rate;
    word_d6.min_rate = h1_rates.min_rate;
    word_d6.max_tokens = h1_state.max_tokens;
    word_d6.min_tokens = h1_state.min_tokens;
  end

  assign wen = wen_d6;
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
