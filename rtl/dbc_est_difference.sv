// Estimator table difference engine

module dbc_est_difference
  import dbc_pkg::*;
(
  input  logic               clk,
  input  logic               test_mode,
  input  logic               enable,
  input  logic               setup_early,
  input  logic               start_early,
  input  logic               setup_last_next,
  input  logic               cubic_bit_next,
  input  logic               quintic_bit_next,
  output logic signed [15:0] entry
);

  localparam int ORDERS = 6;
  localparam int FRACTION [ORDERS] = '{12, 18, 22, 26, 30, 34};
  localparam int WIDTH [ORDERS] = '{29, 32, 33, 34, 35, 35};

  // Give n choose k
  function automatic longint binomial(input longint n, input longint k);
    longint value;
    value = 1;
    for (longint m = 0; m < k; m++) begin
      value = value * (n - m) / (m + 1);
    end
    return value;
  endfunction

  // Give base to the power exponent
  function automatic longint power(input longint base, input int exponent);
    longint value;
    value = 1;
    for (int m = 0; m < exponent; m++) begin
      value = value * base;
    end
    return value;
  endfunction

  // Give the forward difference of (2k - SEGMENTS)^exponent at k = 0
  function automatic longint difference(input int order, input int exponent);
    longint total;
    longint term;
    total = 0;
    for (int j = 0; j <= order; j++) begin
      term = binomial(longint'(order), longint'(j)) * power(longint'(2 * j) - longint'(SEGMENTS), exponent);
      total = ((order - j) % 2 == 1) ? total - term : total + term;
    end
    return total;
  endfunction

  // Divide rounding toward minus infinity
  function automatic longint floor_divide(input longint numerator, input longint denominator);
    if (numerator >= 0) begin
      return numerator / denominator;
    end
    return -((-numerator + denominator - 1) / denominator);
  endfunction

  // Give -32768 * D(y^3) at 2^(FRACTION-1), rounded half up
  function automatic longint cubic_constant(input int order);
    longint scale;
    scale = power(longint'(SEGMENTS), 3);
    return floor_divide(-difference(order, 3) * power(2, 15 + FRACTION[order]) + scale, 2 * scale);
  endfunction

  // Give 32768 * D(y^5) at 2^(FRACTION-2), rounded half up
  function automatic longint quintic_constant(input int order);
    longint scale;
    scale = power(longint'(SEGMENTS), 5);
    return floor_divide(difference(order, 5) * power(2, 14 + FRACTION[order]) + scale, 2 * scale);
  endfunction

  // Give 32768 * D(y) at 2^FRACTION, rounded half up
  function automatic longint linear_constant(input int order);
    if (order == 0) begin
      return -power(2, 15 + FRACTION[0]);
    end
    if (order == 1) begin
      return floor_divide(power(2, 17 + FRACTION[1]) + longint'(SEGMENTS), longint'(2 * SEGMENTS));
    end
    return 0;
  endfunction

  // Run only while rebuilding; outside set-up every gated cycle advances
  logic engine_clk;

  dbc_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_mode),
    .gated_clk  (engine_clk)
  );

  for (genvar i = 0; i < ORDERS; i++) begin : g_order
    localparam longint CUBIC = cubic_constant(i);
    localparam longint QUINTIC = quintic_constant(i);
    localparam longint LINEAR = linear_constant(i);
    localparam int W = WIDTH[i];

    logic setup_coming;
    logic start_coming;
    logic last;
    logic cubic_bit;
    logic quintic_bit;
    logic signed [W:0] term;
    logic signed [W-1:0] value;
    logic value_lsb;
    logic signed [W-1:0] second;
    logic carry;
    logic signed [W-1:0] total;

    // Give every order its own set-up flags, decoded two cycles ahead; each flag holds its own state, so
    // synthesis keeps one set per order and no control net fans out to more than one adder. The term bits
    // are zero outside set-up.
    always_ff @(posedge clk) begin
      setup_coming <= (start_early && !setup_coming) || (setup_coming && setup_early);
      start_coming <= start_early && !setup_coming;
      last <= setup_coming && setup_last_next;
      cubic_bit <= setup_coming && cubic_bit_next;
      quintic_bit <= setup_coming && quintic_bit_next;
    end

    // Select the set-up term for this bit of K and of 3K^2
    always_comb begin
      case ({last, cubic_bit, quintic_bit})
        3'b001: term = (W + 1)'(QUINTIC);
        3'b010: term = (W + 1)'(CUBIC);
        3'b011: term = (W + 1)'(CUBIC + QUINTIC);
        3'b100: term = (W + 1)'(2 * LINEAR);
        3'b101: term = (W + 1)'(2 * LINEAR + QUINTIC);
        3'b110: term = (W + 1)'(2 * LINEAR - CUBIC);
        3'b111: term = (W + 1)'(2 * LINEAR - CUBIC + QUINTIC);
        default: term = '0;
      endcase
    end

    // Set-up halves (D + term) as D/2 + term/2 + carry; the register already holds D/2 and the LSB of D
    if (i < ORDERS - 1) begin : g_chain
      localparam int GAP = FRACTION[i + 1] - FRACTION[i];

      logic setup;

      always_ff @(posedge clk) begin
        setup <= setup_coming;
      end

      // Add the next difference at this order's LSB, rounded half up through the carry input
      assign second = setup ? term[W:1] : W'(g_order[i + 1].value >>> GAP);
      assign carry = setup ? (value_lsb && term[0]) : g_order[i + 1].value[GAP - 1];
    end else begin : g_top
      assign second = term[W:1];
      assign carry = value_lsb && term[0];
    end

    // Split the carry chain: the upper half is formed for both carries and selected by the lower half
    localparam int LOW = W / 2;

    logic [LOW:0] low_total;
    logic [W-LOW-1:0] high_plain;
    logic [W-LOW-1:0] high_plus;

    assign low_total = {1'b0, value[LOW-1:0]} + {1'b0, second[LOW-1:0]} + (LOW + 1)'(carry);
    assign high_plain = value[W-1:LOW] + second[W-1:LOW];
    assign high_plus = value[W-1:LOW] + second[W-1:LOW] + 1'b1;
    assign total = {low_total[LOW] ? high_plus : high_plain, low_total[LOW-1:0]};

    // Store D for an advance, or D/2 and its LSB for a set-up step, so no multiplexer precedes the adder
    always_ff @(posedge engine_clk) begin
      if (!setup_coming) begin
        value <= total;
      end else if (start_coming) begin
        value <= '0;
      end else begin
        value <= total >>> 1;
      end
      value_lsb <= setup_coming && !start_coming && total[0];
    end
  end

  // Round the zero-order register half up and saturate
  logic signed [WIDTH[0]-FRACTION[0]:0] rounded;
  assign rounded = (WIDTH[0] - FRACTION[0] + 1)'(g_order[0].value >>> FRACTION[0])
                 + (WIDTH[0] - FRACTION[0] + 1)'(g_order[0].value[FRACTION[0] - 1]);
  assign entry = (rounded > 32767) ? 16'sd32767 : (rounded < -32768) ? -16'sd32768 : 16'(rounded);

endmodule
