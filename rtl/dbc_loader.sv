// Channel loader: downstream chain words and snapshot collection

module dbc_loader
  import dbc_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,

  // Load requests
  input  logic                    start_software,
  input  logic                    start_settings,
  output logic                    busy,

  // Estimator items
  input  logic                    item_valid,
  input  logic                    item_gain,
  input  logic [2:0]              item_position,
  input  logic                    item_amp,
  input  logic [6:0]              item_index,
  input  logic [15:0]             item_value,

  // Settings of the channel's tiles
  output logic                    settings_busy,
  output logic                    settings_read,
  output logic [1:0]              settings_kind,
  output logic [2:0]              settings_position,
  output logic [2:0]              settings_index,
  input  logic [30:0]             settings_value,
  input  logic                    command_restart,
  input  logic                    command_enable,

  // Inverse gains held by the estimator
  output logic [3:0]              gain_index,
  input  logic [15:0]             gain_value,

  // Table SRAM reads
  output logic                    sram_request,
  output logic [7:0]              sram_address,
  input  logic                    sram_grant,
  input  logic                    sram_valid,
  input  logic [SRAM_WIDTH-1:0]   sram_data,

  // Chain ports of tile 0
  output logic [DN_WIDTH-1:0]     dn_out,
  input  logic [UP_WIDTH-1:0]     up_in,

  // Snapshot words to the estimator
  input  logic                    window_strobe,
  output logic                    snap_valid,
  output logic [6:0]              snap_index,
  output logic [15:0]             snap_data
);

  localparam int TABLE_WORDS = 16 * WORDS_PER_TABLE;
  localparam int ENTRY_BITS = $clog2(ENTRIES_PER_WORD);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_TABLE,
    PHASE_GAIN,
    PHASE_WEIGHT,
    PHASE_SEED,
    PHASE_DELAY,
    PHASE_COMMAND
  } phase_t;

  phase_t                  phase;
  logic [3:0]              outer;
  logic [6:0]              inner;
  phase_t                  phase_next;
  logic [3:0]              outer_next;
  logic [6:0]              inner_next;
  logic [3:0]              outer_last;
  logic [6:0]              inner_last;
  logic                    step;
  logic                    phase_done;

  logic [8:0]              read_count;
  logic                    read_pending;
  logic                    read_ahead;
  logic                    buffer_full;
  logic [SRAM_WIDTH-1:0]   buffer;
  logic                    pop_word;
  logic [15:0]             head_entry;

  logic                    word_valid;
  logic [2:0]              word_type;
  logic [2:0]              word_position;
  logic                    word_broadcast;
  logic [6:0]              word_index;
  logic                    word_sub;
  logic [15:0]             word_value;
  logic [DN_PAYLOAD_BITS-1:0] payload;

  logic [6:0]              snap_count;
  logic [3:0]              drain_count;

  // Set the loop limits of each phase
  always_comb begin
    outer_last = 4'd15;
    inner_last = 7'd0;
    case (phase)
      PHASE_TABLE: inner_last = 7'(SEGMENTS - 1);
      PHASE_WEIGHT: begin
        outer_last = 4'd7;
        inner_last = 7'd6;
      end
      PHASE_DELAY: outer_last = 4'd7;
      PHASE_COMMAND: outer_last = 4'd0;
      default: ;
    endcase
  end

  // Step the loop when the phase has its data
  assign step = (phase != PHASE_IDLE) && ((phase != PHASE_TABLE) || buffer_full);
  assign phase_done = step && (outer == outer_last) && (inner == inner_last);
  assign pop_word = step && (phase == PHASE_TABLE) && (inner[ENTRY_BITS-1:0] == ENTRY_BITS'(ENTRIES_PER_WORD - 1));

  // Advance the loop counters and the phase
  always_comb begin
    phase_next = phase;
    outer_next = outer;
    inner_next = inner;
    if (step) begin
      if (inner == inner_last) begin
        inner_next = 7'd0;
        outer_next = (outer == outer_last) ? 4'd0 : outer + 4'd1;
      end else begin
        inner_next = inner + 7'd1;
      end
    end
    if (start_software) begin
      phase_next = PHASE_TABLE;
    end else if (start_settings) begin
      phase_next = PHASE_WEIGHT;
    end else if (phase_done) begin
      case (phase)
        PHASE_TABLE: phase_next = PHASE_GAIN;
        PHASE_GAIN: phase_next = PHASE_WEIGHT;
        PHASE_WEIGHT: phase_next = PHASE_SEED;
        PHASE_SEED: phase_next = PHASE_DELAY;
        PHASE_DELAY: phase_next = PHASE_COMMAND;
        default: phase_next = PHASE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      outer <= 4'd0;
      inner <= 7'd0;
    end else begin
      phase <= phase_next;
      outer <= outer_next;
      inner <= inner_next;
    end
  end

  // Ask for the next table word four entries before the last of the current one. A grant in that cycle
  // returns the word in the cycle of the last entry, so one word buffer keeps the chain busy, and a later
  // grant (an AXI access to the SRAM) only stalls the load.
  assign read_ahead = step && (phase == PHASE_TABLE)
                      && (inner[ENTRY_BITS-1:0] == ENTRY_BITS'(ENTRIES_PER_WORD - 4));
  assign sram_request = (phase == PHASE_TABLE) && (read_count != 9'(TABLE_WORDS)) && (read_pending || read_ahead);
  assign sram_address = read_count[7:0];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_count <= 9'd0;
      read_pending <= 1'b0;
      buffer_full <= 1'b0;
    end else begin
      if (start_software) begin
        read_count <= 9'd0;
      end else if (sram_grant) begin
        read_count <= read_count + 9'd1;
      end
      if (start_software) begin
        read_pending <= 1'b1;
      end else begin
        read_pending <= (read_pending || read_ahead) && !sram_grant;
      end
      if (sram_valid) begin
        buffer_full <= 1'b1;
      end else if (pop_word) begin
        buffer_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (sram_valid) begin
      buffer <= sram_data;
    end
  end

  assign head_entry = buffer[16*inner[ENTRY_BITS-1:0] +: 16];

  // Form the word fields one cycle ahead of the chain register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= step;
    end
  end

  always_ff @(posedge clk_core) begin
    word_broadcast <= (phase == PHASE_COMMAND);
    word_index <= inner;
    word_sub <= outer[0];
    word_value <= head_entry;
    case (phase)
      PHASE_TABLE: begin
        word_type <= outer[0] ? CHAIN_TABLE2 : CHAIN_TABLE1;
        word_position <= outer[3:1];
      end
      PHASE_GAIN: begin
        word_type <= CHAIN_GINV;
        word_position <= outer[3:1];
      end
      PHASE_WEIGHT: begin
        word_type <= CHAIN_WEIGHT;
        word_position <= outer[2:0];
      end
      PHASE_SEED: begin
        word_type <= CHAIN_SEED;
        word_position <= outer[3:1];
      end
      PHASE_DELAY: begin
        word_type <= CHAIN_DELAYS;
        word_position <= outer[2:0];
      end
      default: begin
        word_type <= CHAIN_COMMAND;
        word_position <= 3'd0;
      end
    endcase
  end

  // Address the settings register of the next step, its value arrives with that step's word fields
  assign settings_read = (phase_next == PHASE_WEIGHT) || (phase_next == PHASE_SEED) || (phase_next == PHASE_DELAY);
  assign settings_busy = settings_read || (phase == PHASE_WEIGHT) || (phase == PHASE_SEED) || (phase == PHASE_DELAY);
  assign settings_kind = (phase_next == PHASE_WEIGHT) ? 2'd0 : ((phase_next == PHASE_SEED) ? 2'd1 : 2'd2);
  assign settings_position = (phase_next == PHASE_SEED) ? outer_next[3:1] : outer_next[2:0];
  assign settings_index = inner_next[2:0];

  // Fill the payload
  always_comb begin
    payload = '0;
    case (word_type)
      CHAIN_TABLE1,
      CHAIN_TABLE2: payload = {1'b0, word_index, word_value};
      CHAIN_GINV: payload = {7'd0, word_sub, gain_value};
      CHAIN_WEIGHT: payload = {5'd0, word_index[2:0], settings_value[15:0]};
      CHAIN_SEED: payload = {7'd0, word_sub, word_sub ? {1'b0, settings_value[30:16]} : settings_value[15:0]};
      CHAIN_DELAYS: payload = {18'd0, settings_value[5:0]};
      default: payload = {22'd0, command_enable, command_restart};
    endcase
  end

  // Drive the chain, estimator items first
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dn_out <= '0;
    end else if (item_valid) begin
      dn_out <= chain_word(1'b0, item_position, item_gain ? CHAIN_GINV : (item_amp ? CHAIN_TABLE2 : CHAIN_TABLE1),
                           item_gain ? {7'd0, item_amp, item_value} : {1'b0, item_index, item_value});
    end else if (word_valid) begin
      dn_out <= chain_word(word_broadcast, word_position, word_type, payload);
    end else begin
      dn_out <= '0;
    end
  end

  // Ask the estimator for the gain one cycle ahead of its word
  assign gain_index = outer;

  // Stay busy until the last word has reached the far tile
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drain_count <= 4'd0;
    end else if (item_valid || word_valid) begin
      drain_count <= 4'(TILES_PER_CHANNEL + 1);
    end else if (drain_count != 4'd0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  assign busy = (phase != PHASE_IDLE) || word_valid || (drain_count != 4'd0);

  // Skip the words that arrive before the tiles reload their snapshots, eight cycles after the strobe.
  // They belong to an earlier window whose collection the strobe cut short.
  logic [3:0] reload_wait;
  logic snap_word;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reload_wait <= 4'd0;
    end else if (window_strobe) begin
      reload_wait <= 4'(TILES_PER_CHANNEL);
    end else if (reload_wait != 4'd0) begin
      reload_wait <= reload_wait - 4'd1;
    end
  end

  assign snap_word = up_in[UP_WIDTH-1] && reload_wait == 4'd0;

  // Number the snapshot words of each window
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      snap_count <= 7'd0;
      snap_valid <= 1'b0;
    end else begin
      if (window_strobe) begin
        snap_count <= 7'd0;
      end else if (snap_word) begin
        snap_count <= snap_count + 7'd1;
      end
      snap_valid <= snap_word;
    end
  end

  always_ff @(posedge clk_core) begin
    snap_index <= snap_count;
    snap_data <= up_in[15:0];
  end

endmodule
