module reset_sync #(
  // set for asynchronous assertion, clear for assertion and release both sampled by clk
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,     // reset pin, active low
  input  logic test_mode,    // passes rst_in_n straight through
  output logic rst_early_n,  // one cycle ahead of rst_n, for the handshake outputs
  output logic rst_n
);

  if (ASYNC_ASSERT) begin : g_async
    logic [1:0] stage;

    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end

    assign rst_n = test_mode ? rst_in_n : stage[1];
    assign rst_early_n = rst_n;
  end else begin : g_sync
    logic [1:0] stage;
    logic late;

    always_ff @(posedge clk) begin
      stage <= {stage[0], rst_in_n};
    end

    // the logic leaves and enters reset one cycle after the handshake outputs
    always_ff @(posedge clk) begin
      late <= stage[1];
    end

    assign rst_early_n = test_mode ? rst_in_n : stage[1];
    assign rst_n = test_mode ? rst_in_n : late;
  end

endmodule
