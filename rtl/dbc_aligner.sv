// Multiblock and window framing, sample word output

module dbc_aligner
  import dbc_pkg::*;
#(
  parameter int MBLK_BITS = $clog2(MBLK_CYCLES),
  parameter int WINDOW_COUNT_BITS = 24 - MBLK_BITS
) (
  input  logic                         clk_core,
  input  logic                         rst_n,
  input  logic                         jesd_sysref,
  input  logic                         core_ready,
  input  logic [4:0]                   window_log2,
  input  logic [TILES*16-1:0]          tile_samples,
  output logic [TILES*16-1:0]          smp_data,
  output logic                         smp_valid,
  output logic                         smp_mblk,
  output logic                         window_strobe,
  output logic [15:0]                  realign_count
);

  logic                         sysref_q;
  logic                         sysref_previous;
  logic                         sysref_rise;
  logic [MBLK_BITS-1:0]         mblk_count;
  logic                         mblk_last;
  logic                         boundary_next;
  logic                         window_open;
  logic [WINDOW_COUNT_BITS-1:0] window_count;
  logic [WINDOW_COUNT_BITS-1:0] window_last;
  logic [4:0]                   window_shift;

  // Capture sysref in one flop and find its rising edge, with no reset gate in front of the capture flop
  always_ff @(posedge clk_core) begin
    sysref_q <= jesd_sysref;
    sysref_previous <= sysref_q;
  end

  assign sysref_rise = sysref_q && !sysref_previous;
  assign mblk_last = (mblk_count == MBLK_BITS'(MBLK_CYCLES - 1));
  assign boundary_next = sysref_rise || mblk_last;

  // Count the multiblock and re-phase it on a sysref edge
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mblk_count <= '0;
      realign_count <= 16'd0;
    end else begin
      if (boundary_next) begin
        mblk_count <= '0;
      end else begin
        mblk_count <= mblk_count + 1'b1;
      end
      if (sysref_rise && !mblk_last) begin
        realign_count <= realign_count + 16'd1;
      end
    end
  end

  // Convert the window length to multiblocks
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      window_shift <= 5'd0;
      window_last <= '0;
    end else begin
      window_shift <= window_log2 - 5'(MBLK_BITS);
      window_last <= WINDOW_COUNT_BITS'((1 << window_shift) - 1);
    end
  end

  // Open the first window at the first boundary after ready, strobe at every window end
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_count <= '0;
      window_strobe <= 1'b0;
    end else begin
      window_strobe <= 1'b0;
      if (boundary_next && core_ready) begin
        window_open <= 1'b1;
        if (!window_open || window_count >= window_last) begin
          window_count <= '0;
        end else begin
          window_count <= window_count + 1'b1;
        end
        window_strobe <= window_open && (window_count >= window_last);
      end
    end
  end

  // Register the sample word and its flags next to the outputs
  always_ff @(posedge clk_core) begin
    smp_data <= tile_samples;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_mblk <= 1'b0;
    end else begin
      smp_valid <= window_open || (boundary_next && core_ready);
      smp_mblk <= boundary_next && (window_open || core_ready);
    end
  end

endmodule
