// Dither generator without its state reset

// Deliberately bad input: the LFSR state has no reset, so dither_out is unknown after the reset.
// scripts/reset_xcheck.py must fail on it in place of rtl/dbc_dither.sv.

module dbc_dither
  import dbc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [3:0]                 tile_id,
  input  logic                       seed_write,
  input  logic                       seed_high,
  input  logic [15:0]                seed_data,
  input  logic                       restart,
  input  logic [2:0]                 delay1_code,
  input  logic [2:0]                 delay2_code,
  output logic [1:0]                 dither_out,
  output logic [1:0]                 pair1,
  output logic [1:0]                 pair2
);

  // Seed register
  logic [LFSR_BITS-1:0] seed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_q <= lfsr_reset(tile_id);
    end else if (seed_write) begin
      if (seed_high) begin
        seed_q[30:16] <= seed_data[14:0];
      end else begin
        seed_q[15:0] <= seed_data;
      end
    end
  end

  // LFSR, where a zero seed restarts from 1 to avoid the locked state
  logic [LFSR_BITS-1:0] state_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      state_q <= (seed_q == '0) ? LFSR_BITS'(1) : seed_q;
    end else begin
      state_q <= lfsr_next(state_q);
    end
  end

  // Dither output and history
  logic [7:0][1:0] history_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dither_out <= '0;
      history_q <= '0;
    end else begin
      dither_out <= {state_q[30], state_q[15]};
      history_q <= {history_q[6:0], dither_out};
    end
  end

  // Pick each amplifier's pair for the code arriving now
  always_ff @(posedge clk) begin
    pair1 <= history_q[delay1_code];
    pair2 <= history_q[delay2_code];
  end

endmodule
