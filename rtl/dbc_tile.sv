// Lane tile

module dbc_tile
  import dbc_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,
  // Scan chains are stitched after synthesis, so the RTL reads neither scan input
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                test_mode,
  output logic [3:0]          scan_out,
  input  logic [3:0]          tile_id,
  input  logic [18:0]         code_in,
  output logic [1:0]          dither_out,
  output logic [15:0]         sample_out,
  input  logic [DN_WIDTH-1:0] dn_in,
  output logic [DN_WIDTH-1:0] dn_out,
  input  logic [UP_WIDTH-1:0] up_in,
  output logic [UP_WIDTH-1:0] up_out,
  input  logic                strobe_in,
  output logic                strobe_out
);

  assign scan_out = '0;

  // Capture the reset and the tile position
  logic reset_n_q;
  logic [3:0] tile_id_q;

  always_ff @(posedge clk_core) begin
    reset_n_q <= rst_n;
    tile_id_q <= tile_id;
  end

  // Chain node
  logic [15:0][15:0] snapshot;
  logic aligned;
  logic table1_write;
  logic table2_write;
  logic gain_write;
  logic weight_write;
  logic seed_write;
  logic delay_write;
  logic command_write;
  logic [DN_PAYLOAD_BITS-1:0] payload;

  dbc_chain_node u_chain (
    .clk          (clk_core),
    .port_rst_n   (rst_n),
    .rst_n        (reset_n_q),
    .position     (tile_id_q[2:0]),
    .dn_in        (dn_in),
    .dn_out       (dn_out),
    .strobe_in    (strobe_in),
    .strobe_out   (strobe_out),
    .up_in        (up_in),
    .up_out       (up_out),
    .snapshot     (snapshot),
    .aligned      (aligned),
    .table1_write (table1_write),
    .table2_write (table2_write),
    .gain_write   (gain_write),
    .weight_write (weight_write),
    .seed_write   (seed_write),
    .delay_write  (delay_write),
    .command_write(command_write),
    .payload      (payload)
  );

  // Settings
  logic [15:0] ginv1;
  logic [15:0] ginv2;
  logic [6:0][19:0] weights;
  logic [2:0] delay1_code;
  logic [2:0] delay2_code;
  logic correlation_enable;

  dbc_tile_settings u_settings (
    .clk          (clk_core),
    .rst_n        (reset_n_q),
    .gain_write   (gain_write),
    .weight_write (weight_write),
    .delay_write  (delay_write),
    .command_write(command_write),
    .payload      (payload),
    .ginv1        (ginv1),
    .ginv2        (ginv2),
    .weights      (weights),
    .delay1_code  (delay1_code),
    .delay2_code  (delay2_code),
    .enable       (correlation_enable)
  );

  // Dither
  logic [1:0] pair1;
  logic [1:0] pair2;

  dbc_dither u_dither (
    .clk        (clk_core),
    .rst_n      (reset_n_q),
    .tile_id    (tile_id_q),
    .seed_write (seed_write),
    .seed_high  (payload[16]),
    .seed_data  (payload[15:0]),
    .restart    (command_write && payload[COMMAND_RESTART]),
    .delay1_code(delay1_code),
    .delay2_code(delay2_code),
    .dither_out (dither_out),
    .pair1      (pair1),
    .pair2      (pair2)
  );

  // Tables
  logic [SEGMENTS/2-1:0][15:0] table1_even;
  logic [SEGMENTS/2-1:0][15:0] table1_odd;
  logic [SEGMENTS/2-1:0][15:0] table2_even;
  logic [SEGMENTS/2-1:0][15:0] table2_odd;

  dbc_table u_table1 (
    .clk         (clk_core),
    .test_mode   (test_mode),
    .write       (table1_write),
    .index       (payload[22:16]),
    .data        (payload[15:0]),
    .even_entries(table1_even),
    .odd_entries (table1_odd)
  );

  dbc_table u_table2 (
    .clk         (clk_core),
    .test_mode   (test_mode),
    .write       (table2_write),
    .index       (payload[22:16]),
    .data        (payload[15:0]),
    .even_entries(table2_even),
    .odd_entries (table2_odd)
  );

  // Stage 1: port register
  logic [18:0] code_q;

  always_ff @(posedge clk_core) begin
    code_q <= code_in;
  end

  // Stages 2 to 6: amplifier 2
  logic signed [17:0] residue2;

  dbc_amp_inverse u_amp2 (
    .clk         (clk_core),
    .y           (stage3_sum(code_q[4:0])),
    .ginv        (ginv2),
    .even_entries(table2_even),
    .odd_entries (table2_odd),
    .u           (residue2)
  );

  logic [6:0] decisions1_s5;
  logic [6:0] decisions2_s5;
  logic [1:0] pair1_s5;
  logic [1:0] pair2_s5;

  dbc_delay_line #(
    .WIDTH(18),
    .DEPTH(4)
  ) u_amp2_side (
    .clk     (clk_core),
    .data_in ({code_q[18:12], code_q[11:5], pair1, pair2}),
    .data_out({decisions1_s5, decisions2_s5, pair1_s5, pair2_s5})
  );

  // Stage 6: stage-2 weights less dither 2, scaled by 16 so that one shift of the
  // stage-7 sum gives the floor of the residue over 16
  logic signed [21:0] dither2_term;
  logic signed [21:0] bias2_q;
  logic [6:0] decisions1_s6;
  logic [1:0] pair1_s6;
  logic [1:0] pair2_s6;

  always_comb begin
    dither2_term = 22'(dither_amplitude(pair2_s5[0]));
    if (!pair2_s5[1]) begin
      dither2_term = -dither2_term;
    end
  end

  always_ff @(posedge clk_core) begin
    bias2_q <= (22'(stage2_sum(decisions2_s5)) <<< 4) + dither2_term;
    decisions1_s6 <= decisions1_s5;
    pair1_s6 <= pair1_s5;
    pair2_s6 <= pair2_s5;
  end

  // Stage 7: amplifier 1 input and the saturated amplifier 2 residue
  logic signed [21:0] stage2_total;
  logic signed [21:0] stage2_scaled;
  logic signed [15:0] input1_q;
  logic signed [15:0] term2_q;
  logic [6:0] decisions1_s7;
  logic [1:0] pair1_s7;
  logic [1:0] pair2_s7;

  assign stage2_total = bias2_q + 22'(residue2);
  assign stage2_scaled = stage2_total >>> 4;

  always_ff @(posedge clk_core) begin
    input1_q <= saturate16(32'(stage2_scaled));
    term2_q <= saturate16(32'(residue2));
    decisions1_s7 <= decisions1_s6;
    pair1_s7 <= pair1_s6;
    pair2_s7 <= pair2_s6;
  end

  // Stages 8 to 12: amplifier 1
  logic signed [17:0] residue1;

  dbc_amp_inverse u_amp1 (
    .clk         (clk_core),
    .y           (input1_q),
    .ginv        (ginv1),
    .even_entries(table1_even),
    .odd_entries (table1_odd),
    .u           (residue1)
  );

  logic [6:0] decisions1_s12;
  logic [1:0] pair1_s12;
  logic [1:0] pair2_s12;
  logic signed [15:0] term2_s12;

  dbc_delay_line #(
    .WIDTH(27),
    .DEPTH(5)
  ) u_amp1_side (
    .clk     (clk_core),
    .data_in ({decisions1_s7, pair1_s7, pair2_s7, term2_q}),
    .data_out({decisions1_s12, pair1_s12, pair2_s12, term2_s12})
  );

  // Stages 13 and 14: recombination
  logic signed [15:0] sample;

  dbc_recombine u_recombine (
    .clk          (clk_core),
    .decisions    (decisions1_s12),
    .residue      (residue1),
    .dither_sign  (pair1_s12[1]),
    .dither_select(pair1_s12[0]),
    .weights      (weights),
    .sample       (sample)
  );

  // Stage 15: output register
  always_ff @(posedge clk_core) begin
    sample_out <= sample;
  end

  // Correlator
  dbc_correlator u_correlator (
    .clk     (clk_core),
    .rst_n   (reset_n_q),
    .enable  (correlation_enable),
    .aligned (aligned),
    .residue1(residue1),
    .sign1   (pair1_s12[1]),
    .select1 (pair1_s12[0]),
    .term2   (term2_s12),
    .sign2   (pair2_s12[1]),
    .select2 (pair2_s12[0]),
    .snapshot(snapshot)
  );

endmodule
