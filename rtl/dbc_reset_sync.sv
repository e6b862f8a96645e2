// Reset synchronizer

module dbc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;
  logic output_n;

  // Pass both edges through two flops, then one output flop
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
    output_n <= stage2_n;
  end

  // Hand the pin straight through in test mode so scan controls the reset
  assign rst_out_n = test_mode ? rst_in_n : output_n;

endmodule
