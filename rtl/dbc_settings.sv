// Tile settings of one channel

module dbc_settings
  import dbc_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,

  // Loader read address for the next cycle, takes the port from the register side
  input  logic        load_read,
  input  logic [1:0]  load_kind,
  input  logic [2:0]  load_position,
  input  logic [2:0]  load_index,

  // Register access
  input  logic [1:0]  reg_kind,
  input  logic [2:0]  reg_position,
  input  logic [2:0]  reg_index,
  input  logic        reg_write,
  input  logic [30:0] reg_data,

  // Value at the address selected two cycles before
  output logic [30:0] read_data
);

  localparam logic [1:0] KIND_WEIGHT = 2'd0;
  localparam logic [1:0] KIND_SEED = 2'd1;
  localparam logic [1:0] KIND_DELAY = 2'd2;

  logic [15:0] weight_table [TILES_PER_CHANNEL][7];
  logic [30:0] seed_table [TILES_PER_CHANNEL];
  logic [5:0]  delay_table [TILES_PER_CHANNEL];

  logic [1:0]  kind;
  logic [2:0]  position;
  logic [2:0]  index;

  // Store every register behind its own clock gate
  for (genvar p = 0; p < TILES_PER_CHANNEL; p++) begin : g_tile
    logic        seed_clk;
    logic        delay_clk;
    logic [30:0] seed;
    logic [5:0]  delay;

    for (genvar i = 0; i < 7; i++) begin : g_weight
      logic        weight_clk;
      logic [15:0] weight;

      dbc_clock_gate u_gate (
        .clk         (clk_core),
        .enable      (!rst_n || (reg_write && reg_kind == KIND_WEIGHT && reg_position == 3'(p) && reg_index == 3'(i))),
        .test_enable (test_mode),
        .gated_clk   (weight_clk)
      );

      always_ff @(posedge weight_clk) begin
        weight <= rst_n ? reg_data[15:0] : 16'd0;
      end

      assign weight_table[p][i] = weight;
    end

    dbc_clock_gate u_seed_gate (
      .clk         (clk_core),
      .enable      (!rst_n || (reg_write && reg_kind == KIND_SEED && reg_position == 3'(p))),
      .test_enable (test_mode),
      .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      seed <= rst_n ? reg_data : lfsr_reset(4'(8 * CHANNEL + p));
    end

    assign seed_table[p] = seed;

    dbc_clock_gate u_delay_gate (
      .clk         (clk_core),
      .enable      (!rst_n || (reg_write && reg_kind == KIND_DELAY && reg_position == 3'(p))),
      .test_enable (test_mode),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      delay <= rst_n ? reg_data[5:0] : {3'(DELAY2_RESET - 1), 3'(DELAY1_RESET - 1)};
    end

    assign delay_table[p] = delay;
  end

  // Share one read port between the loader and the register port, address and data both registered
  always_ff @(posedge clk_core) begin
    kind <= load_read ? load_kind : reg_kind;
    position <= load_read ? load_position : reg_position;
    index <= load_read ? load_index : reg_index;
  end

  always_ff @(posedge clk_core) begin
    case (kind)
      KIND_WEIGHT: read_data <= {15'd0, weight_table[position][(index == 3'd7) ? 3'd0 : index]};
      KIND_SEED: read_data <= seed_table[position];
      default: read_data <= {25'd0, delay_table[position]};
    endcase
  end

endmodule
