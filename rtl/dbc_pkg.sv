// Hudson-DBC constants

// Not every design unit uses every constant, so unused ones are not reported here.
/* verilator lint_off UNUSEDPARAM */
package dbc_pkg;

  // Table and SRAM sizes
  localparam int SEGMENTS = 96;
  localparam int SEGMENT_BITS = $clog2(SEGMENTS);
  localparam int SRAM_WIDTH = (SEGMENTS > 64) ? 128 : 64;
  localparam int ENTRIES_PER_WORD = SRAM_WIDTH / 16;
  localparam int WORDS_PER_TABLE = SEGMENTS / ENTRIES_PER_WORD;

  // Framing
  localparam int MBLK_CYCLES = 256;
  localparam int TILES_PER_CHANNEL = 8;
  localparam int CHANNELS = 2;
  localparam int TILES = TILES_PER_CHANNEL * CHANNELS;
  localparam int LATENCY_CYCLES = 15;

  // Digital dither amplitudes in inverse-output units
  localparam int DITHER_A1 = 1536;
  localparam int DITHER_A2 = 3072;

  // Stage weights, index 6 (stage 3: 4) is the first decision
  function automatic int w1_nominal(input int index);
    case (index)
      6: w1_nominal = 262144;
      5: w1_nominal = 131072;
      4: w1_nominal = 65536;
      3: w1_nominal = 32768;
      2: w1_nominal = 16384;
      default: w1_nominal = 8192;
    endcase
  endfunction

  function automatic int w2_weight(input int index);
    case (index)
      6: w2_weight = 16384;
      5: w2_weight = 8192;
      4: w2_weight = 4096;
      3: w2_weight = 2048;
      2: w2_weight = 1024;
      default: w2_weight = 512;
    endcase
  endfunction

  function automatic int w3_weight(input int index);
    case (index)
      4: w3_weight = 15616;
      3: w3_weight = 8448;
      2: w3_weight = 4576;
      1: w3_weight = 2464;
      default: w3_weight = 1344;
    endcase
  endfunction

  // Inverse gain and dither delays after reset
  localparam logic [15:0] GINV_NOMINAL = 16'd32768;
  localparam int DELAY1_RESET = 2;
  localparam int DELAY2_RESET = 1;
  localparam int DELAY_MAX = 8;

  // Correlator widths
  localparam int ACCUMULATOR_BITS = 40;
  localparam int COUNT_BITS = 25;
  localparam int SNAPSHOT_WORDS = 16;

  // Downstream chain word fields
  localparam int DN_WIDTH = 32;
  localparam int DN_VALID = 31;
  localparam int DN_BROADCAST = 30;
  localparam int DN_POSITION_MSB = 29;
  localparam int DN_POSITION_LSB = 27;
  localparam int DN_TYPE_MSB = 26;
  localparam int DN_TYPE_LSB = 24;
  localparam int DN_PAYLOAD_BITS = 24;

  // Downstream word types
  localparam logic [2:0] CHAIN_TABLE1 = 3'd0;
  localparam logic [2:0] CHAIN_TABLE2 = 3'd1;
  localparam logic [2:0] CHAIN_GINV = 3'd2;
  localparam logic [2:0] CHAIN_WEIGHT = 3'd3;
  localparam logic [2:0] CHAIN_SEED = 3'd4;
  localparam logic [2:0] CHAIN_DELAYS = 3'd5;
  localparam logic [2:0] CHAIN_COMMAND = 3'd6;

  // Command payload bits
  localparam int COMMAND_RESTART = 0;
  localparam int COMMAND_ENABLE = 1;

  // Upstream chain word
  localparam int UP_WIDTH = 17;

  // LFSR
  localparam int LFSR_BITS = 31;

  // Build a downstream chain word
  function automatic logic [DN_WIDTH-1:0] chain_word(
    input logic broadcast,
    input logic [2:0] position,
    input logic [2:0] kind,
    input logic [DN_PAYLOAD_BITS-1:0] payload
  );
    chain_word = {1'b1, broadcast, position, kind, payload};
  endfunction

  // Advance the LFSR by one step (x^31 + x^28 + 1)
  function automatic logic [LFSR_BITS-1:0] lfsr_next(input logic [LFSR_BITS-1:0] state);
    lfsr_next = {state[29:0], state[30] ^ state[27]};
  endfunction

  // Give the reset state and seed of a tile
  function automatic logic [LFSR_BITS-1:0] lfsr_reset(input logic [3:0] tile_id);
    lfsr_reset = {19'd0, tile_id, 8'h01};
  endfunction

  // Give the dither amplitude for a select bit
  function automatic int dither_amplitude(input logic select);
    dither_amplitude = select ? DITHER_A2 : DITHER_A1;
  endfunction

  // Sum the stage-2 decisions as bipolar weights
  function automatic logic signed [16:0] stage2_sum(input logic [6:0] bits);
    int total;
    total = 0;
    for (int i = 0; i < 7; i++) begin
      total = bits[i] ? total + w2_weight(i) : total - w2_weight(i);
    end
    stage2_sum = 17'(total);
  endfunction

  // Sum the stage-3 decisions as bipolar weights
  function automatic logic signed [15:0] stage3_sum(input logic [4:0] bits);
    int total;
    total = 0;
    for (int i = 0; i < 5; i++) begin
      total = bits[i] ? total + w3_weight(i) : total - w3_weight(i);
    end
    stage3_sum = 16'(total);
  endfunction

  // Clamp to the 16-bit range
  function automatic logic signed [15:0] saturate16(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      saturate16 = 16'sh7fff;
    end else if (value < -32'sd32768) begin
      saturate16 = 16'sh8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  // Give the nominal table entry k (K = 0)
  function automatic logic signed [15:0] nominal_entry(input int k);
    nominal_entry = 16'((k * 131072 + SEGMENTS) / (2 * SEGMENTS) - 32768);
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
