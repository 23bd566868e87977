module rebalance_ctrl
  import rrb_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst,

  input  logic init_start,
  input  logic init_done,
  input  logic rebalance_enable,
  input  logic engine_done,

  output logic rebalance_active,
  output logic [15:0] rebalance_count,
  output logic [15:0] rebalance_cycles,

  // window sequence for the lanes
  output logic seq_valid,
  output logic [7:0] seq_window,
  output logic [4:0] seq_offset,
  output logic [6:0] bklg_group_sel
);

  localparam int SIBLINGS = (8 + LANES - 1) / LANES;
  localparam int WINDOW = 7 * SIBLINGS;

  // three windows of captures lead the first estimator step, and the last
  // group leaves the lanes nine windows after it entered the capture window
  localparam int LAST_WINDOW = GROUPS - 1 + 9;

  // period counter
  logic [12:0] period_count;
  logic period_end;

  always_ff @(posedge clk) begin
    if (rst || init_start || !init_done) begin
      period_count <= '0;
    end else begin
      period_count <= period_count + 13'd1;
    end
  end

  assign period_end = init_done && period_count == 13'(PERIOD - 1);

  // rebalance window and its statistics
  logic start;
  logic [15:0] cycle_count;

  assign start = period_end && rebalance_enable && !rebalance_active;

  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      rebalance_active <= 1'b0;
      rebalance_count <= '0;
      rebalance_cycles <= '0;
      cycle_count <= '0;
    end else begin
      if (start) begin
        rebalance_active <= 1'b1;
        cycle_count <= '0;
      end else if (rebalance_active) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (rebalance_active && engine_done) begin
        rebalance_active <= 1'b0;
        rebalance_count <= rebalance_count + 16'd1;
        rebalance_cycles <= cycle_count + 16'd1;
      end
    end
  end

  // window sequence
  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      seq_valid <= 1'b0;
      seq_window <= '0;
      seq_offset <= '0;
    end else if (start) begin
      seq_valid <= 1'b1;
      seq_window <= '0;
      seq_offset <= '0;
    end else if (seq_valid) begin
      if (seq_offset == 5'(WINDOW - 1)) begin
        seq_offset <= '0;
        if (seq_window == 8'(LAST_WINDOW)) begin
          seq_valid <= 1'b0;
        end else begin
          seq_window <= seq_window + 8'd1;
        end
      end else begin
        seq_offset <= seq_offset + 5'd1;
      end
    end
  end

  // backlog of the group in its estimator step, three windows behind
  always_ff @(posedge clk) begin
    if (rst) begin
      bklg_group_sel <= '0;
    end else if (start) begin
      bklg_group_sel <= 7'd125;
    end else if (seq_valid && seq_offset == 5'(WINDOW - 1)) begin
      bklg_group_sel <= seq_window[6:0] - 7'd2;
    end
  end

endmodule
