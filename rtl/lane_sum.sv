module lane_sum
  import rrb_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst,

  // water-filling contributions, control from lane 0
  input  logic pool_valid,
  input  logic pool_first,
  input  logic pool_last,
  input  logic [1:0] pool_round,
  input  logic [2:0] pool_tag,
  input  logic [LANES-1:0][15:0] pool_contrib,
  input  logic [LANES-1:0] pool_open,

  // accumulated share of a group, slot named by lane 0 in its hit cycle
  input  logic [2:0] share_slot,
  output logic [EST_RATE_W-1:0] slot_share,

  // measured rates, control from lane 0
  input  logic meas_valid,
  input  logic meas_first,
  input  logic meas_last,
  input  logic [6:0] meas_group,
  input  logic [LANES-1:0][15:0] meas_value,
  output logic group_meas_valid,
  output logic [6:0] group_meas_group,
  output logic [17:0] group_meas_sum
);

  localparam logic [14:0] RATE_MAX = 15'h7fff;

  // reciprocals for the share division, exact for every pool below 2^18
  localparam logic [17:0] RECIP_3 = 18'd174763;
  localparam logic [17:0] RECIP_5 = 18'd52429;
  localparam logic [17:0] RECIP_7 = 18'd149797;

  // full adders across a row, sum and carry kept apart
  function automatic logic [71:0] compress(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // The reciprocal product leaves the first stage in carry-save form, as a
  // sum row and a carry row, and is added up in the next stage.
  function automatic logic [71:0] product_rows(input logic [17:0] value, input logic [17:0] recip);
    logic [35:0] level1 [12];
    logic [35:0] level2 [8];
    logic [35:0] level3 [6];
    logic [35:0] level4 [4];
    logic [35:0] level5 [3];
    logic [35:0] rows [18];
    for (int i = 0; i < 18; i++) begin
      rows[i] = recip[i] ? 36'(value) << i : 36'd0;
    end
    for (int g = 0; g < 6; g++) begin
      {level1[2 * g], level1[2 * g + 1]} = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    for (int g = 0; g < 4; g++) begin
      {level2[2 * g], level2[2 * g + 1]} = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      {level3[2 * g], level3[2 * g + 1]} = compress(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int g = 0; g < 2; g++) begin
      {level4[2 * g], level4[2 * g + 1]} = compress(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
    end
    {level5[0], level5[1]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return compress(level5[0], level5[1], level5[2]);
  endfunction

  // input registers
  logic in_pool_valid;
  logic in_pool_first;
  logic in_pool_last;
  logic [1:0] in_pool_round;
  logic [2:0] in_pool_tag;
  logic signed [15:0] in_contrib [LANES];
  logic in_open [LANES];
  logic in_meas_valid;
  logic in_meas_first;
  logic in_meas_last;
  logic [6:0] in_meas_group;
  logic [15:0] in_meas [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_pool_valid <= 1'b0;
      in_meas_valid <= 1'b0;
    end else begin
      in_pool_valid <= pool_valid;
      in_meas_valid <= meas_valid;
    end
    in_pool_first <= pool_first;
    in_pool_last <= pool_last;
    in_pool_round <= pool_round;
    in_pool_tag <= pool_tag;
    in_meas_first <= meas_first;
    in_meas_last <= meas_last;
    in_meas_group <= meas_group;
    for (int l = 0; l < LANES; l++) begin
      in_contrib[l] <= pool_contrib[l];
      in_open[l] <= pool_open[l];
      in_meas[l] <= meas_value[l];
    end
  end

  // sums over the lanes
  logic signed [18:0] pool_step;
  logic [3:0] open_step;
  logic [17:0] meas_step;
  logic step_meas_valid;
  logic step_meas_first;
  logic step_meas_last;
  logic [6:0] step_meas_group;
  logic [17:0] step_meas;

  always_comb begin
    pool_step = '0;
    open_step = '0;
    meas_step = '0;
    for (int l = 0; l < LANES; l++) begin
      pool_step = pool_step + 19'(in_contrib[l]);
      open_step = open_step + 4'(in_open[l]);
      meas_step = meas_step + 18'(in_meas[l]);
    end
  end

  // Below eight lanes the siblings of one round arrive a bank period apart,
  // interleaved with the other three rounds of the window, so each round
  // keeps its own running total.
  logic signed [18:0] round_pool [4];
  logic [3:0] round_open [4];
  logic signed [18:0] pool_next;
  logic [3:0] open_next;

  assign pool_next = (in_pool_first ? 19'sd0 : round_pool[in_pool_round]) + pool_step;
  assign open_next = (in_pool_first ? 4'd0 : round_open[in_pool_round]) + open_step;

  logic total_valid;
  logic total_first_round;
  logic [2:0] total_tag;
  logic signed [18:0] total_pool;
  logic [3:0] total_open;
  logic [17:0] total_meas;
  logic [17:0] divide_recip;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_meas_valid <= 1'b0;
    end else begin
      step_meas_valid <= in_meas_valid;
    end
    step_meas_first <= in_meas_first;
    step_meas_last <= in_meas_last;
    step_meas_group <= in_meas_group;
    step_meas <= meas_step;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
      group_meas_valid <= 1'b0;
    end else begin
      total_valid <= in_pool_valid && in_pool_last;
      group_meas_valid <= step_meas_valid && step_meas_last;
    end
    if (in_pool_valid && !in_pool_last) begin
      round_pool[in_pool_round] <= pool_next;
      round_open[in_pool_round] <= open_next;
    end
    total_pool <= pool_next;
    total_open <= open_next;
    total_tag <= in_pool_tag;
    total_first_round <= in_pool_round == 2'd0;
    case (open_next)
      4'd3, 4'd6: divide_recip <= RECIP_3;
      4'd5: divide_recip <= RECIP_5;
      4'd7: divide_recip <= RECIP_7;
      default: divide_recip <= '0;
    endcase
    if (step_meas_valid) begin
      total_meas <= (step_meas_first ? 18'd0 : total_meas) + step_meas;
      group_meas_group <= step_meas_group;
    end
  end

  assign group_meas_sum = total_meas;

  // Share division, product over two stages, the reciprocal chosen with the
  // total. The product rows take the total from its flops: a negative pool
  // goes on with no open tenant, which stops the round with a zero share, and
  // six open tenants take one more bit of the product in place of halving the
  // pool.
  logic [17:0] pool_clamped;

  assign pool_clamped = total_pool[18] ? 18'd0 : total_pool[17:0];

  logic split_valid;
  logic split_first_round;
  logic [2:0] split_tag;
  logic [17:0] split_pool;
  logic [3:0] split_open;
  logic [35:0] split_sum;
  logic [35:0] split_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= total_valid;
    end
    split_first_round <= total_first_round;
    split_tag <= total_tag;
    split_pool <= pool_clamped;
    split_open <= total_pool[18] ? 4'd0 : total_open;
    {split_sum, split_carry} <= product_rows(total_pool[17:0], divide_recip);
  end

  // full product
  logic product_valid;
  logic product_first_round;
  logic [2:0] product_tag;
  logic [17:0] product_pool;
  logic [3:0] product_open;
  logic [35:0] product;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= split_valid;
    end
    product_first_round <= split_first_round;
    product_tag <= split_tag;
    product_pool <= split_pool;
    product_open <= split_open;
    product <= split_sum + split_carry;
  end

  // quotient and the stop conditions
  logic [17:0] quotient;

  always_comb begin
    case (product_open)
      4'd1: quotient = product_pool;
      4'd2: quotient = product_pool >> 1;
      4'd3: quotient = 18'(product[35:19]);
      4'd4: quotient = product_pool >> 2;
      4'd5: quotient = 18'(product[35:18]);
      4'd6: quotient = 18'(product[35:20]);
      4'd7: quotient = 18'(product[35:20]);
      4'd8: quotient = product_pool >> 3;
      default: quotient = '0;
    endcase
  end

  logic share_valid;
  logic share_first_round;
  logic [2:0] share_tag;
  logic [14:0] share;
  logic share_stop;

  always_ff @(posedge clk) begin
    if (rst) begin
      share_valid <= 1'b0;
    end else begin
      share_valid <= product_valid;
    end
    share_first_round <= product_first_round;
    share_tag <= product_tag;
    share <= (quotient > 18'd32767) ? RATE_MAX : quotient[14:0];
    share_stop <= product_open == 4'd0 || product_pool == 18'd0 || quotient == 18'd0;
  end

  // accumulated share of the groups in flight, slot g mod 8; round 0 starts
  // from zero, and a share still being added is forwarded to the read
  logic [14:0] group_share [8];
  logic [15:0] share_sum;

  assign share_sum = 16'(share_first_round ? 15'd0 : group_share[share_tag]) + 16'(share_stop ? 15'd0 : share);

  always_ff @(posedge clk) begin
    if (share_valid) begin
      group_share[share_tag] <= share_sum[15] ? RATE_MAX : share_sum[14:0];
    end
    if (share_valid && share_tag == share_slot) begin
      slot_share <= share_sum[15] ? RATE_MAX : share_sum[14:0];
    end else begin
      slot_share <= group_share[share_slot];
    end
  end

endmodule
