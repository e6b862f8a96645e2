// Correlation accumulator

module dbc_accumulator
  import dbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        clear,
  input  logic [15:0]                 addend,
  input  logic                        carry_in,
  input  logic                        extend,
  output logic [ACCUMULATOR_BITS-1:0] total
);

  localparam int LOW_BITS = 16;
  localparam int HIGH_BITS = ACCUMULATOR_BITS - LOW_BITS;

  // The value is (high + carry) * 2^16 + low. The carry out of the low part is
  // registered and enters the high part one cycle later, which leaves the value unchanged.
  logic [LOW_BITS-1:0] low_q;
  logic [HIGH_BITS-1:0] high_q;
  logic carry_q;

  // Split add, where the high part of the addend is its sign extension
  logic [LOW_BITS:0] low_sum;
  logic [HIGH_BITS-1:0] high_sum;
  logic [HIGH_BITS-1:0] high_sum_plus;

  assign low_sum = {1'b0, low_q} + {1'b0, addend} + (LOW_BITS+1)'(carry_in);
  assign high_sum = high_q + {HIGH_BITS{extend}} + HIGH_BITS'(carry_q);
  assign high_sum_plus = high_q + {HIGH_BITS{extend}} + HIGH_BITS'(carry_q) + HIGH_BITS'(1);

  always_ff @(posedge clk) begin
    if (clear) begin
      low_q <= '0;
      high_q <= '0;
      carry_q <= 1'b0;
    end else begin
      low_q <= low_sum[LOW_BITS-1:0];
      high_q <= high_sum;
      carry_q <= low_sum[LOW_BITS];
    end
  end

  // Resolve the value including this cycle's addend
  assign total = {low_sum[LOW_BITS] ? high_sum_plus : high_sum, low_sum[LOW_BITS-1:0]};

endmodule
