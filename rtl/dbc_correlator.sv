// Dither correlator

module dbc_correlator
  import dbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,
  input  logic                 aligned,
  input  logic signed [17:0]   residue1,
  input  logic                 sign1,
  input  logic                 select1,
  input  logic signed [15:0]   term2,
  input  logic                 sign2,
  input  logic                 select2,
  output logic [15:0][15:0]    snapshot
);

  // Saturate the amplifier 1 residue
  logic signed [15:0] term1;

  assign term1 = saturate16(32'(residue1));

  // Term register, one addend per accumulator. A negated term is its complement with
  // a carry-in of 1, and the addend's sign fills the upper 24 bits.
  logic [1:0][15:0] terms;
  logic [1:0] signs;
  logic [1:0] selects;
  logic [1:0][1:0][15:0] addends_q;
  logic [1:0][1:0] carries_q;
  logic [1:0][1:0] extends_q;
  logic [1:0] count_q;

  assign terms = {term2, term1};
  assign signs = {sign2, sign1};
  assign selects = {select2, select1};

  for (genvar amplifier = 0; amplifier < 2; amplifier++) begin : g_term
    for (genvar amplitude = 0; amplitude < 2; amplitude++) begin : g_amplitude
      logic add;

      assign add = enable && (selects[amplifier] == 1'(amplitude));

      always_ff @(posedge clk) begin
        addends_q[amplifier][amplitude] <= add ? (terms[amplifier] ^ {16{signs[amplifier]}}) : '0;
        carries_q[amplifier][amplitude] <= add && signs[amplifier];
        extends_q[amplifier][amplitude] <= add && (terms[amplifier][15] ^ signs[amplifier]);
      end
    end
  end

  for (genvar amplitude = 0; amplitude < 2; amplitude++) begin : g_count_add
    always_ff @(posedge clk) begin
      count_q[amplitude] <= enable && (select1 == 1'(amplitude));
    end
  end

  // Clear on reset, while disabled and after each snapshot
  logic clear;

  assign clear = !rst_n || !enable || aligned;

  // Accumulators by amplifier and amplitude
  logic [1:0][1:0][ACCUMULATOR_BITS-1:0] totals;

  for (genvar amplifier = 0; amplifier < 2; amplifier++) begin : g_amplifier
    for (genvar amplitude = 0; amplitude < 2; amplitude++) begin : g_amplitude
      dbc_accumulator u_accumulator (
        .clk     (clk),
        .clear   (clear),
        .addend  (addends_q[amplifier][amplitude]),
        .carry_in(carries_q[amplifier][amplitude]),
        .extend  (extends_q[amplifier][amplitude]),
        .total   (totals[amplifier][amplitude])
      );
    end
  end

  // Counts by amplifier 1 amplitude
  logic [1:0][COUNT_BITS-1:0] counts_q;
  logic [1:0][COUNT_BITS-1:0] counts;

  for (genvar amplitude = 0; amplitude < 2; amplitude++) begin : g_count
    assign counts[amplitude] = counts_q[amplitude] + COUNT_BITS'(count_q[amplitude]);

    always_ff @(posedge clk) begin
      if (clear) begin
        counts_q[amplitude] <= '0;
      end else begin
        counts_q[amplitude] <= counts[amplitude];
      end
    end
  end

  // Snapshot words in chain order, all zero while disabled
  logic [15:0][15:0] words;

  for (genvar amplitude = 0; amplitude < 2; amplitude++) begin : g_count_word
    assign words[2*amplitude] = counts[amplitude][15:0];
    assign words[2*amplitude+1] = 16'(counts[amplitude][COUNT_BITS-1:16]);
  end

  for (genvar index = 0; index < 4; index++) begin : g_total_word
    assign words[4+3*index] = totals[index/2][index%2][15:0];
    assign words[5+3*index] = totals[index/2][index%2][31:16];
    assign words[6+3*index] = 16'($signed(totals[index/2][index%2][39:32]));
  end

  assign snapshot = enable ? words : '0;

endmodule
