// Table SRAM access port

module dbc_sram_port
  import dbc_pkg::*;
#(
  parameter int LANES = SRAM_WIDTH / 32,
  parameter int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic                  clk_core,
  input  logic                  rst_n,

  // Estimator word writes
  input  logic                  est_write,
  input  logic [7:0]            est_address,
  input  logic [SRAM_WIDTH-1:0] est_data,

  // Register accesses, one 32-bit lane of a word
  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [7:0]            reg_address,
  input  logic [LANE_BITS-1:0]  reg_lane,
  input  logic [31:0]           reg_data,
  input  logic [3:0]            reg_strobe,
  output logic                  reg_done,
  output logic [31:0]           reg_read_data,

  // Loader reads
  input  logic                  load_request,
  input  logic [7:0]            load_address,
  output logic                  load_grant,
  output logic                  load_valid,
  output logic [SRAM_WIDTH-1:0] load_data
);

  logic                  mem_enable;
  logic                  mem_write;
  logic [7:0]            mem_address;
  logic [SRAM_WIDTH-1:0] mem_write_data;
  logic [SRAM_WIDTH-1:0] mem_read_data;
  logic [SRAM_WIDTH-1:0] read_q;

  logic                  reg_pending;
  logic                  reg_write_q;
  logic [7:0]            reg_address_q;
  logic [LANE_BITS-1:0]  reg_lane_q;
  logic [31:0]           reg_data_q;
  logic [3:0]            reg_strobe_q;
  logic [1:0]            access_stage;

  logic                  buffer_valid;
  logic [7:0]            buffer_address;
  logic [SRAM_WIDTH-1:0] buffer_data;

  logic [2:0]            load_tag;

  logic                  write_back;
  logic                  drain_buffer;
  logic                  direct_write;
  logic                  start_access;
  logic [SRAM_WIDTH-1:0] merged_word;
  logic [31:0]           old_lane;
  logic [31:0]           new_lane;

  // Choose one access a cycle
  always_comb begin
    write_back = (access_stage == 2'd3) && reg_write_q;
    drain_buffer = !write_back && buffer_valid && (access_stage == 2'd0);
    direct_write = est_write && !buffer_valid && (access_stage == 2'd0);
    start_access = reg_pending && !buffer_valid && !est_write && (access_stage == 2'd0);
    load_grant = load_request && !write_back && !drain_buffer && !direct_write && !start_access;
  end

  // Merge the register lane into the word read back
  always_comb begin
    old_lane = read_q[32*reg_lane_q +: 32];
    for (int b = 0; b < 4; b++) begin
      new_lane[8*b +: 8] = reg_strobe_q[b] ? reg_data_q[8*b +: 8] : old_lane[8*b +: 8];
    end
    merged_word = read_q;
    merged_word[32*reg_lane_q +: 32] = new_lane;
  end

  // Register the macro inputs
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
    end else begin
      mem_enable <= write_back || drain_buffer || direct_write || start_access || load_grant;
      mem_write <= write_back || drain_buffer || direct_write;
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_back) begin
      mem_address <= reg_address_q;
      mem_write_data <= merged_word;
    end else if (drain_buffer) begin
      mem_address <= buffer_address;
      mem_write_data <= buffer_data;
    end else if (direct_write) begin
      mem_address <= est_address;
      mem_write_data <= est_data;
    end else if (start_access) begin
      mem_address <= reg_address_q;
    end else if (load_grant) begin
      mem_address <= load_address;
    end
  end

  dbc_sram u_sram (
    .clk        (clk_core),
    .enable     (mem_enable),
    .write      (mem_write),
    .address    (mem_address),
    .write_data (mem_write_data),
    .read_data  (mem_read_data)
  );

  // Register the macro output
  always_ff @(posedge clk_core) begin
    read_q <= mem_read_data;
  end

  // Hold an estimator word that meets a register access
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else if (est_write && !direct_write) begin
      buffer_valid <= 1'b1;
    end else if (drain_buffer) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (est_write && !direct_write) begin
      buffer_address <= est_address;
      buffer_data <= est_data;
    end
  end

  // Track the register access from its read to its write-back
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reg_pending <= 1'b0;
      access_stage <= 2'd0;
      reg_done <= 1'b0;
    end else begin
      if (reg_valid) begin
        reg_pending <= 1'b1;
      end else if (start_access) begin
        reg_pending <= 1'b0;
      end
      if (start_access) begin
        access_stage <= 2'd1;
      end else if (access_stage != 2'd0) begin
        access_stage <= access_stage + 2'd1;
      end
      reg_done <= (access_stage == 2'd3);
    end
  end

  always_ff @(posedge clk_core) begin
    if (reg_valid) begin
      reg_write_q <= reg_write;
      reg_address_q <= reg_address;
      reg_lane_q <= reg_lane;
      reg_data_q <= reg_data;
      reg_strobe_q <= reg_strobe;
    end
    if (access_stage == 2'd3) begin
      reg_read_data <= old_lane;
    end
  end

  // Return loader reads three cycles after the grant
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      load_tag <= 3'd0;
    end else begin
      load_tag <= {load_tag[1:0], load_grant};
    end
  end

  assign load_valid = load_tag[2];
  assign load_data = read_q;

endmodule
