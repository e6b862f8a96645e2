// Table SRAM macro wrapper

module dbc_sram
  import dbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  enable,
  input  logic                  write,
  input  logic [7:0]            address,
  input  logic [SRAM_WIDTH-1:0] write_data,
  output logic [SRAM_WIDTH-1:0] read_data
);

  // Pick the macro that matches the word width
  if (SRAM_WIDTH == 128) begin : g_wide
    fakeram_256x128 u_macro (
      .rd_out  (read_data),
      .addr_in (address),
      .we_in   (write),
      .wd_in   (write_data),
      .clk     (clk),
      .ce_in   (enable)
    );
  end else begin : g_narrow
    fakeram_256x64 u_macro (
      .rd_out  (read_data),
      .addr_in (address),
      .we_in   (write),
      .wd_in   (write_data),
      .clk     (clk),
      .ce_in   (enable)
    );
  end

endmodule
