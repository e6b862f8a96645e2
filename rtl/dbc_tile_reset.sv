// Tile reset tree

module dbc_tile_reset
  import dbc_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_n,
  output logic [TILES-1:0] tile_rst_n
);

  logic [CHANNELS-1:0] channel_rst_n;

  // Fan out through one flop per channel, then one flop per tile
  always_ff @(posedge clk_core) begin
    channel_rst_n <= {CHANNELS{rst_n}};
  end

  always_ff @(posedge clk_core) begin
    for (int t = 0; t < TILES; t++) begin
      tile_rst_n[t] <= channel_rst_n[t / TILES_PER_CHANNEL];
    end
  end

endmodule
