// Estimator serial multiplier

module dbc_est_multiplier #(
  parameter int WIDTH = 21
) (
  input  logic                    clk,
  input  logic                    test_mode,
  input  logic                    load,
  input  logic                    step,
  input  logic [15:0]             multiplier,
  input  logic signed [WIDTH-1:0] multiplicand,
  output logic signed [WIDTH-1:0] product
);

  // Bias every addend by 2^(WIDTH-1), so the carry-save accumulator is unsigned
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(1) << (WIDTH - 1);

  logic [15:0] bits;
  logic [WIDTH-1:0] operand;
  logic [WIDTH-1:0] sum_vector;
  logic [WIDTH-1:0] carry_vector;
  logic [WIDTH-1:0] addend [2];
  logic [WIDTH-1:0] sum_half [3];
  logic [WIDTH-1:0] carry_half [3];
  logic [WIDTH-1:0] full_sum [2];

  // Take two multiplier bits per step, LSB first: add the operand for a set bit and halve
  assign sum_half[0] = sum_vector;
  assign carry_half[0] = carry_vector;

  for (genvar n = 0; n < 2; n++) begin : g_bit
    assign addend[n] = bits[n] ? operand : BIAS;
    assign full_sum[n] = sum_half[n] ^ carry_half[n] ^ addend[n];
    assign carry_half[n + 1] = (sum_half[n] & carry_half[n]) | (sum_half[n] & addend[n])
                             | (carry_half[n] & addend[n]);
    assign sum_half[n + 1] = full_sum[n] >> 1;
  end

  // Clock the multiplier only to load and to step
  logic load_clk;
  logic run_clk;

  dbc_clock_gate u_load_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_mode),
    .gated_clk  (load_clk)
  );

  dbc_clock_gate u_run_gate (
    .clk        (clk),
    .enable     (load || step),
    .test_enable(test_mode),
    .gated_clk  (run_clk)
  );

  always_ff @(posedge load_clk) begin
    operand <= multiplicand ^ BIAS;
  end

  always_ff @(posedge run_clk) begin
    if (load) begin
      bits <= multiplier;
      sum_vector <= BIAS;
      carry_vector <= '0;
    end else begin
      bits <= bits >> 2;
      sum_vector <= sum_half[2];
      carry_vector <= carry_half[2];
    end
  end

  // After 8 steps sum + carry - bias is floor(multiplier * multiplicand / 2^16)
  assign product = (sum_vector + carry_vector) ^ BIAS;

endmodule
