// AXI4-Lite register port

module dbc_axi_regs
  import dbc_pkg::*;
(
  input  logic        clk_reg,
  input  logic        rst_n,

  // AXI4-Lite slave
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Status from the core domain
  input  logic        core_ready,
  input  logic        est_busy,
  input  logic        software_pending,
  input  logic [15:0] dropped_count,
  input  logic [15:0] realign_count,

  // Transfer to the core domain
  output logic        xfer_request,
  output logic        xfer_write,
  output logic [15:2] xfer_address,
  output logic [31:0] xfer_data,
  output logic [3:0]  xfer_strobe,
  input  logic        xfer_busy,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_read_data,
  input  logic        xfer_error
);

  localparam logic [31:0] ID_VALUE = 32'h4844_4243;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_ACCEPT_WRITE,
    PORT_ACCEPT_READ,
    PORT_DISPATCH,
    PORT_WAIT_CORE,
    PORT_RESPOND
  } port_state_t;

  port_state_t state;
  logic        read_turn;
  logic        unaligned;
  logic        local_hit;
  logic [31:0] local_data;
  logic        local_error;

  // Read the register-domain registers
  always_comb begin
    local_data = 32'd0;
    local_error = 1'b0;
    case (xfer_address[4:2])
      3'd0: local_data = ID_VALUE;
      3'd1: local_data = VERSION_VALUE;
      3'd2: local_data = {29'd0, software_pending, est_busy, core_ready};
      3'd3: local_data = {16'd0, dropped_count};
      3'd4: local_data = {16'd0, realign_count};
      3'd5: local_data = {16'(MBLK_CYCLES), 8'(ENTRIES_PER_WORD), 8'(SEGMENTS)};
      default: local_error = 1'b1;
    endcase
  end

  // Answer unaligned and register-domain addresses here
  assign local_hit = unaligned || (xfer_address[15:5] == 11'd0);

  // Serve one transaction at a time, reads and writes taking turns
  port_state_t state_next;
  logic awready_next;
  logic wready_next;
  logic arready_next;
  logic bvalid_next;
  logic rvalid_next;

  always_comb begin
    state_next = state;
    awready_next = s_axi_awready;
    wready_next = s_axi_wready;
    arready_next = s_axi_arready;
    bvalid_next = s_axi_bvalid;
    rvalid_next = s_axi_rvalid;
    case (state)
      PORT_IDLE: begin
        if (s_axi_awvalid && s_axi_wvalid && !(s_axi_arvalid && read_turn)) begin
          awready_next = 1'b1;
          wready_next = 1'b1;
          state_next = PORT_ACCEPT_WRITE;
        end else if (s_axi_arvalid) begin
          arready_next = 1'b1;
          state_next = PORT_ACCEPT_READ;
        end
      end
      PORT_ACCEPT_WRITE: begin
        awready_next = 1'b0;
        wready_next = 1'b0;
        state_next = PORT_DISPATCH;
      end
      PORT_ACCEPT_READ: begin
        arready_next = 1'b0;
        state_next = PORT_DISPATCH;
      end
      PORT_DISPATCH: begin
        if (local_hit || !core_ready) begin
          bvalid_next = xfer_write;
          rvalid_next = !xfer_write;
          state_next = PORT_RESPOND;
        end else if (!xfer_busy) begin
          state_next = PORT_WAIT_CORE;
        end
      end
      PORT_WAIT_CORE: begin
        if (xfer_ack || !core_ready) begin
          bvalid_next = xfer_write;
          rvalid_next = !xfer_write;
          state_next = PORT_RESPOND;
        end
      end
      PORT_RESPOND: begin
        if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
          bvalid_next = 1'b0;
          rvalid_next = 1'b0;
          state_next = PORT_IDLE;
        end
      end
      default: state_next = PORT_IDLE;
    endcase
  end

  // Clear the readies and valids as soon as the reset asserts. The state, the turn and the request to
  // the core keep a synchronous reset, so the crossing to clk_core changes only on clock edges.
  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_awready <= awready_next;
      s_axi_wready <= wready_next;
      s_axi_arready <= arready_next;
      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
      read_turn <= 1'b0;
      xfer_request <= 1'b0;
    end else begin
      state <= state_next;
      if (state == PORT_ACCEPT_WRITE) begin
        read_turn <= 1'b1;
      end else if (state == PORT_ACCEPT_READ) begin
        read_turn <= 1'b0;
      end
      if (state == PORT_DISPATCH && !local_hit && core_ready && !xfer_busy) begin
        xfer_request <= 1'b1;
      end else if (state == PORT_WAIT_CORE && (xfer_ack || !core_ready)) begin
        xfer_request <= 1'b0;
      end
    end
  end

  // Capture the address and data of the accepted transaction
  always_ff @(posedge clk_reg) begin
    if (state == PORT_ACCEPT_WRITE) begin
      xfer_write <= 1'b1;
      xfer_address <= s_axi_awaddr[15:2];
      unaligned <= (s_axi_awaddr[1:0] != 2'd0);
      xfer_data <= s_axi_wdata;
      xfer_strobe <= s_axi_wstrb;
    end else if (state == PORT_ACCEPT_READ) begin
      xfer_write <= 1'b0;
      xfer_address <= s_axi_araddr[15:2];
      unaligned <= (s_axi_araddr[1:0] != 2'd0);
    end
  end

  // Form the response
  always_ff @(posedge clk_reg) begin
    if (state == PORT_DISPATCH && local_hit) begin
      s_axi_rdata <= (xfer_write || local_error || unaligned) ? 32'd0 : local_data;
    end else if (state == PORT_DISPATCH && !core_ready) begin
      s_axi_rdata <= 32'd0;
    end else if (state == PORT_WAIT_CORE && xfer_ack) begin
      s_axi_rdata <= xfer_error ? 32'd0 : xfer_read_data;
    end else if (state == PORT_WAIT_CORE && !core_ready) begin
      s_axi_rdata <= 32'd0;
    end
  end

  // Response codes start at OKAY after reset
  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
    end else if (state == PORT_DISPATCH && local_hit) begin
      s_axi_bresp <= RESP_SLVERR;
      s_axi_rresp <= (local_error || unaligned) ? RESP_SLVERR : RESP_OKAY;
    end else if (state == PORT_DISPATCH && !core_ready) begin
      s_axi_bresp <= RESP_SLVERR;
      s_axi_rresp <= RESP_SLVERR;
    end else if (state == PORT_WAIT_CORE && xfer_ack) begin
      s_axi_bresp <= xfer_error ? RESP_SLVERR : RESP_OKAY;
      s_axi_rresp <= xfer_error ? RESP_SLVERR : RESP_OKAY;
    end else if (state == PORT_WAIT_CORE && !core_ready) begin
      s_axi_bresp <= RESP_SLVERR;
      s_axi_rresp <= RESP_SLVERR;
    end
  end

endmodule
