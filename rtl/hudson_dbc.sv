// Hudson-DBC top level

module hudson_dbc
  import dbc_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // Lanes and sample stream
  input  logic [303:0] lane_code,
  output logic [31:0]  lane_dither,
  output logic [255:0] smp_data,
  output logic         smp_valid,
  output logic         smp_mblk,
  input  logic         jesd_sysref,

  // AXI4-Lite register port
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  localparam int LANES = SRAM_WIDTH / 32;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic                       core_rst_n;
  logic                       reg_rst_n;
  logic [TILES-1:0]           tile_rst_n;

  logic                       core_ready;
  logic                       window_strobe;
  logic [4:0]                 window_log2;
  logic [15:0]                realign_count;
  logic [15:0]                dropped_count;
  logic [TILES*16-1:0]        tile_samples;

  logic                       xfer_request;
  logic                       xfer_write;
  logic [15:2]                xfer_address;
  logic [31:0]                xfer_data;
  logic [3:0]                 xfer_strobe;
  logic                       xfer_busy;
  logic                       xfer_ack;
  logic [31:0]                xfer_read_data;
  logic                       xfer_error;

  logic                       command_enable;
  logic                       command_restart;
  logic [1:0]                 settings_busy;
  logic [1:0]                 settings_kind;
  logic [2:0]                 settings_position;
  logic [2:0]                 settings_index;
  logic [1:0]                 settings_write;
  logic [30:0]                settings_data;
  logic [1:0][30:0]           settings_read_data;
  logic                       software_request;
  logic                       software_pending;
  logic                       start_software;
  logic                       start_settings;
  logic [1:0]                 loader_busy;

  logic                       est_busy;
  logic                       est_dropped;
  logic                       est_load_request;
  logic                       est_load_grant;
  logic [1:0]                 item_valid;
  logic [1:0]                 item_gain;
  logic [1:0][2:0]            item_position;
  logic [1:0]                 item_amp;
  logic [1:0][6:0]            item_index;
  logic [1:0][15:0]           item_value;
  logic [1:0]                 est_sram_write;
  logic [1:0][7:0]            est_sram_address;
  logic [1:0][SRAM_WIDTH-1:0] est_sram_data;
  logic [1:0][3:0]            gain_index;
  logic [1:0][15:0]           gain_value;
  logic [1:0]                 snap_valid;
  logic [1:0][6:0]            snap_index;
  logic [1:0][15:0]           snap_data;
  logic                       est_reg_valid;
  logic                       est_reg_write;
  logic                       est_reg_cubic;
  logic [4:0]                 est_reg_index;
  logic [31:0]                est_reg_wdata;
  logic [3:0]                 est_reg_wstrb;
  logic                       est_reg_ack;
  logic [31:0]                est_reg_rdata;
  logic                       est_reg_error;

  logic [1:0]                 sram_valid;
  logic                       sram_write;
  logic [7:0]                 sram_address;
  logic [LANE_BITS-1:0]       sram_lane;
  logic [31:0]                sram_data;
  logic [3:0]                 sram_strobe;
  logic [1:0]                 sram_done;
  logic [1:0][31:0]           sram_read_data;
  logic [1:0]                 load_request;
  logic [1:0][7:0]            load_address;
  logic [1:0]                 load_grant;
  logic [1:0]                 load_valid;
  logic [1:0][SRAM_WIDTH-1:0] load_data;

  logic [DN_WIDTH-1:0]        dn_a [9];
  logic [DN_WIDTH-1:0]        dn_b [9];
  logic [UP_WIDTH-1:0]        up_a [9];
  logic [UP_WIDTH-1:0]        up_b [9];
  logic                       strobe_a [9];
  logic                       strobe_b [9];
  logic [3:0]                 scan_a [9];
  logic [3:0]                 scan_b [9];

  // Synchronize the resets
  dbc_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // The register port must drop its readies and valids as soon as rst_reg_n falls
  dbc_reset_sync #(.ASYNC_ASSERT(1'b1)) u_reset_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  dbc_tile_reset u_tile_reset (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .tile_rst_n (tile_rst_n)
  );

  // Register port and core-side registers
  dbc_axi_regs u_axi_regs (
    .clk_reg          (clk_reg),
    .rst_n            (reg_rst_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .core_ready       (core_ready),
    .est_busy         (est_busy),
    .software_pending (software_pending),
    .dropped_count    (dropped_count),
    .realign_count    (realign_count),
    .xfer_request     (xfer_request),
    .xfer_write       (xfer_write),
    .xfer_address     (xfer_address),
    .xfer_data        (xfer_data),
    .xfer_strobe      (xfer_strobe),
    .xfer_busy        (xfer_busy),
    .xfer_ack         (xfer_ack),
    .xfer_read_data   (xfer_read_data),
    .xfer_error       (xfer_error)
  );

  dbc_core_regs u_core_regs (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .core_ready       (core_ready),
    .xfer_request     (xfer_request),
    .xfer_write       (xfer_write),
    .xfer_address     (xfer_address),
    .xfer_data        (xfer_data),
    .xfer_strobe      (xfer_strobe),
    .xfer_busy        (xfer_busy),
    .xfer_ack         (xfer_ack),
    .xfer_read_data   (xfer_read_data),
    .xfer_error       (xfer_error),
    .window_log2      (window_log2),
    .command_enable   (command_enable),
    .command_restart  (command_restart),
    .settings_busy      (settings_busy),
    .settings_kind      (settings_kind),
    .settings_position  (settings_position),
    .settings_index     (settings_index),
    .settings_write     (settings_write),
    .settings_data      (settings_data),
    .settings_read_data (settings_read_data),
    .software_pending (software_pending),
    .software_request (software_request),
    .est_reg_valid    (est_reg_valid),
    .est_reg_write    (est_reg_write),
    .est_reg_cubic    (est_reg_cubic),
    .est_reg_index    (est_reg_index),
    .est_reg_wdata    (est_reg_wdata),
    .est_reg_wstrb    (est_reg_wstrb),
    .est_reg_ack      (est_reg_ack),
    .est_reg_rdata    (est_reg_rdata),
    .est_reg_error    (est_reg_error),
    .sram_valid       (sram_valid),
    .sram_write       (sram_write),
    .sram_address     (sram_address),
    .sram_lane        (sram_lane),
    .sram_data        (sram_data),
    .sram_strobe      (sram_strobe),
    .sram_done        (sram_done),
    .sram_read_data   (sram_read_data),
    .est_dropped      (est_dropped),
    .dropped_count    (dropped_count)
  );

  // Load sequencing
  dbc_load_control u_load_control (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .est_load_request (est_load_request),
    .est_load_grant   (est_load_grant),
    .software_request (software_request),
    .software_pending (software_pending),
    .loader_busy      (loader_busy),
    .start_software   (start_software),
    .start_settings   (start_settings),
    .core_ready       (core_ready)
  );

  // Estimator
  dbc_estimator u_estimator (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .core_ready      (core_ready),
    .window_end      (window_strobe),
    .snap_valid      (snap_valid),
    .snap_index      (snap_index),
    .snap_data       (snap_data),
    .busy            (est_busy),
    .dropped         (est_dropped),
    .load_req        (est_load_request),
    .load_grant      (est_load_grant),
    .item_valid      (item_valid),
    .item_gain       (item_gain),
    .item_position   (item_position),
    .item_amp        (item_amp),
    .item_index      (item_index),
    .item_value      (item_value),
    .sram_we         (est_sram_write),
    .sram_addr       (est_sram_address),
    .sram_wdata      (est_sram_data),
    .gain_read_index (gain_index),
    .gain_read_value (gain_value),
    .reg_valid       (est_reg_valid),
    .reg_write       (est_reg_write),
    .reg_cubic       (est_reg_cubic),
    .reg_index       (est_reg_index),
    .reg_wdata       (est_reg_wdata),
    .reg_wstrb       (est_reg_wstrb),
    .reg_ack         (est_reg_ack),
    .reg_rdata       (est_reg_rdata),
    .reg_error       (est_reg_error)
  );

  // Table SRAM and loader of each channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [DN_WIDTH-1:0] dn_out;
    logic [UP_WIDTH-1:0] up_in;
    logic                load_read;
    logic [1:0]          load_kind;
    logic [2:0]          load_position;
    logic [2:0]          load_index;

    dbc_settings #(
      .CHANNEL (c)
    ) u_settings (
      .clk_core      (clk_core),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .load_read     (load_read),
      .load_kind     (load_kind),
      .load_position (load_position),
      .load_index    (load_index),
      .reg_kind      (settings_kind),
      .reg_position  (settings_position),
      .reg_index     (settings_index),
      .reg_write     (settings_write[c]),
      .reg_data      (settings_data),
      .read_data     (settings_read_data[c])
    );

    dbc_sram_port u_table_ram (
      .clk_core      (clk_core),
      .rst_n         (core_rst_n),
      .est_write     (est_sram_write[c]),
      .est_address   (est_sram_address[c]),
      .est_data      (est_sram_data[c]),
      .reg_valid     (sram_valid[c]),
      .reg_write     (sram_write),
      .reg_address   (sram_address),
      .reg_lane      (sram_lane),
      .reg_data      (sram_data),
      .reg_strobe    (sram_strobe),
      .reg_done      (sram_done[c]),
      .reg_read_data (sram_read_data[c]),
      .load_request  (load_request[c]),
      .load_address  (load_address[c]),
      .load_grant    (load_grant[c]),
      .load_valid    (load_valid[c]),
      .load_data     (load_data[c])
    );

    dbc_loader u_loader (
      .clk_core        (clk_core),
      .rst_n           (core_rst_n),
      .start_software  (start_software),
      .start_settings  (start_settings),
      .busy            (loader_busy[c]),
      .item_valid      (item_valid[c]),
      .item_gain       (item_gain[c]),
      .item_position   (item_position[c]),
      .item_amp        (item_amp[c]),
      .item_index      (item_index[c]),
      .item_value      (item_value[c]),
      .settings_busy     (settings_busy[c]),
      .settings_read     (load_read),
      .settings_kind     (load_kind),
      .settings_position (load_position),
      .settings_index    (load_index),
      .settings_value    (settings_read_data[c]),
      .command_restart (command_restart),
      .command_enable  (command_enable),
      .gain_index      (gain_index[c]),
      .gain_value      (gain_value[c]),
      .sram_request    (load_request[c]),
      .sram_address    (load_address[c]),
      .sram_grant      (load_grant[c]),
      .sram_valid      (load_valid[c]),
      .sram_data       (load_data[c]),
      .dn_out          (dn_out),
      .up_in           (up_in),
      .window_strobe   (window_strobe),
      .snap_valid      (snap_valid[c]),
      .snap_index      (snap_index[c]),
      .snap_data       (snap_data[c])
    );
  end

  assign dn_a[0] = g_channel[0].dn_out;
  assign dn_b[0] = g_channel[1].dn_out;
  assign g_channel[0].up_in = up_a[0];
  assign g_channel[1].up_in = up_b[0];

  // Framing and sample output
  dbc_aligner u_aligner (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .jesd_sysref   (jesd_sysref),
    .core_ready    (core_ready),
    .window_log2   (window_log2),
    .tile_samples  (tile_samples),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_mblk      (smp_mblk),
    .window_strobe (window_strobe),
    .realign_count (realign_count)
  );

  // Close the far ends of the chains
  assign strobe_a[0] = window_strobe;
  assign strobe_b[0] = window_strobe;
  assign up_a[8] = '0;
  assign up_b[8] = '0;

  // Thread the scan chains through the tiles
  assign scan_a[0] = scan_in[3:0];
  assign scan_b[0] = scan_in[7:4];
  assign scan_out[3:0] = scan_a[8];
  assign scan_out[7:4] = scan_b[8];
  assign scan_out[9:8] = 2'b00;

  // Tiles, channel A then channel B, position 0 next to the hub
  dbc_tile u_tile_a0 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_a[0]),
    .scan_out   (scan_a[1]),
    .tile_id    (4'd0),
    .code_in    (lane_code[18:0]),
    .dither_out (lane_dither[1:0]),
    .sample_out (tile_samples[15:0]),
    .dn_in      (dn_a[0]),
    .dn_out     (dn_a[1]),
    .up_in      (up_a[1]),
    .up_out     (up_a[0]),
    .strobe_in  (strobe_a[0]),
    .strobe_out (strobe_a[1])
  );

  dbc_tile u_tile_a1 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_a[1]),
    .scan_out   (scan_a[2]),
    .tile_id    (4'd1),
    .code_in    (lane_code[37:19]),
    .dither_out (lane_dither[3:2]),
    .sample_out (tile_samples[31:16]),
    .dn_in      (dn_a[1]),
    .dn_out     (dn_a[2]),
    .up_in      (up_a[2]),
    .up_out     (up_a[1]),
    .strobe_in  (strobe_a[1]),
    .strobe_out (strobe_a[2])
  );

  dbc_tile u_tile_a2 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_a[2]),
    .scan_out   (scan_a[3]),
    .tile_id    (4'd2),
    .code_in    (lane_code[56:38]),
    .dither_out (lane_dither[5:4]),
    .sample_out (tile_samples[47:32]),
    .dn_in      (dn_a[2]),
    .dn_out     (dn_a[3]),
    .up_in      (up_a[3]),
    .up_out     (up_a[2]),
    .strobe_in  (strobe_a[2]),
    .strobe_out (strobe_a[3])
  );

  dbc_tile u_tile_a3 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_a[3]),
    .scan_out   (scan_a[4]),
    .tile_id    (4'd3),
    .code_in    (lane_code[75:57]),
    .dither_out (lane_dither[7:6]),
    .sample_out (tile_samples[63:48]),
    .dn_in      (dn_a[3]),
    .dn_out     (dn_a[4]),
    .up_in      (up_a[4]),
    .up_out     (up_a[3]),
    .strobe_in  (strobe_a[3]),
    .strobe_out (strobe_a[4])
  );

  dbc_tile u_tile_a4 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_a[4]),
    .scan_out   (scan_a[5]),
    .tile_id    (4'd4),
    .code_in    (lane_code[94:76]),
    .dither_out (lane_dither[9:8]),
    .sample_out (tile_samples[79:64]),
    .dn_in      (dn_a[4]),
    .dn_out     (dn_a[5]),
    .up_in      (up_a[5]),
    .up_out     (up_a[4]),
    .strobe_in  (strobe_a[4]),
    .strobe_out (strobe_a[5])
  );

  dbc_tile u_tile_a5 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_a[5]),
    .scan_out   (scan_a[6]),
    .tile_id    (4'd5),
    .code_in    (lane_code[113:95]),
    .dither_out (lane_dither[11:10]),
    .sample_out (tile_samples[95:80]),
    .dn_in      (dn_a[5]),
    .dn_out     (dn_a[6]),
    .up_in      (up_a[6]),
    .up_out     (up_a[5]),
    .strobe_in  (strobe_a[5]),
    .strobe_out (strobe_a[6])
  );

  dbc_tile u_tile_a6 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_a[6]),
    .scan_out   (scan_a[7]),
    .tile_id    (4'd6),
    .code_in    (lane_code[132:114]),
    .dither_out (lane_dither[13:12]),
    .sample_out (tile_samples[111:96]),
    .dn_in      (dn_a[6]),
    .dn_out     (dn_a[7]),
    .up_in      (up_a[7]),
    .up_out     (up_a[6]),
    .strobe_in  (strobe_a[6]),
    .strobe_out (strobe_a[7])
  );

  dbc_tile u_tile_a7 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_a[7]),
    .scan_out   (scan_a[8]),
    .tile_id    (4'd7),
    .code_in    (lane_code[151:133]),
    .dither_out (lane_dither[15:14]),
    .sample_out (tile_samples[127:112]),
    .dn_in      (dn_a[7]),
    .dn_out     (dn_a[8]),
    .up_in      (up_a[8]),
    .up_out     (up_a[7]),
    .strobe_in  (strobe_a[7]),
    .strobe_out (strobe_a[8])
  );

  dbc_tile u_tile_b0 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[8]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_b[0]),
    .scan_out   (scan_b[1]),
    .tile_id    (4'd8),
    .code_in    (lane_code[170:152]),
    .dither_out (lane_dither[17:16]),
    .sample_out (tile_samples[143:128]),
    .dn_in      (dn_b[0]),
    .dn_out     (dn_b[1]),
    .up_in      (up_b[1]),
    .up_out     (up_b[0]),
    .strobe_in  (strobe_b[0]),
    .strobe_out (strobe_b[1])
  );

  dbc_tile u_tile_b1 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[9]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_b[1]),
    .scan_out   (scan_b[2]),
    .tile_id    (4'd9),
    .code_in    (lane_code[189:171]),
    .dither_out (lane_dither[19:18]),
    .sample_out (tile_samples[159:144]),
    .dn_in      (dn_b[1]),
    .dn_out     (dn_b[2]),
    .up_in      (up_b[2]),
    .up_out     (up_b[1]),
    .strobe_in  (strobe_b[1]),
    .strobe_out (strobe_b[2])
  );

  dbc_tile u_tile_b2 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[10]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_b[2]),
    .scan_out   (scan_b[3]),
    .tile_id    (4'd10),
    .code_in    (lane_code[208:190]),
    .dither_out (lane_dither[21:20]),
    .sample_out (tile_samples[175:160]),
    .dn_in      (dn_b[2]),
    .dn_out     (dn_b[3]),
    .up_in      (up_b[3]),
    .up_out     (up_b[2]),
    .strobe_in  (strobe_b[2]),
    .strobe_out (strobe_b[3])
  );

  dbc_tile u_tile_b3 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[11]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_b[3]),
    .scan_out   (scan_b[4]),
    .tile_id    (4'd11),
    .code_in    (lane_code[227:209]),
    .dither_out (lane_dither[23:22]),
    .sample_out (tile_samples[191:176]),
    .dn_in      (dn_b[3]),
    .dn_out     (dn_b[4]),
    .up_in      (up_b[4]),
    .up_out     (up_b[3]),
    .strobe_in  (strobe_b[3]),
    .strobe_out (strobe_b[4])
  );

  dbc_tile u_tile_b4 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[12]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_b[4]),
    .scan_out   (scan_b[5]),
    .tile_id    (4'd12),
    .code_in    (lane_code[246:228]),
    .dither_out (lane_dither[25:24]),
    .sample_out (tile_samples[207:192]),
    .dn_in      (dn_b[4]),
    .dn_out     (dn_b[5]),
    .up_in      (up_b[5]),
    .up_out     (up_b[4]),
    .strobe_in  (strobe_b[4]),
    .strobe_out (strobe_b[5])
  );

  dbc_tile u_tile_b5 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[13]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_b[5]),
    .scan_out   (scan_b[6]),
    .tile_id    (4'd13),
    .code_in    (lane_code[265:247]),
    .dither_out (lane_dither[27:26]),
    .sample_out (tile_samples[223:208]),
    .dn_in      (dn_b[5]),
    .dn_out     (dn_b[6]),
    .up_in      (up_b[6]),
    .up_out     (up_b[5]),
    .strobe_in  (strobe_b[5]),
    .strobe_out (strobe_b[6])
  );

  dbc_tile u_tile_b6 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[14]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_b[6]),
    .scan_out   (scan_b[7]),
    .tile_id    (4'd14),
    .code_in    (lane_code[284:266]),
    .dither_out (lane_dither[29:28]),
    .sample_out (tile_samples[239:224]),
    .dn_in      (dn_b[6]),
    .dn_out     (dn_b[7]),
    .up_in      (up_b[7]),
    .up_out     (up_b[6]),
    .strobe_in  (strobe_b[6]),
    .strobe_out (strobe_b[7])
  );

  dbc_tile u_tile_b7 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[15]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_b[7]),
    .scan_out   (scan_b[8]),
    .tile_id    (4'd15),
    .code_in    (lane_code[303:285]),
    .dither_out (lane_dither[31:30]),
    .sample_out (tile_samples[255:240]),
    .dn_in      (dn_b[7]),
    .dn_out     (dn_b[8]),
    .up_in      (up_b[8]),
    .up_out     (up_b[7]),
    .strobe_in  (strobe_b[7]),
    .strobe_out (strobe_b[8])
  );
endmodule
