// Gain and cubic-term estimator

module dbc_estimator
  import dbc_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              core_ready,
  input  logic                              window_end,

  input  logic [1:0]                        snap_valid,
  input  logic [1:0][6:0]                   snap_index,
  input  logic [1:0][15:0]                  snap_data,

  output logic                              busy,
  output logic                              dropped,
  output logic                              load_req,
  input  logic                              load_grant,

  output logic [1:0]                        item_valid,
  output logic [1:0]                        item_gain,
  output logic [1:0][2:0]                   item_position,
  output logic [1:0]                        item_amp,
  output logic [1:0][6:0]                   item_index,
  output logic [1:0][15:0]                  item_value,

  output logic [1:0]                        sram_we,
  output logic [1:0][7:0]                   sram_addr,
  output logic [1:0][SRAM_WIDTH-1:0]        sram_wdata,

  input  logic [1:0][3:0]                   gain_read_index,
  output logic [1:0][15:0]                  gain_read_value,

  input  logic                              reg_valid,
  input  logic                              reg_write,
  input  logic                              reg_cubic,
  input  logic [4:0]                        reg_index,
  input  logic [31:0]                       reg_wdata,
  input  logic [3:0]                        reg_wstrb,
  output logic                              reg_ack,
  output logic [31:0]                       reg_rdata,
  output logic                              reg_error
);

  localparam int SLOTS = 17;
  localparam int SLOT_CYCLES = 33;
  localparam int DIVIDE_STEPS = 19;
  localparam int SETUP_END = 16;
  localparam int PRE_CYCLES = 36;
  localparam int AMP_CYCLES = SEGMENTS + SETUP_END + 1;

  typedef enum logic [2:0] {
    S_INIT,
    S_REQUEST,
    S_REBUILD,
    S_DRAIN,
    S_IDLE,
    S_COLLECT,
    S_ALIGN,
    S_SOLVE
  } state_t;

  state_t state;
  logic [3:0] head;
  logic [4:0] slot;
  logic [6:0] cycle;
  logic [3:0] amp;
  logic pre;
  logic [1:0] collected;
  logic access_pending;
  logic rotate;

  // Rotate the state rings whenever the estimator or a register access needs them. During collection the
  // rings stop at a fixed head, so the solve and the rebuild start a fixed number of cycles after window_end
  // whatever register accesses came before. An access to another amplifier then waits for the solve.
  localparam logic [3:0] PARK_HEAD = 4'd5;

  assign rotate = (state == S_COLLECT) ? (head != PARK_HEAD) : ((state != S_IDLE) || access_pending);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head <= '0;
    end else if (rotate) begin
      head <= head + 4'd1;
    end
  end

  // A window that ends during collection replaces the one being collected. For two cycles the store then
  // refuses the abandoned window's last words, which are still in the loader and store pipelines.
  logic collect_done;
  logic restart;
  logic [1:0] abandon_q;
  logic store_collect;

  assign collect_done = collected == 2'b11 && abandon_q == 2'b00;
  assign restart = window_end && state == S_COLLECT && !collect_done;
  assign store_collect = state == S_COLLECT && abandon_q == 2'b00;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      abandon_q <= '0;
    end else begin
      abandon_q <= {abandon_q[0], restart};
    end
  end

  // Sequence nominal build, collection, solve and rebuild
  logic period_end;

  assign period_end = pre ? (cycle == 7'(PRE_CYCLES - 1)) : (cycle == 7'(AMP_CYCLES - 1));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= S_INIT;
      cycle <= '0;
      slot <= '0;
      amp <= '0;
      pre <= 1'b1;
    end else begin
      case (state)
        S_INIT: begin
          cycle <= cycle + 7'd1;
          if (cycle == 7'd15) begin
            state <= S_REQUEST;
          end
        end
        S_REQUEST: begin
          cycle <= '0;
          amp <= '0;
          pre <= 1'b1;
          if (load_grant) begin
            state <= S_REBUILD;
          end
        end
        S_REBUILD: begin
          cycle <= cycle + 7'd1;
          if (period_end) begin
            cycle <= '0;
            pre <= 1'b0;
            if (!pre) begin
              amp <= amp + 4'd1;
            end
            if (!pre && amp == 4'd15) begin
              state <= S_DRAIN;
            end
          end
        end
        S_DRAIN: begin
          cycle <= cycle + 7'd1;
          if (cycle == 7'd1) begin
            state <= S_IDLE;
          end
        end
        S_IDLE: begin
          if (window_end && core_ready) begin
            state <= S_COLLECT;
          end
        end
        S_COLLECT: begin
          if (collect_done) begin
            state <= S_ALIGN;
          end
        end
        S_ALIGN: begin
          cycle <= '0;
          slot <= '0;
          if (head == 4'd14) begin
            state <= S_SOLVE;
          end
        end
        S_SOLVE: begin
          cycle <= cycle + 7'd1;
          if (cycle == 7'(SLOT_CYCLES - 1)) begin
            cycle <= '0;
            slot <= slot + 5'd1;
            if (slot == 5'(SLOTS - 1)) begin
              state <= S_REQUEST;
            end
          end
        end
        default: state <= S_IDLE;
      endcase
    end
  end

  // Status towards the hub
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      busy <= 1'b1;
      dropped <= 1'b0;
      load_req <= 1'b0;
    end else begin
      busy <= !(state == S_IDLE && !(window_end && core_ready)) && !(state == S_DRAIN && cycle == 7'd1);
      dropped <= window_end && state != S_IDLE;
      load_req <= (state == S_REQUEST) || (state == S_REBUILD) || (state == S_DRAIN && cycle == 7'd0);
    end
  end

  // Solve strobes, decoded one cycle ahead; the ring head lags the slot cycle by one
  logic solving;
  logic stage1_load_next;
  logic stage2_load_next;
  logic divide_step_next;
  logic errors_capture_next;
  logic prepare_next;
  logic update_next;
  logic pop_residue_next;
  logic pop_count_next;

  assign solving = state == S_SOLVE;
  assign stage1_load_next = solving && cycle == 7'd0 && slot < 5'(SLOTS - 1);
  assign stage2_load_next = solving && cycle == 7'd0 && slot != 5'd0;
  assign divide_step_next = solving && cycle >= 7'd1 && cycle <= 7'(DIVIDE_STEPS);
  assign errors_capture_next = solving && cycle == 7'(SLOT_CYCLES - 1);
  assign prepare_next = solving && cycle == 7'd29 && slot != 5'd0;
  assign update_next = solving && cycle == 7'd31 && slot != 5'd0;
  assign pop_residue_next = solving && cycle == 7'd1 && slot < 5'(SLOTS - 1);
  assign pop_count_next = solving && cycle == 7'd1 && slot[0];

  // Rebuild strobes, decoded one cycle ahead
  logic rebuilding;
  logic prefetch_next;
  logic setup_load_next;
  logic setup_step_next;
  logic emit_next;
  logic [3:0] prefetch_target;

  assign rebuilding = state == S_REBUILD;
  assign prefetch_target = pre ? 4'd0 : amp + 4'd1;
  assign prefetch_next = rebuilding && cycle >= 7'd1 && cycle <= 7'(SETUP_END) && head + 4'd1 == prefetch_target;
  assign setup_load_next = rebuilding && !pre && cycle == 7'd0;
  assign setup_step_next = rebuilding && !pre && cycle >= 7'd1 && cycle <= 7'(SETUP_END);
  assign emit_next = rebuilding && !pre && cycle > 7'(SETUP_END);

  // Set-up steps decoded two cycles ahead for the difference engines; no period is shorter than a set-up
  logic setup_early;
  logic start_early;

  assign setup_early = rebuilding && !pre && cycle < 7'(SETUP_END);
  assign start_early = rebuilding && !pre && cycle == 7'd0;

  // Product uses, 9 cycles each: three per solve slot, then one per channel for 3K^2 while rebuilding
  logic product_load_next;
  logic product_step_next;
  logic product_capture_next;
  logic [1:0] load_use_next;
  logic [1:0] capture_use_next;

  always_comb begin
    product_load_next = 1'b0;
    product_step_next = 1'b0;
    product_capture_next = 1'b0;
    load_use_next = 2'd0;
    capture_use_next = 2'd0;
    if (solving) begin
      product_load_next = cycle == 7'd0 || cycle == 7'd9 || cycle == 7'd18;
      product_step_next = cycle <= 7'd26 && !product_load_next;
      product_capture_next = cycle == 7'd9 || cycle == 7'd18 || cycle == 7'd27;
      load_use_next = (cycle == 7'd18) ? 2'd2 : (cycle == 7'd9) ? 2'd1 : 2'd0;
      capture_use_next = (cycle == 7'd27) ? 2'd2 : (cycle == 7'd18) ? 2'd1 : 2'd0;
    end else if (rebuilding) begin
      product_load_next = cycle == 7'(SETUP_END + 1) || cycle == 7'(SETUP_END + 10);
      product_step_next = cycle >= 7'(SETUP_END + 2) && cycle <= 7'(SETUP_END + 18) && !product_load_next;
      product_capture_next = cycle == 7'(SETUP_END + 10) || cycle == 7'(SETUP_END + 19);
      load_use_next = (cycle == 7'(SETUP_END + 10)) ? 2'd1 : 2'd0;
      capture_use_next = (cycle == 7'(SETUP_END + 19)) ? 2'd1 : 2'd0;
    end
  end

  logic ring_init;
  logic stage1_load;
  logic stage2_load;
  logic divide_step;
  logic errors_capture;
  logic prepare;
  logic update;
  logic pop_residue;
  logic pop_count;
  logic engine_run;
  logic prefetch;
  logic setup_load;
  logic setup_step;
  logic emit;
  logic item_enable;
  logic [3:0] amp_index;
  logic [6:0] entry_index;
  logic product_load;
  logic product_step;
  logic second_load;
  logic second_step;
  logic product_capture;
  logic [1:0] load_use;
  logic [1:0] capture_use;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ring_init <= 1'b0;
      stage1_load <= 1'b0;
      stage2_load <= 1'b0;
      divide_step <= 1'b0;
      errors_capture <= 1'b0;
      prepare <= 1'b0;
      update <= 1'b0;
      pop_residue <= 1'b0;
      pop_count <= 1'b0;
      engine_run <= 1'b0;
      prefetch <= 1'b0;
      setup_load <= 1'b0;
      setup_step <= 1'b0;
      emit <= 1'b0;
      item_enable <= 1'b0;
      product_load <= 1'b0;
      product_step <= 1'b0;
      second_load <= 1'b0;
      second_step <= 1'b0;
      product_capture <= 1'b0;
    end else begin
      ring_init <= state == S_INIT;
      stage1_load <= stage1_load_next;
      stage2_load <= stage2_load_next;
      divide_step <= divide_step_next;
      errors_capture <= errors_capture_next;
      prepare <= prepare_next;
      update <= update_next;
      pop_residue <= pop_residue_next;
      pop_count <= pop_count_next;
      engine_run <= rebuilding;
      prefetch <= prefetch_next;
      setup_load <= setup_load_next;
      setup_step <= setup_step_next;
      emit <= emit_next;
      item_enable <= rebuilding && !pre;
      product_load <= product_load_next;
      product_step <= product_step_next;
      second_load <= solving && product_load_next;
      second_step <= solving && product_step_next;
      product_capture <= product_capture_next;
    end
    amp_index <= amp;
    entry_index <= cycle - 7'(SETUP_END + 1);
    load_use <= load_use_next;
    capture_use <= capture_use_next;
  end

  // Two multipliers shared by both channels
  logic [15:0] gain_multiplier [2];
  logic signed [20:0] error_sum [2];
  logic signed [20:0] error_difference [2];
  logic [15:0] prefetch_magnitude [2];
  logic [17:0] prefetch_triple [2];
  logic signed [20:0] gain_product [2];
  logic signed [20:0] cubic_product [2];
  logic [15:0] square_value [2];
  logic [15:0] first_multiplier;
  logic signed [20:0] first_multiplicand;
  logic [15:0] second_multiplier;
  logic signed [20:0] second_multiplicand;
  logic signed [20:0] first_product;
  logic signed [20:0] second_product;

  // Select the operands: (1) sigma*g A, g^2 A, g^2 B or 3K^2 A, B; (2) sigma*g B, delta*g^2 A, delta*g^2 B
  always_comb begin
    first_multiplier = gain_multiplier[0];
    first_multiplicand = error_sum[0];
    second_multiplier = gain_multiplier[1];
    second_multiplicand = error_sum[1];
    if (engine_run) begin
      first_multiplier = prefetch_magnitude[load_use[0]];
      first_multiplicand = 21'(prefetch_triple[load_use[0]]);
    end else if (load_use == 2'd1) begin
      first_multiplicand = 21'(gain_multiplier[0]);
      second_multiplier = square_value[0];
      second_multiplicand = error_difference[0];
    end else if (load_use == 2'd2) begin
      first_multiplier = gain_multiplier[1];
      first_multiplicand = 21'(gain_multiplier[1]);
      second_multiplier = square_value[1];
      second_multiplicand = error_difference[1];
    end
  end

  dbc_est_multiplier #(.WIDTH(21)) u_first (
    .clk         (clk_core),
    .test_mode   (test_mode),
    .load        (product_load),
    .step        (product_step),
    .multiplier  (first_multiplier),
    .multiplicand(first_multiplicand),
    .product     (first_product)
  );

  dbc_est_multiplier #(.WIDTH(21)) u_second (
    .clk         (clk_core),
    .test_mode   (test_mode),
    .load        (second_load),
    .step        (second_step),
    .multiplier  (second_multiplier),
    .multiplicand(second_multiplicand),
    .product     (second_product)
  );

  // Keep each product for its channel
  always_ff @(posedge clk_core) begin
    if (product_capture) begin
      if (engine_run) begin
        square_value[capture_use[0]] <= 16'(first_product);
      end else if (capture_use == 2'd0) begin
        gain_product[0] <= first_product;
        gain_product[1] <= second_product;
      end else begin
        square_value[capture_use[1]] <= 16'(first_product);
        cubic_product[capture_use[1]] <= second_product;
      end
    end
  end

  // Register access at the ring head
  logic access_write_q;
  logic access_cubic_q;
  logic [4:0] access_index;
  logic [31:0] access_data;
  logic access_now;
  logic [15:0] head_ginv [2];
  logic signed [19:0] head_cubic [2];

  assign access_now = access_pending && head == access_index[3:0];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      if (reg_valid && reg_write && (busy || reg_wstrb != 4'hF)) begin
        reg_ack <= 1'b1;
        reg_error <= 1'b1;
      end else if (reg_valid) begin
        access_pending <= 1'b1;
      end
      if (access_now) begin
        access_pending <= 1'b0;
        reg_ack <= 1'b1;
      end
    end
    if (reg_valid) begin
      access_write_q <= reg_write;
      access_cubic_q <= reg_cubic;
      access_index <= reg_index;
      access_data <= reg_wdata;
    end
    if (access_now) begin
      reg_rdata <= access_cubic_q ? 32'(head_cubic[access_index[4]]) : {16'h0000, head_ginv[access_index[4]]};
    end
  end

  // Two channels in lockstep
  for (genvar c = 0; c < 2; c++) begin : g_channel
    dbc_est_channel u_channel (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .collect        (store_collect),
      .snap_valid     (snap_valid[c]),
      .snap_index     (snap_index[c]),
      .snap_data      (snap_data[c]),
      .collected      (collected[c]),
      .rotate         (rotate),
      .ring_init      (ring_init),
      .head           (head),
      .stage1_load    (stage1_load),
      .divide_step    (divide_step),
      .stage2_load    (stage2_load),
      .errors_capture (errors_capture),
      .prepare        (prepare),
      .update         (update),
      .pop_residue    (pop_residue),
      .pop_count      (pop_count),
      .rebuild        (engine_run),
      .prefetch       (prefetch),
      .setup_load     (setup_load),
      .setup_step     (setup_step),
      .setup_early    (setup_early),
      .start_early    (start_early),
      .setup_last_next (cycle == 7'(SETUP_END)),
      .emit           (emit),
      .item_enable    (item_enable),
      .amp_index      (amp_index),
      .entry_index    (entry_index),
      .access_write   (access_now && access_write_q && access_index[4] == 1'(c)),
      .access_cubic   (access_cubic_q),
      .access_data    (access_data),
      .gain_multiplier(gain_multiplier[c]),
      .error_sum      (error_sum[c]),
      .error_difference(error_difference[c]),
      .prefetch_magnitude(prefetch_magnitude[c]),
      .prefetch_triple(prefetch_triple[c]),
      .gain_product   (gain_product[c]),
      .cubic_product  (cubic_product[c]),
      .square_value   (square_value[c]),
      .head_ginv      (head_ginv[c]),
      .head_cubic     (head_cubic[c]),
      .gain_read_index(gain_read_index[c]),
      .gain_read_value(gain_read_value[c]),
      .item_valid     (item_valid[c]),
      .item_gain      (item_gain[c]),
      .item_position  (item_position[c]),
      .item_amp       (item_amp[c]),
      .item_index     (item_index[c]),
      .item_value     (item_value[c]),
      .sram_we        (sram_we[c]),
      .sram_addr      (sram_addr[c]),
      .sram_wdata     (sram_wdata[c])
    );
  end

endmodule
