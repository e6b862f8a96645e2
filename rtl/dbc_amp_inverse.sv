// Amplifier inverse

module dbc_amp_inverse
  import dbc_pkg::*;
(
  input  logic                        clk,
  input  logic signed [15:0]          y,
  input  logic [15:0]                 ginv,
  input  logic [SEGMENTS/2-1:0][15:0] even_entries,
  input  logic [SEGMENTS/2-1:0][15:0] odd_entries,
  output logic signed [17:0]          u
);

  localparam int HALF = SEGMENTS / 2;
  localparam int BANK_BITS = $clog2(HALF);
  localparam int SCALED_BITS = 16 + SEGMENT_BITS;

  // Interpolation product: 7 radix-4 digits of the fraction times a 17-bit slope
  localparam int SLOPE_DIGITS = 7;
  localparam int SLOPE_ROW_BITS = 18;
  localparam int INTERP_BITS = 30;

  // Gain product: 9 radix-4 digits of ginv times the 18-bit interpolated value
  localparam int GAIN_DIGITS = 9;
  localparam int GAIN_ROW_BITS = 19;
  localparam int GAIN_BITS = 34;

  // Each partial product row enters with its sign bit inverted, so one constant row
  // carries the sum of the removed sign weights.
  function automatic logic [INTERP_BITS-1:0] interp_sign_constant();
    logic [INTERP_BITS-1:0] total;
    total = '0;
    for (int i = 0; i < SLOPE_DIGITS; i++) begin
      total = total - (INTERP_BITS'(1) << (SLOPE_ROW_BITS - 1 + 2 * i));
    end
    return total;
  endfunction

  function automatic logic [GAIN_BITS-1:0] gain_sign_constant();
    logic [GAIN_BITS-1:0] total;
    total = '0;
    for (int i = 0; i < GAIN_DIGITS; i++) begin
      total = total - (GAIN_BITS'(1) << (GAIN_ROW_BITS - 1 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [INTERP_BITS-1:0] INTERP_CONSTANT = interp_sign_constant();
  localparam logic [GAIN_BITS-1:0] GAIN_CONSTANT = gain_sign_constant();

  // Radix-4 digit selects {negative, double, single} from three multiplier bits
  function automatic logic [2:0] digit_select(input logic [2:0] bits);
    logic single;
    logic double;
    single = bits[1] ^ bits[0];
    double = (bits == 3'b100) || (bits == 3'b011);
    return {bits[2], double, single};
  endfunction

  function automatic logic [INTERP_BITS-1:0] interp_majority(
    input logic [INTERP_BITS-1:0] a,
    input logic [INTERP_BITS-1:0] b,
    input logic [INTERP_BITS-1:0] c
  );
    return (a & b) | (a & c) | (b & c);
  endfunction

  function automatic logic [GAIN_BITS-1:0] gain_majority(
    input logic [GAIN_BITS-1:0] a,
    input logic [GAIN_BITS-1:0] b,
    input logic [GAIN_BITS-1:0] c
  );
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Segment index and fraction
  logic [15:0] offset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCALED_BITS-1:0] scaled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SEGMENT_BITS-1:0] segment;
  logic [11:0] fraction;
  logic last_segment;
  logic [BANK_BITS-1:0] odd_index;
  logic [BANK_BITS-1:0] even_index;

  assign offset = {~y[15], y[14:0]};
  assign scaled = SCALED_BITS'(offset) * SCALED_BITS'(SEGMENTS);
  assign segment = scaled[SCALED_BITS-1:16];
  assign fraction = scaled[15:4];
  assign last_segment = (segment == SEGMENT_BITS'(SEGMENTS - 1));
  assign odd_index = BANK_BITS'(segment >> 1);

  // Read the even bank one pair up on an odd segment, except in the last one
  assign even_index = odd_index + BANK_BITS'(segment[0] && !last_segment);

  // Recode the fraction for the interpolation product
  logic [13:0] fraction_bits;
  logic [SLOPE_DIGITS-1:0][2:0] fraction_digits;

  assign fraction_bits = {2'b00, fraction};

  for (genvar i = 0; i < SLOPE_DIGITS; i++) begin : g_fraction_digit
    if (i == 0) begin : g_first
      assign fraction_digits[i] = digit_select({fraction_bits[1:0], 1'b0});
    end else begin : g_next
      assign fraction_digits[i] = digit_select(fraction_bits[2*i+1:2*i-1]);
    end
  end

  // The slope is the even-odd difference or its negation, and the last segment
  // continues the slope before it. Negating every fraction digit negates the product.
  logic slope_negated;

  assign slope_negated = !(segment[0] && !last_segment);

  logic [SLOPE_DIGITS-1:0][2:0] slope_digits;

  for (genvar i = 0; i < SLOPE_DIGITS; i++) begin : g_slope_digit
    assign slope_digits[i] = {fraction_digits[i][2] ^ slope_negated, fraction_digits[i][1:0]};
  end

  // Stage 1: bank reads and fraction digits
  logic [15:0] even_value_q;
  logic [15:0] odd_value_q;
  logic odd_segment_q;
  logic [SLOPE_DIGITS-1:0][2:0] fraction_digits_q;

  always_ff @(posedge clk) begin
    even_value_q <= even_entries[even_index];
    odd_value_q <= odd_entries[odd_index];
    odd_segment_q <= segment[0];
    fraction_digits_q <= slope_digits;
  end

  // Base entry and pair difference
  logic [15:0] base;
  logic [16:0] difference;

  assign base = odd_segment_q ? odd_value_q : even_value_q;
  assign difference = {even_value_q[15], even_value_q} - {odd_value_q[15], odd_value_q};

  // Form the interpolation rows
  logic [SLOPE_DIGITS+1:0][INTERP_BITS-1:0] interp_rows;
  logic [INTERP_BITS-1:0] interp_negate_bits;

  for (genvar i = 0; i < SLOPE_DIGITS; i++) begin : g_interp_row
    logic [SLOPE_ROW_BITS-1:0] magnitude;
    logic [SLOPE_ROW_BITS-1:0] row;

    always_comb begin
      if (fraction_digits_q[i][0]) begin
        magnitude = {difference[16], difference};
      end else if (fraction_digits_q[i][1]) begin
        magnitude = {difference, 1'b0};
      end else begin
        magnitude = '0;
      end
    end

    assign row = fraction_digits_q[i][2] ? ~magnitude : magnitude;
    assign interp_rows[i] = INTERP_BITS'({~row[SLOPE_ROW_BITS-1], row[SLOPE_ROW_BITS-2:0]}) << (2 * i);
    assign interp_negate_bits[2*i] = fraction_digits_q[i][2];
    assign interp_negate_bits[2*i+1] = 1'b0;
  end

  assign interp_negate_bits[INTERP_BITS-1:2*SLOPE_DIGITS] = '0;
  assign interp_rows[SLOPE_DIGITS] = INTERP_CONSTANT | interp_negate_bits;
  assign interp_rows[SLOPE_DIGITS+1] = {{2{base[15]}}, base, 12'd0};

  // Compress nine rows to four
  logic [INTERP_BITS-1:0] interp_sum_a;
  logic [INTERP_BITS-1:0] interp_carry_a;
  logic [INTERP_BITS-1:0] interp_sum_b;
  logic [INTERP_BITS-1:0] interp_carry_b;
  logic [INTERP_BITS-1:0] interp_sum_c;
  logic [INTERP_BITS-1:0] interp_carry_c;
  logic [INTERP_BITS-1:0] interp_sum_d;
  logic [INTERP_BITS-1:0] interp_carry_d;
  logic [INTERP_BITS-1:0] interp_sum_e;
  logic [INTERP_BITS-1:0] interp_carry_e;

  assign interp_sum_a = interp_rows[0] ^ interp_rows[1] ^ interp_rows[2];
  assign interp_carry_a = interp_majority(interp_rows[0], interp_rows[1], interp_rows[2]) << 1;
  assign interp_sum_b = interp_rows[3] ^ interp_rows[4] ^ interp_rows[5];
  assign interp_carry_b = interp_majority(interp_rows[3], interp_rows[4], interp_rows[5]) << 1;
  assign interp_sum_c = interp_rows[6] ^ interp_rows[7] ^ interp_rows[8];
  assign interp_carry_c = interp_majority(interp_rows[6], interp_rows[7], interp_rows[8]) << 1;
  assign interp_sum_d = interp_sum_a ^ interp_carry_a ^ interp_sum_b;
  assign interp_carry_d = interp_majority(interp_sum_a, interp_carry_a, interp_sum_b) << 1;
  assign interp_sum_e = interp_carry_b ^ interp_sum_c ^ interp_carry_c;
  assign interp_carry_e = interp_majority(interp_carry_b, interp_sum_c, interp_carry_c) << 1;

  // Stage 2: four interpolation rows
  logic [3:0][INTERP_BITS-1:0] interp_rows_q;

  always_ff @(posedge clk) begin
    interp_rows_q <= {interp_sum_d, interp_carry_d, interp_sum_e, interp_carry_e};
  end

  // Finish the interpolation sum
  logic [INTERP_BITS-1:0] interp_sum_f;
  logic [INTERP_BITS-1:0] interp_carry_f;
  logic [INTERP_BITS-1:0] interp_sum_g;
  logic [INTERP_BITS-1:0] interp_carry_g;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [INTERP_BITS-1:0] interpolated;
  /* verilator lint_on UNUSEDSIGNAL */

  assign interp_sum_f = interp_rows_q[0] ^ interp_rows_q[1] ^ interp_rows_q[2];
  assign interp_carry_f = interp_majority(interp_rows_q[0], interp_rows_q[1], interp_rows_q[2]) << 1;
  assign interp_sum_g = interp_sum_f ^ interp_carry_f ^ interp_rows_q[3];
  assign interp_carry_g = interp_majority(interp_sum_f, interp_carry_f, interp_rows_q[3]) << 1;
  assign interpolated = interp_sum_g + interp_carry_g;

  // Stage 3: interpolated value
  logic signed [17:0] value_q;

  always_ff @(posedge clk) begin
    value_q <= interpolated[INTERP_BITS-1:12];
  end

  // Recode the inverse gain; a new gain reaches the product one cycle after it is written
  logic [17:0] ginv_bits;
  logic [GAIN_DIGITS-1:0][2:0] gain_digits;
  logic [GAIN_DIGITS-1:0][2:0] gain_digits_q;

  assign ginv_bits = {2'b00, ginv};

  for (genvar i = 0; i < GAIN_DIGITS; i++) begin : g_gain_digit
    if (i == 0) begin : g_first
      assign gain_digits[i] = digit_select({ginv_bits[1:0], 1'b0});
    end else begin : g_next
      assign gain_digits[i] = digit_select(ginv_bits[2*i+1:2*i-1]);
    end
  end

  always_ff @(posedge clk) begin
    gain_digits_q <= gain_digits;
  end

  // Form the gain rows
  logic [GAIN_DIGITS:0][GAIN_BITS-1:0] gain_rows;
  logic [GAIN_BITS-1:0] gain_negate_bits;

  for (genvar i = 0; i < GAIN_DIGITS; i++) begin : g_gain_row
    logic [GAIN_ROW_BITS-1:0] magnitude;
    logic [GAIN_ROW_BITS-1:0] row;

    always_comb begin
      if (gain_digits_q[i][0]) begin
        magnitude = GAIN_ROW_BITS'(value_q);
      end else if (gain_digits_q[i][1]) begin
        magnitude = GAIN_ROW_BITS'(value_q) << 1;
      end else begin
        magnitude = '0;
      end
    end

    assign row = gain_digits_q[i][2] ? ~magnitude : magnitude;
    assign gain_rows[i] = GAIN_BITS'({~row[GAIN_ROW_BITS-1], row[GAIN_ROW_BITS-2:0]}) << (2 * i);
    assign gain_negate_bits[2*i] = gain_digits_q[i][2];
    assign gain_negate_bits[2*i+1] = 1'b0;
  end

  assign gain_negate_bits[GAIN_BITS-1:2*GAIN_DIGITS] = '0;
  assign gain_rows[GAIN_DIGITS] = GAIN_CONSTANT | gain_negate_bits;

  // Compress ten rows to two
  logic [GAIN_BITS-1:0] gain_sum_a;
  logic [GAIN_BITS-1:0] gain_carry_a;
  logic [GAIN_BITS-1:0] gain_sum_b;
  logic [GAIN_BITS-1:0] gain_carry_b;
  logic [GAIN_BITS-1:0] gain_sum_c;
  logic [GAIN_BITS-1:0] gain_carry_c;
  logic [GAIN_BITS-1:0] gain_sum_d;
  logic [GAIN_BITS-1:0] gain_carry_d;
  logic [GAIN_BITS-1:0] gain_sum_e;
  logic [GAIN_BITS-1:0] gain_carry_e;
  logic [GAIN_BITS-1:0] gain_sum_f;
  logic [GAIN_BITS-1:0] gain_carry_f;
  logic [GAIN_BITS-1:0] gain_sum_g;
  logic [GAIN_BITS-1:0] gain_carry_g;
  logic [GAIN_BITS-1:0] gain_sum_h;
  logic [GAIN_BITS-1:0] gain_carry_h;

  assign gain_sum_a = gain_rows[0] ^ gain_rows[1] ^ gain_rows[2];
  assign gain_carry_a = gain_majority(gain_rows[0], gain_rows[1], gain_rows[2]) << 1;
  assign gain_sum_b = gain_rows[3] ^ gain_rows[4] ^ gain_rows[5];
  assign gain_carry_b = gain_majority(gain_rows[3], gain_rows[4], gain_rows[5]) << 1;
  assign gain_sum_c = gain_rows[6] ^ gain_rows[7] ^ gain_rows[8];
  assign gain_carry_c = gain_majority(gain_rows[6], gain_rows[7], gain_rows[8]) << 1;
  assign gain_sum_d = gain_sum_a ^ gain_carry_a ^ gain_sum_b;
  assign gain_carry_d = gain_majority(gain_sum_a, gain_carry_a, gain_sum_b) << 1;
  assign gain_sum_e = gain_carry_b ^ gain_sum_c ^ gain_carry_c;
  assign gain_carry_e = gain_majority(gain_carry_b, gain_sum_c, gain_carry_c) << 1;
  assign gain_sum_f = gain_sum_d ^ gain_carry_d ^ gain_sum_e;
  assign gain_carry_f = gain_majority(gain_sum_d, gain_carry_d, gain_sum_e) << 1;
  assign gain_sum_g = gain_carry_e ^ gain_rows[GAIN_DIGITS] ^ gain_sum_f;
  assign gain_carry_g = gain_majority(gain_carry_e, gain_rows[GAIN_DIGITS], gain_sum_f) << 1;
  assign gain_sum_h = gain_carry_f ^ gain_sum_g ^ gain_carry_g;
  assign gain_carry_h = gain_majority(gain_carry_f, gain_sum_g, gain_carry_g) << 1;

  // Stage 4: gain product in carry-save form
  logic [GAIN_BITS-1:0] gain_sum_q;
  logic [GAIN_BITS-1:0] gain_carry_q;

  always_ff @(posedge clk) begin
    gain_sum_q <= gain_sum_h;
    gain_carry_q <= gain_carry_h;
  end

  // Stage 5: resolve and scale
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GAIN_BITS-1:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product = gain_sum_q + gain_carry_q;

  always_ff @(posedge clk) begin
    u <= product[GAIN_BITS-1:16];
  end

endmodule
