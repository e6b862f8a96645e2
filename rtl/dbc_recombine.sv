// Stage-1 recombination

module dbc_recombine
  import dbc_pkg::*;
(
  input  logic                     clk,
  input  logic [6:0]               decisions,
  input  logic signed [17:0]       residue,
  input  logic                     dither_sign,
  input  logic                     dither_select,
  input  logic [6:0][19:0]         weights,
  output logic signed [15:0]       sample
);

  localparam int SUM_BITS = 22;

  function automatic logic [SUM_BITS-1:0] majority(
    input logic [SUM_BITS-1:0] a,
    input logic [SUM_BITS-1:0] b,
    input logic [SUM_BITS-1:0] c
  );
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Weight rows take the one's complement for a zero decision, and the missing
  // ones enter through the free low bits of the carry rows below.
  logic [8:0][SUM_BITS-1:0] rows;
  logic [6:0] negated;

  for (genvar i = 0; i < 7; i++) begin : g_weight_row
    assign negated[i] = !decisions[i];
    assign rows[i] = SUM_BITS'($signed(weights[i])) ^ {SUM_BITS{negated[i]}};
  end

  assign rows[7] = SUM_BITS'(residue);

  // Remove the dither and add the rounding half
  logic signed [SUM_BITS-1:0] dither_term;

  always_comb begin
    dither_term = SUM_BITS'(dither_amplitude(dither_select));
    if (!dither_sign) begin
      dither_term = -dither_term;
    end
  end

  assign rows[8] = dither_term + SUM_BITS'(8);

  // Compress nine rows to two
  logic [SUM_BITS-1:0] sum_a;
  logic [SUM_BITS-1:0] carry_a;
  logic [SUM_BITS-1:0] sum_b;
  logic [SUM_BITS-1:0] carry_b;
  logic [SUM_BITS-1:0] sum_c;
  logic [SUM_BITS-1:0] carry_c;
  logic [SUM_BITS-1:0] sum_d;
  logic [SUM_BITS-1:0] carry_d;
  logic [SUM_BITS-1:0] sum_e;
  logic [SUM_BITS-1:0] carry_e;
  logic [SUM_BITS-1:0] sum_f;
  logic [SUM_BITS-1:0] carry_f;
  logic [SUM_BITS-1:0] sum_g;
  logic [SUM_BITS-1:0] carry_g;

  assign sum_a = rows[0] ^ rows[1] ^ rows[2];
  assign carry_a = (majority(rows[0], rows[1], rows[2]) << 1) | SUM_BITS'(negated[0]);
  assign sum_b = rows[3] ^ rows[4] ^ rows[5];
  assign carry_b = (majority(rows[3], rows[4], rows[5]) << 1) | SUM_BITS'(negated[1]);
  assign sum_c = rows[6] ^ rows[7] ^ rows[8];
  assign carry_c = (majority(rows[6], rows[7], rows[8]) << 1) | SUM_BITS'(negated[2]);
  assign sum_d = sum_a ^ carry_a ^ sum_b;
  assign carry_d = (majority(sum_a, carry_a, sum_b) << 1) | SUM_BITS'(negated[3]);
  assign sum_e = carry_b ^ sum_c ^ carry_c;
  assign carry_e = (majority(carry_b, sum_c, carry_c) << 1) | SUM_BITS'(negated[4]);
  assign sum_f = sum_d ^ carry_d ^ sum_e;
  assign carry_f = (majority(sum_d, carry_d, sum_e) << 1) | SUM_BITS'(negated[5]);
  assign sum_g = sum_f ^ carry_f ^ carry_e;
  assign carry_g = (majority(sum_f, carry_f, carry_e) << 1) | SUM_BITS'(negated[6]);

  // Stage 1: carry-save sum
  logic [SUM_BITS-1:0] sum_q;
  logic [SUM_BITS-1:0] carry_q;

  always_ff @(posedge clk) begin
    sum_q <= sum_g;
    carry_q <= carry_g;
  end

  // Stage 2: resolve, round and saturate
  logic signed [SUM_BITS-1:0] total;
  logic signed [SUM_BITS-1:0] scaled;

  assign total = sum_q + carry_q;
  assign scaled = total >>> 4;

  always_ff @(posedge clk) begin
    sample <= saturate16(32'(scaled));
  end

endmodule
