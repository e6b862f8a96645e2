// Inverse table of one amplifier

module dbc_table
  import dbc_pkg::*;
(
  input  logic                              clk,
  input  logic                              test_mode,
  input  logic                              write,
  input  logic [6:0]                        index,
  input  logic [15:0]                       data,
  output logic [SEGMENTS/2-1:0][15:0]       even_entries,
  output logic [SEGMENTS/2-1:0][15:0]       odd_entries
);

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    logic [15:0] entry;

    assign entry_enable = write && (index == 7'(k));

    dbc_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    // Entries are loaded after every reset before use, so they have none
    always_ff @(posedge entry_clk) begin
      entry <= data;
    end

    if (k % 2 == 0) begin : g_even
      assign even_entries[k/2] = entry;
    end else begin : g_odd
      assign odd_entries[k/2] = entry;
    end
  end

endmodule
