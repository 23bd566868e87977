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
  input  logic [2:0] pool_tag,
  input  logic [LANES-1:0][15:0] pool_contrib,
  input  logic [LANES-1:0] pool_open,
  output logic [2:0] share_tag_ahead,
  output logic share_valid,
  output logic [2:0] share_tag,
  output logic [EST_RATE_W-1:0] share,
  output logic share_stop,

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

  localparam int QUADS = (LANES + 3) / 4;

  // reciprocals for the share division, exact for every pool below 2^18
  localparam logic [17:0] RECIP_3 = 18'd174763;
  localparam logic [17:0] RECIP_5 = 18'd52429;
  localparam logic [17:0] RECIP_7 = 18'd149797;

  // input registers
  logic in_pool_valid;
  logic in_pool_first;
  logic in_pool_last;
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

  // first level, four lanes a quad
  logic signed [17:0] quad_pool_next [QUADS];
  logic [2:0] quad_open_next [QUADS];
  logic [17:0] quad_meas_next [QUADS];

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      quad_pool_next[q] = '0;
      quad_open_next[q] = '0;
      quad_meas_next[q] = '0;
      for (int k = 0; k < 4; k++) begin
        if (4 * q + k < LANES) begin
          quad_pool_next[q] = quad_pool_next[q] + 18'(in_contrib[4 * q + k]);
          quad_open_next[q] = quad_open_next[q] + 3'(in_open[4 * q + k]);
          quad_meas_next[q] = quad_meas_next[q] + 18'(in_meas[4 * q + k]);
        end
      end
    end
  end

  logic quad_pool_valid;
  logic quad_pool_first;
  logic quad_pool_last;
  logic [2:0] quad_pool_tag;
  logic signed [17:0] quad_pool [QUADS];
  logic [2:0] quad_open [QUADS];
  logic quad_meas_valid;
  logic quad_meas_first;
  logic quad_meas_last;
  logic [6:0] quad_meas_group;
  logic [17:0] quad_meas [QUADS];

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_pool_valid <= 1'b0;
      quad_meas_valid <= 1'b0;
    end else begin
      quad_pool_valid <= in_pool_valid;
      quad_meas_valid <= in_meas_valid;
    end
    quad_pool_first <= in_pool_first;
    quad_pool_last <= in_pool_last;
    quad_pool_tag <= in_pool_tag;
    quad_meas_first <= in_meas_first;
    quad_meas_last <= in_meas_last;
    quad_meas_group <= in_meas_group;
    for (int q = 0; q < QUADS; q++) begin
      quad_pool[q] <= quad_pool_next[q];
      quad_open[q] <= quad_open_next[q];
      quad_meas[q] <= quad_meas_next[q];
    end
  end

  // group totals, accumulated over the siblings of a lane
  logic signed [18:0] pool_step;
  logic [3:0] open_step;
  logic [17:0] meas_step;

  always_comb begin
    pool_step = '0;
    open_step = '0;
    meas_step = '0;
    for (int q = 0; q < QUADS; q++) begin
      pool_step = pool_step + 19'(quad_pool[q]);
      open_step = open_step + 4'(quad_open[q]);
      meas_step = meas_step + quad_meas[q];
    end
  end

  logic total_valid;
  logic [2:0] total_tag;
  logic signed [18:0] total_pool;
  logic [3:0] total_open;
  logic [17:0] total_meas;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
      group_meas_valid <= 1'b0;
    end else begin
      total_valid <= quad_pool_valid && quad_pool_last;
      group_meas_valid <= quad_meas_valid && quad_meas_last;
    end
    if (quad_pool_valid) begin
      total_pool <= (quad_pool_first ? 19'sd0 : total_pool) + pool_step;
      total_open <= (quad_pool_first ? 4'd0 : total_open) + open_step;
      total_tag <= quad_pool_tag;
    end
    if (quad_meas_valid) begin
      total_meas <= (quad_meas_first ? 18'd0 : total_meas) + meas_step;
      group_meas_group <= quad_meas_group;
    end
  end

  assign group_meas_sum = total_meas;

  // share division, split product
  logic [17:0] pool_clamped;
  logic [17:0] divide_operand;
  logic [17:0] divide_recip;

  assign pool_clamped = total_pool[18] ? 18'd0 : total_pool[17:0];

  always_comb begin
    divide_operand = pool_clamped;
    divide_recip = '0;
    case (total_open)
      4'd3: divide_recip = RECIP_3;
      4'd5: divide_recip = RECIP_5;
      4'd6: begin
        divide_recip = RECIP_3;
        divide_operand = pool_clamped >> 1;
      end
      4'd7: divide_recip = RECIP_7;
      default: divide_recip = '0;
    endcase
  end

  logic split_valid;
  logic [2:0] split_tag;
  logic [17:0] split_pool;
  logic [3:0] split_open;
  logic [27:0] split_low;
  logic [25:0] split_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= total_valid;
    end
    split_tag <= total_tag;
    split_pool <= pool_clamped;
    split_open <= total_open;
    split_low <= divide_operand * divide_recip[9:0];
    split_high <= divide_operand * divide_recip[17:10];
  end

  // full product
  logic product_valid;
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
    product_tag <= split_tag;
    product_pool <= split_pool;
    product_open <= split_open;
    product <= 36'(split_low) + (36'(split_high) << 10);
  end

  // the tag leaves a cycle before its share so that the lanes can read their
  // share of that group from a register
  assign share_tag_ahead = product_tag;

  // quotient and the stop conditions
  logic [17:0] quotient;

  always_comb begin
    case (product_open)
      4'd1: quotient = product_pool;
      4'd2: quotient = product_pool >> 1;
      4'd3: quotient = 18'(product[35:19]);
      4'd4: quotient = product_pool >> 2;
      4'd5: quotient = 18'(product[35:18]);
      4'd6: quotient = 18'(product[35:19]);
      4'd7: quotient = 18'(product[35:20]);
      4'd8: quotient = product_pool >> 3;
      default: quotient = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      share_valid <= 1'b0;
    end else begin
      share_valid <= product_valid;
    end
    share_tag <= product_tag;
    share <= (quotient > 18'd32767) ? 15'h7fff : quotient[14:0];
    share_stop <= product_open == 4'd0 || product_pool == 18'd0 || quotient == 18'd0;
  end

endmodule
