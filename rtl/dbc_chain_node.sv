// Chain node

module dbc_chain_node
  import dbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        port_rst_n,
  input  logic                        rst_n,
  input  logic [2:0]                  position,
  input  logic [DN_WIDTH-1:0]         dn_in,
  output logic [DN_WIDTH-1:0]         dn_out,
  input  logic                        strobe_in,
  output logic                        strobe_out,
  input  logic [UP_WIDTH-1:0]         up_in,
  output logic [UP_WIDTH-1:0]         up_out,
  input  logic [15:0][15:0]           snapshot,
  output logic                        aligned,
  output logic                        table1_write,
  output logic                        table2_write,
  output logic                        gain_write,
  output logic                        weight_write,
  output logic                        seed_write,
  output logic                        delay_write,
  output logic                        command_write,
  output logic [DN_PAYLOAD_BITS-1:0]  payload
);

  // Downstream register. The capture registers take the port reset, which is one
  // cycle ahead of the tile's own, so a word in the first cycle after reset is kept.
  logic [DN_WIDTH-1:0] dn_q;

  always_ff @(posedge clk) begin
    dn_q <= dn_in;
    if (!port_rst_n) begin
      dn_q[DN_VALID] <= 1'b0;
    end
  end

  assign dn_out = dn_q;

  // Decode the registered word
  logic addressed;
  logic [2:0] kind;

  assign addressed = dn_q[DN_VALID] && (dn_q[DN_BROADCAST] || (dn_q[DN_POSITION_MSB:DN_POSITION_LSB] == position));
  assign kind = dn_q[DN_TYPE_MSB:DN_TYPE_LSB];
  assign payload = dn_q[DN_PAYLOAD_BITS-1:0];

  assign table1_write = addressed && (kind == CHAIN_TABLE1);
  assign table2_write = addressed && (kind == CHAIN_TABLE2);
  assign gain_write = addressed && (kind == CHAIN_GINV);
  assign weight_write = addressed && (kind == CHAIN_WEIGHT);
  assign seed_write = addressed && (kind == CHAIN_SEED);
  assign delay_write = addressed && (kind == CHAIN_DELAYS);
  assign command_write = addressed && (kind == CHAIN_COMMAND);

  // Strobe register and alignment delay of 7 - position cycles
  logic strobe_q;
  logic [7:1] strobe_delay_q;
  logic [7:0] strobe_taps;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= strobe_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_delay_q <= '0;
    end else begin
      strobe_delay_q <= {strobe_delay_q[6:1], strobe_q};
    end
  end

  assign strobe_out = strobe_q;
  assign strobe_taps = {strobe_delay_q, strobe_q};
  assign aligned = strobe_taps[~position];

  // Upstream shift register. The tail register only captures up_in, so the last
  // snapshot word waits one cycle in its own register and enters behind word 14.
  logic [14:0][UP_WIDTH-1:0] words_q;
  logic [14:0][UP_WIDTH-1:0] words_next;
  logic [UP_WIDTH-1:0] tail_q;
  logic [15:0] last_word_q;
  logic loaded_q;

  for (genvar i = 0; i < 15; i++) begin : g_word
    if (i < 14) begin : g_inner
      assign words_next[i] = aligned ? {1'b1, snapshot[i]} : words_q[i+1];
    end else begin : g_last
      assign words_next[i] = aligned ? {1'b1, snapshot[i]} : (loaded_q ? {1'b1, last_word_q} : tail_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_q <= '0;
      tail_q <= '0;
      loaded_q <= 1'b0;
    end else begin
      words_q <= words_next;
      tail_q <= up_in;
      loaded_q <= aligned;
    end
  end

  always_ff @(posedge clk) begin
    if (aligned) begin
      last_word_q <= snapshot[15];
    end
  end

  assign up_out = words_q[0];

endmodule
