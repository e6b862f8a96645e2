// Estimator datapath of one channel

module dbc_est_channel
  import dbc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  input  logic                         collect,
  input  logic                         snap_valid,
  input  logic [6:0]                   snap_index,
  input  logic [15:0]                  snap_data,
  output logic                         collected,

  input  logic                         rotate,
  input  logic                         ring_init,
  input  logic [3:0]                   head,

  input  logic                         stage1_load,
  input  logic                         divide_step,
  input  logic                         stage2_load,
  input  logic                         errors_capture,
  input  logic                         prepare,
  input  logic                         update,
  input  logic                         pop_residue,
  input  logic                         pop_count,

  input  logic                         rebuild,
  input  logic                         prefetch,
  input  logic                         setup_load,
  input  logic                         setup_step,
  input  logic                         setup_early,
  input  logic                         start_early,
  input  logic                         setup_last_next,
  input  logic                         emit,
  input  logic                         item_enable,
  input  logic [3:0]                   amp_index,
  input  logic [6:0]                   entry_index,

  input  logic                         access_write,
  input  logic                         access_cubic,
  input  logic [31:0]                  access_data,
  output logic [15:0]                  gain_multiplier,
  output logic signed [20:0]           error_sum,
  output logic signed [20:0]           error_difference,
  output logic [15:0]                  prefetch_magnitude,
  output logic [17:0]                  prefetch_triple,
  input  logic signed [20:0]           gain_product,
  input  logic signed [20:0]           cubic_product,
  input  logic [15:0]                  square_value,

  output logic [15:0]                  head_ginv,
  output logic signed [19:0]           head_cubic,

  input  logic [3:0]                   gain_read_index,
  output logic [15:0]                  gain_read_value,

  output logic                         item_valid,
  output logic                         item_gain,
  output logic [2:0]                   item_position,
  output logic                         item_amp,
  output logic [6:0]                   item_index,
  output logic [15:0]                  item_value,
  output logic                         sram_we,
  output logic [7:0]                   sram_addr,
  output logic [SRAM_WIDTH-1:0]        sram_wdata
);

  // Loop gains, MU_G = 2^-GAIN_STEP_SHIFT and MU_K = (A2^2 - A1^2) * 2^-(28 + CUBIC_STEP_SHIFT)
  localparam int GAIN_STEP_SHIFT = 4;
  localparam int CUBIC_STEP_SHIFT = 3;

  // State limits: ginv (16.4) from 16384 up, K (LSB 2^-21) in [-0.25, 0.25)
  localparam logic [19:0] GINV_STATE_NOMINAL = 20'(GINV_NOMINAL) << 4;
  localparam logic [19:0] GINV_STATE_MIN = 20'd16384 << 4;
  localparam logic signed [19:0] CUBIC_MAX = 20'sh7FFFF;
  localparam logic signed [19:0] CUBIC_MIN = -20'sh80000;

  localparam int KEEP_BITS = 10;
  localparam int RESIDUE_BITS = 20;
  localparam int WORDS_PER_AMP = SEGMENTS / ENTRIES_PER_WORD;
  localparam int WORD_SELECT_BITS = $clog2(ENTRIES_PER_WORD);

  // Give the right shift that leaves KEEP_BITS significant bits of a count
  function automatic logic [3:0] count_shift(input logic [24:0] count);
    logic [3:0] shift;
    shift = '0;
    for (int b = KEEP_BITS; b < 25; b++) begin
      if (count[b]) begin
        shift = 4'(b - KEEP_BITS + 1);
      end
    end
    return shift;
  endfunction

  // Input register
  logic snap_valid_q;
  logic [6:0] snap_index_q;
  logic [15:0] snap_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_valid_q <= 1'b0;
    end else begin
      snap_valid_q <= snap_valid && collect;
    end
    snap_index_q <= snap_index;
    snap_data_q <= snap_data;
  end

  // Assemble counts and correlations
  logic [3:0] word;
  logic [15:0] low_word;
  logic [24:0] count1;
  logic [24:0] count2;
  logic [31:0] correlation_low;
  logic [24:0] count_pushed;
  logic [3:0] count_pushed_shift;
  logic [3:0] shift1;
  logic [3:0] shift2;
  logic signed [40:0] residue_full;
  logic residue_pending;
  logic residue_column;
  logic residue_last;

  assign word = snap_index_q[3:0];
  assign count_pushed = (word == 4'd2) ? count1 : count2;
  assign count_pushed_shift = count_shift(count_pushed);

  always_ff @(posedge clk) begin
    if (snap_valid_q) begin
      case (word)
        4'd0, 4'd2: low_word <= snap_data_q;
        4'd1: count1 <= {snap_data_q[8:0], low_word};
        4'd3: count2 <= {snap_data_q[8:0], low_word};
        4'd4, 4'd7, 4'd10, 4'd13: correlation_low[15:0] <= snap_data_q;
        4'd5, 4'd8, 4'd11, 4'd14: correlation_low[31:16] <= snap_data_q;
        default: ;
      endcase
      if (word == 4'd2) begin
        shift1 <= count_pushed_shift;
      end
      if (word == 4'd4) begin
        shift2 <= count_pushed_shift;
      end
    end
  end

  // Form count times amplitude while the low correlation words arrive
  logic [36:0] count_product;

  always_ff @(posedge clk) begin
    if (snap_valid_q) begin
      if (word == 4'd7 || word == 4'd8 || word == 4'd13 || word == 4'd14) begin
        count_product <= 37'(count2) * 37'(DITHER_A2);
      end else begin
        count_product <= 37'(count1) * 37'(DITHER_A1);
      end
    end
  end

  // Subtract count times amplitude, so the residue is C - N * A; the top byte is selected by the low borrow
  logic [32:0] residue_low;
  logic signed [8:0] residue_high [2];

  assign residue_low = {1'b0, correlation_low} - {1'b0, count_product[31:0]};
  assign residue_high[0] = $signed({snap_data_q[7], snap_data_q[7:0]}) - $signed({4'b0000, count_product[36:32]});
  assign residue_high[1] = residue_high[0] - 9'sd1;

  always_ff @(posedge clk) begin
    residue_full <= {residue_high[residue_low[32]], residue_low[31:0]};
    residue_column <= (word == 4'd9) || (word == 4'd15);
    residue_last <= (word == 4'd15) && (snap_index_q[6:4] == 3'd7);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue_pending <= 1'b0;
      collected <= 1'b0;
    end else begin
      residue_pending <= snap_valid_q && (word == 4'd6 || word == 4'd9 || word == 4'd12 || word == 4'd15);
      if (!collect) begin
        collected <= 1'b0;
      end else if (residue_pending && residue_last) begin
        collected <= 1'b1;
      end
    end
  end

  // Scale the residue like its count and saturate; it fits when bits 40 down to 19 + shift match the sign
  logic [3:0] residue_shift;
  logic [40:0] residue_upper;
  logic residue_overflow;
  logic signed [RESIDUE_BITS-1:0] residue_shifted;
  logic signed [RESIDUE_BITS-1:0] residue_kept;
  logic [KEEP_BITS-1:0] count_kept;

  assign residue_shift = residue_column ? shift2 : shift1;
  assign residue_upper = ~41'(0) << (RESIDUE_BITS - 1 + 32'(residue_shift));
  assign residue_overflow = |((residue_full ^ {41{residue_full[40]}}) & residue_upper);
  assign residue_shifted = RESIDUE_BITS'(residue_full >>> residue_shift);
  assign residue_kept = !residue_overflow ? residue_shifted
                      : residue_full[40] ? -20'sh80000 : 20'sh7FFFF;

  // Share one count shifter with the registered shifts, count 1 goes in at word 3 and count 2 at word 5
  assign count_kept = KEEP_BITS'(count_pushed >> count_pushed_shift);

  // Snapshot store, one column per field, tile 0 at the head; the residue columns hold amplifier 1 and 2 of
  // each tile in turn, so the head always belongs to the amplifier in the dividers
  logic push_count1;
  logic push_count2;
  logic [1:0] push_residue;
  logic [KEEP_BITS-1:0] head_count1;
  logic [KEEP_BITS-1:0] head_count2;
  logic signed [RESIDUE_BITS-1:0] head_residue [2];

  assign push_count1 = snap_valid_q && (word == 4'd2);
  assign push_count2 = snap_valid_q && (word == 4'd4);

  dbc_est_column #(.WIDTH(KEEP_BITS)) u_count1 (
    .clk      (clk),
    .test_mode(test_mode),
    .shift    (push_count1 || pop_count),
    .data_in  (count_kept),
    .head     (head_count1)
  );

  dbc_est_column #(.WIDTH(KEEP_BITS)) u_count2 (
    .clk      (clk),
    .test_mode(test_mode),
    .shift    (push_count2 || pop_count),
    .data_in  (count_kept),
    .head     (head_count2)
  );

  // Residue columns: A1 and A2
  for (genvar c = 0; c < 2; c++) begin : g_residue
    assign push_residue[c] = residue_pending && (residue_column == 1'(c));

    dbc_est_column #(.WIDTH(RESIDUE_BITS), .DEPTH(2 * TILES_PER_CHANNEL)) u_column (
      .clk      (clk),
      .test_mode(test_mode),
      .shift    (push_residue[c] || pop_residue),
      .data_in  (residue_kept),
      .head     (head_residue[c])
    );
  end

  // State ring: ginv (16.4) and K (LSB 2^-21); the head amplifier sits at entry 0
  logic ring_clk;
  logic [19:0] ring_ginv [1:15];
  logic signed [19:0] ring_cubic [1:15];
  logic [19:0] ring_ginv_head;
  logic signed [19:0] ring_cubic_head;
  logic [19:0] state_ginv [16];
  logic signed [19:0] state_cubic [16];
  logic [19:0] next_ginv_state;
  logic signed [19:0] next_cubic_state;

  dbc_clock_gate u_ring_gate (
    .clk        (clk),
    .enable     (rotate),
    .test_enable(test_mode),
    .gated_clk  (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int i = 1; i < 15; i++) begin
      ring_ginv[i] <= ring_ginv[i + 1];
      ring_cubic[i] <= ring_cubic[i + 1];
    end
    ring_ginv[15] <= next_ginv_state;
    ring_cubic[15] <= next_cubic_state;
  end

  // Clock the head entry on its own gate. A write served while the ring is parked for collection
  // replaces the head in place, since a rotation would move the parked head.
  logic head_clk;

  dbc_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (rotate || access_write),
    .test_enable(test_mode),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    ring_ginv_head <= rotate ? ring_ginv[1] : next_ginv_state;
    ring_cubic_head <= rotate ? ring_cubic[1] : next_cubic_state;
  end

  always_comb begin
    state_ginv[0] = ring_ginv_head;
    state_cubic[0] = ring_cubic_head;
    for (int i = 1; i < 16; i++) begin
      state_ginv[i] = ring_ginv[i];
      state_cubic[i] = ring_cubic[i];
    end
  end

  assign head_ginv = state_ginv[0][19:4];
  assign head_cubic = state_cubic[0];

  // Solve stage 1: two ratio dividers
  logic signed [19:0] error1;
  logic signed [19:0] error2;
  logic skip1;
  logic skip2;
  logic [15:0] prefetch_cubic;

  dbc_est_divider #(.AMPLITUDE(DITHER_A1)) u_divider1 (
    .clk      (clk),
    .test_mode(test_mode),
    .load     (stage1_load),
    .step     (divide_step),
    .residue  (head_residue[0]),
    .count    (head_count1),
    .quotient (error1)
  );

  dbc_est_divider #(.AMPLITUDE(DITHER_A2)) u_divider2 (
    .clk      (clk),
    .test_mode(test_mode),
    .load     (stage1_load),
    .step     (divide_step),
    .residue  (head_residue[1]),
    .count    (head_count2),
    .quotient (error2)
  );

  always_ff @(posedge clk) begin
    if (stage1_load) begin
      skip1 <= (head_count1 == '0) || (head_count2 == '0);
    end
    if (stage2_load) begin
      skip2 <= skip1;
    end
  end

  // Hold sum and difference of the settled ratio errors for the next slot's products
  logic errors_clk;

  dbc_clock_gate u_errors_gate (
    .clk        (clk),
    .enable     (errors_capture),
    .test_enable(test_mode),
    .gated_clk  (errors_clk)
  );

  always_ff @(posedge errors_clk) begin
    error_sum <= 21'(error1) + 21'(error2);
    error_difference <= 21'(error2) - 21'(error1);
  end

  // Keep the ginv of the amplifier whose errors are in the dividers
  logic gain_clk;

  dbc_clock_gate u_gain_gate (
    .clk        (clk),
    .enable     (stage1_load),
    .test_enable(test_mode),
    .gated_clk  (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_multiplier <= head_ginv;
  end

  // Give 3|K| of the next amplifier to rebuild for its square
  assign prefetch_triple = 18'(prefetch_magnitude) + 18'({prefetch_magnitude, 1'b0});

  // Apply the steps to the entry that reaches the head in two cycles; the sums are clamped when written
  logic signed [23:0] cubic_step;
  logic signed [21:0] ginv_prepared;
  logic signed [24:0] cubic_prepared;
  logic [19:0] ginv_clamped;
  logic signed [19:0] cubic_clamped;

  assign cubic_step = (24'(cubic_product) <<< 3) >>> CUBIC_STEP_SHIFT;

  logic prepare_clk;

  dbc_clock_gate u_prepare_gate (
    .clk        (clk),
    .enable     (prepare),
    .test_enable(test_mode),
    .gated_clk  (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    ginv_prepared <= $signed({2'b00, state_ginv[2]}) - 22'(gain_product >>> (GAIN_STEP_SHIFT + 1));
    cubic_prepared <= 25'(state_cubic[2]) + 25'(cubic_step);
  end

  assign ginv_clamped = (ginv_prepared < $signed({2'b00, GINV_STATE_MIN})) ? GINV_STATE_MIN
                      : (ginv_prepared > 22'sh0FFFFF) ? 20'hFFFFF
                      : ginv_prepared[19:0];
  assign cubic_clamped = (cubic_prepared > 25'(CUBIC_MAX)) ? CUBIC_MAX
                       : (cubic_prepared < 25'(CUBIC_MIN)) ? CUBIC_MIN
                       : cubic_prepared[19:0];

  // Write the head entry: nominal, update, register write or unchanged
  logic [19:0] access_ginv;
  logic signed [19:0] access_cubic_value;

  assign access_ginv = (access_data[15:0] < 16'd16384) ? GINV_STATE_MIN : {access_data[15:0], 4'h0};
  assign access_cubic_value = ($signed(access_data) > 32'(CUBIC_MAX)) ? CUBIC_MAX
                            : ($signed(access_data) < 32'(CUBIC_MIN)) ? CUBIC_MIN
                            : access_data[19:0];

  always_comb begin
    next_ginv_state = state_ginv[0];
    next_cubic_state = state_cubic[0];
    if (ring_init) begin
      next_ginv_state = GINV_STATE_NOMINAL;
      next_cubic_state = '0;
    end else if (update && !skip2) begin
      next_ginv_state = ginv_clamped;
      next_cubic_state = cubic_clamped;
    end else if (access_write && !access_cubic) begin
      next_ginv_state = access_ginv;
    end else if (access_write && access_cubic) begin
      next_cubic_state = access_cubic_value;
    end
  end

  // Pick up K and ginv of the next amplifier to rebuild
  logic [15:0] prefetch_ginv;

  logic prefetch_clk;

  dbc_clock_gate u_prefetch_gate (
    .clk        (clk),
    .enable     (prefetch),
    .test_enable(test_mode),
    .gated_clk  (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_cubic <= state_cubic[0][19:4];
    prefetch_magnitude <= state_cubic[0][19] ? 16'(-state_cubic[0][19:4]) : state_cubic[0][19:4];
    prefetch_ginv <= head_ginv;
  end

  // Table set-up bits, LSB first
  logic [15:0] cubic_bits;
  logic [15:0] quintic_bits;

  always_ff @(posedge clk) begin
    if (setup_load) begin
      cubic_bits <= prefetch_cubic;
      quintic_bits <= square_value;
    end else if (setup_step) begin
      cubic_bits <= cubic_bits >> 1;
      quintic_bits <= quintic_bits >> 1;
    end
  end

  logic signed [15:0] entry;

  // Give the engine the set-up bits of the next cycle
  logic cubic_bit_next;
  logic quintic_bit_next;

  assign cubic_bit_next = setup_load ? prefetch_cubic[0] : setup_step ? cubic_bits[1] : cubic_bits[0];
  assign quintic_bit_next = setup_load ? square_value[0] : setup_step ? quintic_bits[1] : quintic_bits[0];

  dbc_est_difference u_difference (
    .clk             (clk),
    .test_mode       (test_mode),
    .enable          (rebuild),
    .setup_early     (setup_early),
    .start_early     (start_early),
    .setup_last_next (setup_last_next),
    .cubic_bit_next  (cubic_bit_next),
    .quintic_bit_next(quintic_bit_next),
    .entry           (entry)
  );

  // Items for the loader: ginv first, then the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      item_valid <= item_enable && (setup_load || emit);
      sram_we <= item_enable && emit && (entry_index[WORD_SELECT_BITS-1:0] == '1);
    end
    item_gain <= setup_load;
    item_position <= amp_index[3:1];
    item_amp <= amp_index[0];
    item_index <= setup_load ? 7'd0 : entry_index;
    item_value <= setup_load ? prefetch_ginv : entry;
    sram_addr <= 8'(amp_index * WORDS_PER_AMP + 32'(entry_index >> WORD_SELECT_BITS));
  end

  // Collect ENTRIES_PER_WORD entries into one SRAM word
  logic word_clk;

  dbc_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (emit),
    .test_enable(test_mode),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    sram_wdata <= {entry, sram_wdata[SRAM_WIDTH-1:16]};
  end

  // Read a ginv for the software load
  logic [3:0] gain_position;

  assign gain_position = gain_read_index - head;

  always_ff @(posedge clk) begin
    gain_read_value <= state_ginv[gain_position][19:4];
  end

endmodule
