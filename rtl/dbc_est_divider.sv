// Estimator ratio divider

module dbc_est_divider #(
  parameter int AMPLITUDE = 1536
) (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               load,
  input  logic               step,
  input  logic signed [19:0] residue,
  input  logic [9:0]         count,
  output logic signed [19:0] quotient
);

  // Count the factors of two in the amplitude
  function automatic int trailing_zeros(input int value);
    int zeros;
    zeros = 0;
    while (value > 0 && value % 2 == 0) begin
      value = value / 2;
      zeros++;
    end
    return zeros;
  endfunction

  localparam int FRACTION = 20;
  localparam int STEPS = 19;
  localparam int SHIFT = trailing_zeros(AMPLITUDE);
  localparam int ODD = AMPLITUDE >> SHIFT;
  localparam int ODD_BITS = $clog2(ODD + 1);
  localparam int DIVISOR_BITS = 10 + ODD_BITS;
  localparam int NUMERATOR_BITS = 20 + FRACTION - SHIFT;
  localparam int HIGH_BITS = NUMERATOR_BITS - STEPS;
  localparam int COMPARE_BITS = (HIGH_BITS > DIVISOR_BITS) ? HIGH_BITS : DIVISOR_BITS;
  localparam logic [STEPS-1:0] LARGEST = '1;

  logic [19:0] magnitude;
  logic [NUMERATOR_BITS-1:0] numerator;
  logic [DIVISOR_BITS-1:0] divisor_next;
  logic [DIVISOR_BITS-1:0] divisor;
  logic [DIVISOR_BITS-1:0] remainder;
  logic [STEPS-1:0] bits;
  logic negative;
  logic overflow;
  logic [DIVISOR_BITS:0] shifted;
  logic [DIVISOR_BITS:0] trial;
  logic [STEPS-1:0] magnitude_out;

  // Scale |residue| by 2^FRACTION / 2^SHIFT, so the divisor is count * ODD
  assign magnitude = residue[19] ? 20'(-residue) : 20'(residue);
  assign numerator = {magnitude, (FRACTION - SHIFT)'(0)};
  assign divisor_next = DIVISOR_BITS'(count * ODD);

  // Take one quotient bit per step, numerator bits in and quotient bits out at the bottom
  assign shifted = {remainder, bits[STEPS-1]};
  assign trial = shifted - {1'b0, divisor};

  // Clock the divider only to load and to step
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
    divisor <= divisor_next;
    negative <= residue[19];
    overflow <= COMPARE_BITS'(numerator >> STEPS) >= COMPARE_BITS'(divisor_next);
  end

  // Mark the steps after a load; every load follows an idle cycle. The flag holds its own state, so each
  // divider keeps its own copy and the load strobe does not fan out to all of them.
  logic started;

  always_ff @(posedge clk) begin
    started <= load || (started && step);
  end

  always_ff @(posedge run_clk) begin
    if (!started) begin
      remainder <= DIVISOR_BITS'(numerator >> STEPS);
      bits <= numerator[STEPS-1:0];
    end else begin
      remainder <= trial[DIVISOR_BITS] ? shifted[DIVISOR_BITS-1:0] : trial[DIVISOR_BITS-1:0];
      bits <= {bits[STEPS-2:0], ~trial[DIVISOR_BITS]};
    end
  end

  // Saturate below one half and restore the sign; the result is registered, it settles one cycle after the last step
  assign magnitude_out = overflow ? LARGEST : bits;

  always_ff @(posedge clk) begin
    quotient <= negative ? -$signed({1'b0, magnitude_out}) : $signed({1'b0, magnitude_out});
  end

endmodule
