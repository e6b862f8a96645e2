// Tile settings

module dbc_tile_settings
  import dbc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       gain_write,
  input  logic                       weight_write,
  input  logic                       delay_write,
  input  logic                       command_write,
  input  logic [DN_PAYLOAD_BITS-1:0] payload,
  output logic [15:0]                ginv1,
  output logic [15:0]                ginv2,
  output logic [6:0][19:0]           weights,
  output logic [2:0]                 delay1_code,
  output logic [2:0]                 delay2_code,
  output logic                       enable
);

  // Inverse gains
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ginv1 <= GINV_NOMINAL;
      ginv2 <= GINV_NOMINAL;
    end else if (gain_write) begin
      if (payload[16]) begin
        ginv2 <= payload[15:0];
      end else begin
        ginv1 <= payload[15:0];
      end
    end
  end

  // Stage-1 weights hold the nominal value plus the correction
  for (genvar i = 0; i < 7; i++) begin : g_weight
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        weights[i] <= 20'(w1_nominal(i));
      end else if (weight_write && (payload[18:16] == 3'(i))) begin
        weights[i] <= 20'(w1_nominal(i)) + 20'($signed(payload[15:0]));
      end
    end
  end

  // Dither delays, kept as delay minus one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay1_code <= 3'(DELAY1_RESET - 1);
      delay2_code <= 3'(DELAY2_RESET - 1);
    end else if (delay_write) begin
      delay1_code <= payload[2:0];
      delay2_code <= payload[5:3];
    end
  end

  // Correlation enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (command_write) begin
      enable <= payload[COMMAND_ENABLE];
    end
  end

endmodule
