// Reset synchronizer

module dbc_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;
  logic output_n;

  if (ASYNC_ASSERT) begin : g_async
    // Assert as the pin falls, release on the third edge after it rises
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage1_n <= 1'b0;
        stage2_n <= 1'b0;
        output_n <= 1'b0;
      end else begin
        stage1_n <= 1'b1;
        stage2_n <= stage1_n;
        output_n <= stage2_n;
      end
    end
  end else begin : g_sync
    // Pass both edges through two flops, then one output flop
    always_ff @(posedge clk) begin
      stage1_n <= rst_in_n;
      stage2_n <= stage1_n;
      output_n <= stage2_n;
    end
  end

  // Hand the pin straight through in test mode so scan controls the reset
  assign rst_out_n = test_mode ? rst_in_n : output_n;

endmodule
