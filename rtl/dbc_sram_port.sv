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

  // Register accesses, one 32-bit lane of a word, held from the valid pulse until done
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
    write_back = (access_stage == 2'd3) && reg_write;
    drain_buffer = !write_back && buffer_valid && (access_stage == 2'd0);
    direct_write = est_write && !buffer_valid && (access_stage == 2'd0);
    start_access = reg_pending && !buffer_valid && !est_write && (access_stage == 2'd0);
    load_grant = load_request && !write_back && !drain_buffer && !direct_write && !start_access;
  end

  // Merge the register lane into the word read back
  // Each lane is selected by a compare, not by a part-select at a variable offset, because some netlist
  // simulators lose the upper lanes of a variable-offset write into a wider vector.
  always_comb begin
    old_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (reg_lane == LANE_BITS'(l)) begin
        old_lane = read_q[32*l +: 32];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_byte
    assign new_lane[8*b +: 8] = reg_strobe[b] ? reg_data[8*b +: 8] : old_lane[8*b +: 8];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign merged_word[32*l +: 32] = (reg_lane == LANE_BITS'(l)) ? new_lane : read_q[32*l +: 32];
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

  // Load the address and data every cycle, the macro ignores them unless enabled or writing
  always_ff @(posedge clk_core) begin
    if (write_back || start_access) begin
      mem_address <= reg_address;
    end else if (drain_buffer) begin
      mem_address <= buffer_address;
    end else if (direct_write) begin
      mem_address <= est_address;
    end else begin
      mem_address <= load_address;
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_back) begin
      mem_write_data <= merged_word;
    end else if (buffer_valid) begin
      mem_write_data <= buffer_data;
    end else begin
      mem_write_data <= est_data;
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
    end
  end

  // Answer in the write-back cycle, while read_q still holds the word read
  assign reg_done = (access_stage == 2'd3);
  assign reg_read_data = old_lane;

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
