// Core-side registers and register-port target

module dbc_core_regs
  import dbc_pkg::*;
#(
  parameter int LANES = SRAM_WIDTH / 32,
  parameter int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic                     core_ready,

  // Transfer from the register domain
  input  logic                     xfer_request,
  input  logic                     xfer_write,
  input  logic [15:2]              xfer_address,
  input  logic [31:0]              xfer_data,
  input  logic [3:0]               xfer_strobe,
  output logic                     xfer_busy,
  output logic                     xfer_ack,
  output logic [31:0]              xfer_read_data,
  output logic                     xfer_error,

  // Settings
  output logic [4:0]               window_log2,
  output logic                     command_enable,
  output logic                     command_restart,

  // Tile settings of each channel
  input  logic [1:0]               settings_busy,
  output logic [1:0]               settings_kind,
  output logic [2:0]               settings_position,
  output logic [2:0]               settings_index,
  output logic [1:0]               settings_write,
  output logic [30:0]              settings_data,
  input  logic [1:0][30:0]         settings_read_data,

  // Software load
  input  logic                     software_pending,
  output logic                     software_request,

  // Estimator registers
  output logic                     est_reg_valid,
  output logic                     est_reg_write,
  output logic                     est_reg_cubic,
  output logic [4:0]               est_reg_index,
  output logic [31:0]              est_reg_wdata,
  output logic [3:0]               est_reg_wstrb,
  input  logic                     est_reg_ack,
  input  logic [31:0]              est_reg_rdata,
  input  logic                     est_reg_error,

  // Table SRAM of each channel
  output logic [1:0]               sram_valid,
  output logic                     sram_write,
  output logic [7:0]               sram_address,
  output logic [LANE_BITS-1:0]     sram_lane,
  output logic [31:0]              sram_data,
  output logic [3:0]               sram_strobe,
  input  logic [1:0]               sram_done,
  input  logic [1:0][31:0]         sram_read_data,

  // Dropped windows
  input  logic                     est_dropped,
  output logic [15:0]              dropped_count
);

  localparam int ENTRY_BITS = $clog2(ENTRIES_PER_WORD);

  typedef enum logic [2:0] {
    XFER_IDLE,
    XFER_DECODE,
    XFER_ADDRESS,
    XFER_READ,
    XFER_EXECUTE,
    XFER_WAIT_ESTIMATOR,
    XFER_WAIT_SRAM,
    XFER_ACK
  } xfer_state_t;

  xfer_state_t  state;
  logic         write_q;
  logic [15:2]  address_q;
  logic [31:0]  data_q;
  logic [3:0]   strobe_q;

  logic         hit_control;
  logic         hit_window;
  logic         hit_weight;
  logic         hit_seed;
  logic         hit_delay;
  logic         hit_estimator;
  logic         hit_table;
  logic         decode_error;
  logic         channel_q;
  logic [7:0]   word_q;
  logic [31:0]  current_q;

  logic         settings_hit;
  logic         settings_channel;

  logic         address_control;
  logic         address_window;
  logic         address_weight;
  logic         address_seed;
  logic         address_delay;
  logic         address_estimator;
  logic         address_table;

  logic [30:0]  merged;
  logic [6:0]   entry_index;
  logic [3:0]   table_index;

  // Merge the written bytes into the current value, bit 31 is never stored
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      merged[8*b +: 8] = strobe_q[b] ? data_q[8*b +: 8] : current_q[8*b +: 8];
    end
    merged[30:24] = strobe_q[3] ? data_q[30:24] : current_q[30:24];
  end

  assign entry_index = {address_q[7:2], 1'b0};
  assign table_index = address_q[11:8];

  // Run one transfer at a time, busy and acknowledge straight from flip-flops
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= XFER_IDLE;
      xfer_busy <= 1'b0;
      xfer_ack <= 1'b0;
      est_reg_valid <= 1'b0;
      sram_valid <= 2'b00;
      software_request <= 1'b0;
    end else begin
      est_reg_valid <= 1'b0;
      sram_valid <= 2'b00;
      software_request <= 1'b0;
      case (state)
        XFER_IDLE: begin
          if (xfer_request && core_ready) begin
            xfer_busy <= 1'b1;
            state <= XFER_DECODE;
          end
        end
        XFER_DECODE: begin
          if (!settings_hit) begin
            state <= XFER_EXECUTE;
          end else if (!settings_busy[settings_channel]) begin
            state <= XFER_ADDRESS;
          end
        end
        XFER_ADDRESS: begin
          state <= XFER_READ;
        end
        XFER_READ: begin
          state <= XFER_EXECUTE;
        end
        XFER_EXECUTE: begin
          if (decode_error) begin
            xfer_ack <= 1'b1;
            state <= XFER_ACK;
          end else if (hit_estimator) begin
            est_reg_valid <= 1'b1;
            state <= XFER_WAIT_ESTIMATOR;
          end else if (hit_table) begin
            sram_valid[channel_q] <= 1'b1;
            state <= XFER_WAIT_SRAM;
          end else begin
            software_request <= hit_control && write_q && strobe_q[0] && data_q[0];
            xfer_ack <= 1'b1;
            state <= XFER_ACK;
          end
        end
        XFER_WAIT_ESTIMATOR: begin
          if (est_reg_ack) begin
            xfer_ack <= 1'b1;
            state <= XFER_ACK;
          end
        end
        XFER_WAIT_SRAM: begin
          if (sram_done[channel_q]) begin
            xfer_ack <= 1'b1;
            state <= XFER_ACK;
          end
        end
        XFER_ACK: begin
          if (!xfer_request) begin
            xfer_busy <= 1'b0;
            xfer_ack <= 1'b0;
            state <= XFER_IDLE;
          end
        end
        default: state <= XFER_IDLE;
      endcase
    end
  end

  // Capture the request
  always_ff @(posedge clk_core) begin
    if (state == XFER_IDLE) begin
      write_q <= xfer_write;
      address_q <= xfer_address;
      data_q <= xfer_data;
      strobe_q <= xfer_strobe;
    end
  end

  // Decode the address
  always_comb begin
    address_control = (address_q[15:2] == 14'h0008);
    address_window = (address_q[15:2] == 14'h0009);
    address_weight = (address_q[15:9] == 7'h08) && (address_q[4:2] != 3'd7);
    address_seed = (address_q[15:6] == 10'h048);
    address_delay = (address_q[15:6] == 10'h049);
    address_estimator = (address_q[15:8] == 8'h14);
    address_table = (address_q[15:13] == 3'b100) && (32'(entry_index) < SEGMENTS);
  end

  always_ff @(posedge clk_core) begin
    if (state == XFER_DECODE) begin
      hit_control <= address_control;
      hit_window <= address_window;
      hit_weight <= address_weight;
      hit_seed <= address_seed;
      hit_delay <= address_delay;
      hit_estimator <= address_estimator;
      hit_table <= address_table;
      decode_error <= !(address_control || address_window || address_weight || address_seed || address_delay
                        || address_estimator || address_table);
      channel_q <= address_q[12];
      word_q <= 8'(32'(table_index) * WORDS_PER_TABLE + 32'(entry_index >> ENTRY_BITS));
    end
  end

  // Select the settings register the address names
  assign settings_hit = (address_q[15:9] == 7'h08) || address_seed || address_delay;

  always_comb begin
    if (address_q[15:9] == 7'h08) begin
      settings_kind = 2'd0;
      settings_channel = address_q[8];
      settings_position = address_q[7:5];
    end else begin
      settings_kind = address_q[6] ? 2'd2 : 2'd1;
      settings_channel = address_q[5];
      settings_position = address_q[4:2];
    end
    settings_index = address_q[4:2];
  end

  // Read the current value, a settings register two cycles after its port took the address
  always_ff @(posedge clk_core) begin
    if (state == XFER_DECODE) begin
      current_q <= 32'd0;
      if (address_control) begin
        current_q <= {29'd0, command_restart, command_enable, software_pending};
      end else if (address_window) begin
        current_q <= {27'd0, window_log2};
      end
    end else if (state == XFER_READ) begin
      if (hit_weight) begin
        current_q <= 32'(signed'(settings_read_data[settings_channel][15:0]));
      end else if (hit_seed || hit_delay) begin
        current_q <= {1'b0, settings_read_data[settings_channel]};
      end
    end
  end

  // Apply a register write
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      window_log2 <= 5'd12;
      command_enable <= 1'b1;
      command_restart <= 1'b1;
    end else if ((state == XFER_EXECUTE) && write_q && !decode_error) begin
      if (hit_control) begin
        command_enable <= merged[1];
        command_restart <= merged[2];
      end
      if (hit_window && (merged[4:0] >= 5'd12) && (merged[4:0] <= 5'd24)) begin
        window_log2 <= merged[4:0];
      end
    end
  end

  always_comb begin
    settings_write = 2'b00;
    settings_write[settings_channel] = (state == XFER_EXECUTE) && write_q && !decode_error
                                       && (hit_weight || hit_seed || hit_delay);
  end

  assign settings_data = merged;

  // Return the result
  always_ff @(posedge clk_core) begin
    case (state)
      XFER_EXECUTE: begin
        xfer_read_data <= current_q;
        xfer_error <= decode_error || (hit_window && write_q && ((merged[4:0] < 5'd12) || (merged[4:0] > 5'd24)));
      end
      XFER_WAIT_ESTIMATOR: begin
        xfer_read_data <= est_reg_rdata;
        xfer_error <= est_reg_error;
      end
      XFER_WAIT_SRAM: begin
        xfer_read_data <= sram_read_data[channel_q];
        xfer_error <= 1'b0;
      end
      default: ;
    endcase
  end

  // Hand the request to the estimator or an SRAM, held until the transfer returns to idle
  assign est_reg_write = write_q;
  assign est_reg_cubic = address_q[7];
  assign est_reg_index = address_q[6:2];
  assign est_reg_wdata = data_q;
  assign est_reg_wstrb = strobe_q;
  assign sram_write = write_q;
  assign sram_address = word_q;
  assign sram_lane = entry_index[1 +: LANE_BITS];
  assign sram_data = data_q;
  assign sram_strobe = strobe_q;

  // Count the windows the estimator could not use
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dropped_count <= 16'd0;
    end else if (est_dropped) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

endmodule
