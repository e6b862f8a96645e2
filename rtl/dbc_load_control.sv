// Load sequencing and core-ready

module dbc_load_control (
  input  logic       clk_core,
  input  logic       rst_n,

  // Estimator rebuild loads
  input  logic       est_load_request,
  output logic       est_load_grant,

  // Software loads
  input  logic       software_request,
  output logic       software_pending,

  // Loaders of both channels
  input  logic [1:0] loader_busy,
  output logic       start_software,
  output logic       start_settings,

  output logic       core_ready
);

  typedef enum logic [2:0] {
    STATE_STARTUP,
    STATE_INIT_TABLES,
    STATE_INIT_SETTINGS,
    STATE_IDLE,
    STATE_REBUILD,
    STATE_SOFTWARE
  } state_t;

  state_t     state;
  logic [2:0] startup_count;
  logic       request_queued;
  logic       loaders_done;

  assign loaders_done = !start_software && !start_settings && (loader_busy == 2'b00);

  // Queue a software load until the loaders are free, flag it for the status register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_queued <= 1'b0;
    end else if (software_request) begin
      request_queued <= 1'b1;
    end else if (start_software) begin
      request_queued <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      software_pending <= 1'b0;
    end else begin
      software_pending <= software_request || request_queued || (state == STATE_SOFTWARE);
    end
  end

  // Sequence the initial load, then give the loaders to one source at a time
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= STATE_STARTUP;
      startup_count <= 3'd0;
      est_load_grant <= 1'b0;
      start_software <= 1'b0;
      start_settings <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      start_software <= 1'b0;
      start_settings <= 1'b0;
      case (state)
        STATE_STARTUP: begin
          startup_count <= startup_count + 3'd1;
          if (startup_count == 3'd7) begin
            state <= STATE_INIT_TABLES;
          end
        end
        STATE_INIT_TABLES: begin
          if (est_load_request) begin
            est_load_grant <= 1'b1;
          end else if (est_load_grant) begin
            est_load_grant <= 1'b0;
            start_settings <= 1'b1;
            state <= STATE_INIT_SETTINGS;
          end
        end
        STATE_INIT_SETTINGS: begin
          if (loaders_done) begin
            core_ready <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (est_load_request) begin
            est_load_grant <= 1'b1;
            state <= STATE_REBUILD;
          end else if (request_queued) begin
            start_software <= 1'b1;
            state <= STATE_SOFTWARE;
          end
        end
        STATE_REBUILD: begin
          if (!est_load_request) begin
            est_load_grant <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        STATE_SOFTWARE: begin
          if (loaders_done) begin
            state <= STATE_IDLE;
          end
        end
        default: state <= STATE_STARTUP;
      endcase
    end
  end

endmodule
