// Hudson-DBC top testbench

module hudson_dbc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 16;
  localparam int MAX_RECORDS = 65536;
  localparam int WORDS = 26;
  localparam int FLUSH_CYCLES = 64;
  localparam int LATENCY_SPEC = 16;
  localparam int LATENCY_SEARCH = 40;
  localparam int SEARCH_SAMPLES = 48;
  localparam int RESET_CYCLES = 32;
  localparam int AXI_TIMEOUT = 4000;
  localparam int REPORT_LIMIT = 32;

  // AXI responses
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // The bench marks a transaction lost in a register reset with EXOKAY, which AXI4-Lite never returns
  localparam logic [1:0] LOST = 2'b01;

  // Clocks and run settings
  real period_ns;
  string test_name;
  string case_name;
  logic clk_core;
  logic clk_reg;

  // Top ports
  logic rst_core_n;
  logic rst_reg_n;
  logic [303:0] lane_code;
  logic [31:0] lane_dither;
  logic [255:0] smp_data;
  logic smp_valid;
  logic smp_mblk;
  logic jesd_sysref;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic test_mode;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  hudson_dbc dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .lane_code(lane_code),
    .lane_dither(lane_dither),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_mblk(smp_mblk),
    .jesd_sysref(jesd_sysref),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors;
  int report_limit;

  function automatic void fail(input string text);
    errors++;
    if (errors <= report_limit)
      $display("ERROR: %s", text);
  endfunction

  // Core clock, and the register clock rising on every other core edge
  initial begin
    period_ns = 0.941175;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    clk_reg = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_reg = ~clk_reg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Vector records and what the top did
  logic [31:0] words [WORDS * (MAX_RECORDS + 1)];
  logic [255:0] seen_data [MAX_RECORDS + FLUSH_CYCLES];
  logic [1:0] seen_flags [MAX_RECORDS + FLUSH_CYCLES];
  logic [31:0] seen_dither [MAX_RECORDS + FLUSH_CYCLES];
  int record_count;
  int record;
  bit reg_reset_hold;
  int stream_end;

  function automatic logic [31:0] field(input int index, input int word);
    return words[WORDS * (index + 1) + word];
  endfunction

  function automatic logic [18:0] record_code(input int index, input int lane);
    return field(index, lane)[18:0];
  endfunction

  function automatic logic [31:0] record_dither(input int index);
    return field(index, 16);
  endfunction

  function automatic logic [255:0] record_data(input int index);
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[32*word +: 32] = field(index, 17 + word);
    return data;
  endfunction

  function automatic logic record_sysref(input int index);
    return field(index, 25)[0];
  endfunction

  function automatic logic record_core_reset_n(input int index);
    return field(index, 25)[2];
  endfunction

  function automatic logic record_reg_reset_n(input int index);
    return field(index, 25)[3];
  endfunction

  function automatic logic record_valid(input int index);
    return field(index, 25)[8];
  endfunction

  function automatic logic record_mblk(input int index);
    return field(index, 25)[9];
  endfunction

  function automatic logic record_check_dither(input int index);
    return field(index, 25)[16];
  endfunction

  function automatic logic record_check_word(input int index);
    return field(index, 25)[17];
  endfunction

  // Read a case file and check its header
  function automatic bit read_case(input string name);
    string file;
    file = $sformatf("tests/cases/top_%s.hex", name);
    for (int index = 0; index < WORDS * (MAX_RECORDS + 1); index++)
      words[index] = '0;
    $readmemh(file, words);
    record_count = int'(words[1]);
    if (record_count <= 0 || record_count > MAX_RECORDS) begin
      fail($sformatf("%s is missing or its header is wrong (%0d records)", file, record_count));
      record_count = 0;
      return 1'b0;
    end
    $display("top bench: %0d records from %s", record_count, file);
    return 1'b1;
  endfunction

  // Hold both resets, then replay every record from the first cycle after release. Record 0 starts on
  // a rising edge of clk_reg, so clk_reg rises at the start of every even record.
  task automatic replay();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (RESET_CYCLES)
      @(posedge clk_reg);
    @(negedge clk_reg);
    for (int index = 0; index < record_count + FLUSH_CYCLES; index++) begin
      @(posedge clk_core);
      record = index;
      #(period_ns / 8.0);
      if (record < record_count) begin
        for (int lane = 0; lane < LANES; lane++)
          lane_code[19*lane +: 19] = record_code(record, lane);
        jesd_sysref = record_sysref(record);
        rst_core_n = record_core_reset_n(record);
        rst_reg_n = record_reg_reset_n(record) && !reg_reset_hold;
      end
      else begin
        lane_code = '0;
        jesd_sysref = 1'b0;
        rst_core_n = 1'b1;
        rst_reg_n = !reg_reset_hold;
      end
      @(negedge clk_core);
      seen_data[record] = smp_data;
      seen_flags[record] = {smp_mblk, smp_valid};
      seen_dither[record] = lane_dither;
      check_framing(record);
      if (record % 4000 == 0)
        $display("top bench: cycle %0d", record);
    end
  endtask

  // Replay beside the test sequence, and a count of core cycles that goes on after it
  bit replay_go;
  bit replay_done;
  int core_cycles;

  always @(posedge clk_core)
    core_cycles <= core_cycles + 1;

  initial begin
    replay_go = 0;
    replay_done = 0;
    core_cycles = 0;
    wait (replay_go);
    replay();
    replay_done = 1;
  end

  // Latency of one lane that reproduces its first checked samples
  function automatic int lane_latency(input int lane, input int first, input int last);
    int tried;
    int hits;
    for (int latency = 1; latency <= LATENCY_SEARCH; latency++) begin
      tried = 0;
      hits = 0;
      for (int index = first; index < last && tried < SEARCH_SAMPLES; index++) begin
        if (record_check_word(index) && record_valid(index)) begin
          tried++;
          if (seen_data[index + latency][16*lane +: 16] == record_data(index)[16*lane +: 16])
            hits++;
        end
      end
      if (tried > 0 && hits == tried)
        return latency;
    end
    return -1;
  endfunction

  // Check the sample stream and the dither against the model
  task automatic check_stream(input int first, input int last, input bit figures);
    int latency [LANES];
    int common;
    int checked;
    int valid_cycles;
    int first_valid;
    logic [255:0] expected;
    common = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      latency[lane] = lane_latency(lane, first, last);
      if (latency[lane] < 0)
        fail($sformatf("lane %0d: no latency up to %0d cycles reproduces its samples from record %0d", lane, LATENCY_SEARCH, first));
      else if (common < 0)
        common = latency[lane];
      else if (latency[lane] != common)
        fail($sformatf("lane %0d latency %0d differs from lane 0's %0d", lane, latency[lane], common));
    end
    if (common < 0) begin
      for (int index = first; index < last; index++) begin
        if (record_check_dither(index) && seen_dither[index] !== record_dither(index))
          fail($sformatf("cycle %0d: lane_dither %h, expected %h", index, seen_dither[index], record_dither(index)));
      end
      return;
    end
    $display("top bench: latency from lane_code to smp_data %0d cycles in every lane", common);
    if (figures)
      $display("FIGURE latency_cycles %0d", common);
    if (common != LATENCY_SPEC)
      fail($sformatf("latency from lane_code to smp_data is %0d cycles, the interface gives %0d", common, LATENCY_SPEC));

    checked = 0;
    for (int index = first; index < last; index++) begin
      if (record_check_word(index)) begin
        checked++;
        if (seen_flags[index + common][0] !== record_valid(index))
          fail($sformatf("codes of cycle %0d: smp_valid %b at cycle %0d, expected %b", index, seen_flags[index + common][0], index + common, record_valid(index)));
        if (seen_flags[index + common][1] !== record_mblk(index))
          fail($sformatf("codes of cycle %0d: smp_mblk %b at cycle %0d, expected %b", index, seen_flags[index + common][1], index + common, record_mblk(index)));
        expected = record_data(index);
        if (record_valid(index)) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (seen_data[index + common][16*lane +: 16] !== expected[16*lane +: 16])
              fail($sformatf("codes of cycle %0d lane %0d: sample %h at cycle %0d, expected %h", index, lane, seen_data[index + common][16*lane +: 16], index + common, expected[16*lane +: 16]));
          end
        end
      end
      if (record_check_dither(index) && seen_dither[index] !== record_dither(index))
        fail($sformatf("cycle %0d: lane_dither %h, expected %h", index, seen_dither[index], record_dither(index)));
    end
    $display("top bench: %0d sample words checked from record %0d to %0d", checked, first, last);
    if (checked == 0)
      fail("no sample word was checked");

    // Throughput from smp_valid over the stream after the first valid word
    first_valid = -1;
    valid_cycles = 0;
    for (int index = first; index < last + common; index++) begin
      if (seen_flags[index][0] && first_valid < 0)
        first_valid = index;
      if (first_valid >= 0 && seen_flags[index][0])
        valid_cycles++;
    end
    if (first_valid < 0)
      fail("smp_valid never rose");
    else if (figures)
      $display("FIGURE samples_per_cycle %0.4f", real'(LANES * valid_cycles) / real'(last + common - first_valid));
  endtask

  // Wait until just before the next register clock edge, when every register output is settled
  task automatic reg_late();
    @(negedge clk_core);
    @(negedge clk_core);
  endtask

  task automatic reg_drive_point();
    @(posedge clk_reg);
    #(period_ns / 8.0);
  endtask

  // AXI write with optional delays on each channel
  task automatic axi_write_timed(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int aw_delay, input int w_delay, input int b_delay, output logic [1:0] response);
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    int waited;
    reg_drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = (b_delay == 0);
    aw_done = 0;
    w_done = 0;
    waited = 0;
    while (!aw_done || !w_done) begin
      s_axi_awvalid = !aw_done && waited >= aw_delay;
      s_axi_wvalid = !w_done && waited >= w_delay;
      reg_late();
      if (!rst_reg_n) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_bready = 0;
        response = LOST;
        return;
      end
      aw_now = s_axi_awvalid && s_axi_awready;
      w_now = s_axi_wvalid && s_axi_wready;
      reg_drive_point();
      aw_done |= aw_now;
      w_done |= w_now;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write %h: no address or data handshake after %0d cycles", address, AXI_TIMEOUT));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        response = 2'b11;
        return;
      end
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    waited = 0;
    forever begin
      s_axi_bready = waited >= b_delay;
      reg_late();
      if (!rst_reg_n) begin
        s_axi_bready = 0;
        response = LOST;
        return;
      end
      if (s_axi_bvalid && s_axi_bready)
        break;
      reg_drive_point();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write %h: no response after %0d cycles", address, AXI_TIMEOUT));
        s_axi_bready = 0;
        response = 2'b11;
        return;
      end
    end
    response = s_axi_bresp;
    reg_drive_point();
    s_axi_bready = 0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    axi_write_timed(address, data, 4'hF, 0, 0, 0, response);
  endtask

  // AXI read with optional delays
  task automatic axi_read_timed(input logic [15:0] address, input int r_delay, output logic [31:0] data, output logic [1:0] response);
    bit ar_now;
    int waited;
    reg_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    s_axi_rready = (r_delay == 0);
    waited = 0;
    forever begin
      reg_late();
      if (!rst_reg_n) begin
        s_axi_arvalid = 0;
        s_axi_rready = 0;
        data = '0;
        response = LOST;
        return;
      end
      ar_now = s_axi_arvalid && s_axi_arready;
      reg_drive_point();
      if (ar_now)
        break;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read %h: no address handshake after %0d cycles", address, AXI_TIMEOUT));
        s_axi_arvalid = 0;
        data = '0;
        response = 2'b11;
        return;
      end
    end
    s_axi_arvalid = 0;
    waited = 0;
    forever begin
      s_axi_rready = waited >= r_delay;
      reg_late();
      if (!rst_reg_n) begin
        s_axi_rready = 0;
        data = '0;
        response = LOST;
        return;
      end
      if (s_axi_rvalid && s_axi_rready)
        break;
      reg_drive_point();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read %h: no data after %0d cycles", address, AXI_TIMEOUT));
        s_axi_rready = 0;
        data = '0;
        response = 2'b11;
        return;
      end
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    reg_drive_point();
    s_axi_rready = 0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_read_timed(address, 0, data, response);
  endtask

  // Write whose address and data handshake is the clk_reg edge that starts a given record, which must be
  // even. The valids go up two register cycles earlier, so an idle port raises its readies in the cycle between.
  // The record of that edge comes back in taken, that of the first cycle with bvalid high in answered.
  task automatic placed_write(input logic [15:0] address, input logic [31:0] data, input int handshake,
                              output logic [1:0] response, output int taken, output int answered);
    int waited;
    taken = -1;
    answered = -1;
    while (record < handshake - 4 && !replay_done) begin
      @(posedge clk_core);
      #(period_ns / 4.0);
    end
    if (record != handshake - 4 || handshake % 2 != 0) begin
      response = 2'b11;
      return;
    end
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;

    // Note the readies and the response, and drop the valids after the edge that takes them
    waited = 0;
    forever begin
      @(negedge clk_core);
      if (taken < 0 && s_axi_awready && s_axi_wready)
        taken = record + 2;
      if (s_axi_bvalid) begin
        answered = record;
        break;
      end
      if (taken >= 0 && record >= taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (++waited > 2 * AXI_TIMEOUT) begin
        fail($sformatf("placed write %h: no response after %0d cycles", address, waited));
        response = 2'b11;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
    end
    response = s_axi_bresp;
    reg_drive_point();
    s_axi_bready = 1'b0;
  endtask

  // A read that runs beside the test's own accesses
  bit side_read_go;
  logic [15:0] side_read_address;
  logic [31:0] side_read_data;
  logic [1:0] side_read_response;

  initial begin
    forever begin
      wait (side_read_go);
      #(period_ns / 16.0);
      axi_read(side_read_address, side_read_data, side_read_response);
      side_read_go = 0;
    end
  end

  // Read and compare, with the response expected
  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask, input logic [1:0] expected_response, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected_response)
      fail($sformatf("%s: read %h answered %b, expected %b", what, address, response, expected_response));
    else if (response == OKAY && (data & mask) !== (expected & mask))
      fail($sformatf("%s: read %h gave %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected_response, input string what);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== expected_response)
      fail($sformatf("%s: write %h to %h answered %b, expected %b", what, data, address, response, expected_response));
  endtask

  // AXI protocol rules, every register clock edge
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  bit reg_checks_on;
  logic bvalid_before;
  logic bready_before;
  logic [1:0] bresp_before;
  logic rvalid_before;
  logic rready_before;
  logic [31:0] rdata_before;
  logic [1:0] rresp_before;
  int protocol_checks;

  // The port's flops are undefined at power-up until the first clk_reg edge, so the checks start after it
  always @(posedge clk_reg)
    reg_checks_on <= 1'b1;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      aw_count <= 0;
      w_count <= 0;
      b_count <= 0;
      ar_count <= 0;
      r_count <= 0;
    end
    else if (reg_checks_on) begin
      protocol_checks <= protocol_checks + 1;
      if (s_axi_bvalid && (b_count >= aw_count || b_count >= w_count))
        fail($sformatf("%0t: bvalid with no completed write", $realtime));
      if (s_axi_rvalid && r_count >= ar_count)
        fail($sformatf("%0t: rvalid with no accepted read", $realtime));
      if (bvalid_before && !bready_before && (!s_axi_bvalid || s_axi_bresp !== bresp_before))
        fail($sformatf("%0t: write response dropped or changed before bready", $realtime));
      if (rvalid_before && !rready_before && (!s_axi_rvalid || s_axi_rdata !== rdata_before || s_axi_rresp !== rresp_before))
        fail($sformatf("%0t: read data dropped or changed before rready", $realtime));
      aw_count <= aw_count + (s_axi_awvalid && s_axi_awready);
      w_count <= w_count + (s_axi_wvalid && s_axi_wready);
      b_count <= b_count + (s_axi_bvalid && s_axi_bready);
      ar_count <= ar_count + (s_axi_arvalid && s_axi_arready);
      r_count <= r_count + (s_axi_rvalid && s_axi_rready);
    end
    bvalid_before <= s_axi_bvalid;
    bready_before <= s_axi_bready;
    bresp_before <= s_axi_bresp;
    rvalid_before <= s_axi_rvalid;
    rready_before <= s_axi_rready;
    rdata_before <= s_axi_rdata;
    rresp_before <= s_axi_rresp;
  end

  // No transfer is accepted or answered while rst_reg_n is low
  property no_accept_in_reset;
    @(posedge clk_reg) (reg_checks_on && !rst_reg_n) |-> !(s_axi_awready || s_axi_wready || s_axi_arready);
  endproperty

  property no_response_in_reset;
    @(posedge clk_reg) (reg_checks_on && !rst_reg_n) |-> !(s_axi_bvalid || s_axi_rvalid);
  endproperty

  // Check the port again just after the pin falls, between clock edges
  always @(negedge rst_reg_n) begin
    if (reg_checks_on) begin
      #(period_ns / 16.0);
      if (!rst_reg_n && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail($sformatf("%0t: AXI ready or valid still high after rst_reg_n fell (awready %b wready %b arready %b bvalid %b rvalid %b)",
                       $realtime, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
  end

  // Note when the core reset has acted: three synchronizer edges, then the output registers
  logic [3:0] core_pin_history;
  bit core_reset_done;
  always @(posedge clk_core) begin
    core_pin_history <= {core_pin_history[2:0], rst_core_n};
    if (core_pin_history == 4'b0000 && !rst_core_n)
      core_reset_done <= 1'b1;
  end

  // A multiblock start is only flagged on a valid word, from the first core reset on
  property mblk_only_when_valid;
    @(posedge clk_core) (core_reset_done && smp_mblk) |-> smp_valid;
  endproperty

  assert property (no_accept_in_reset)
    else fail($sformatf("%0t: AXI ready while the register domain is in reset", $realtime));
  assert property (no_response_in_reset)
    else fail($sformatf("%0t: AXI response while the register domain is in reset", $realtime));
  assert property (mblk_only_when_valid)
    else fail($sformatf("%0t: smp_mblk without smp_valid", $realtime));

  // Once the stream runs it stays valid until the next core reset
  bit stream_started;
  always @(posedge clk_core) begin
    if (!rst_core_n)
      stream_started <= 1'b0;
    else if (smp_valid)
      stream_started <= 1'b1;
    else if (stream_started)
      fail($sformatf("%0t: smp_valid fell without a core reset", $realtime));
  end

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_VERSION = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_DROPPED = 16'h000C;
  localparam logic [15:0] ADDR_REALIGN = 16'h0010;
  localparam logic [15:0] ADDR_CONFIG = 16'h0014;
  localparam logic [15:0] ADDR_CONTROL = 16'h0020;
  localparam logic [15:0] ADDR_WINDOW = 16'h0024;
  localparam logic [31:0] ID_VALUE = 32'h4844_4243;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0006;
  localparam logic [31:0] WINDOW_RESET = 32'h0000_000C;
  localparam int STATUS_READY = 0;
  localparam int STATUS_EST_BUSY = 1;
  localparam int STATUS_LOAD = 2;

  function automatic logic [15:0] weight_address(input int tile, input int index);
    return 16'h1000 + 16'(32 * tile + 4 * index);
  endfunction

  function automatic logic [15:0] seed_address(input int tile);
    return 16'h1200 + 16'(4 * tile);
  endfunction

  function automatic logic [15:0] delay_address(input int tile);
    return 16'h1240 + 16'(4 * tile);
  endfunction

  function automatic logic [15:0] ginv_address(input int amplifier);
    return 16'h1400 + 16'(4 * amplifier);
  endfunction

  function automatic logic [15:0] cubic_address(input int amplifier);
    return 16'h1480 + 16'(4 * amplifier);
  endfunction

  // Table window address of entries k and k + 1 (k even)
  function automatic logic [15:0] table_address(input int channel, input int table_index, input int entry);
    return 16'h8000 + 16'(4096 * channel + 256 * table_index + 2 * entry);
  endfunction

  function automatic logic [15:0] nominal_entry(input int entry);
    return 16'((entry * 65536 + dbc_pkg::SEGMENTS / 2) / dbc_pkg::SEGMENTS - 32768);
  endfunction

  // Model results after each window: strobe record, ginv, K, SRAM words, snapshot words
  localparam int RESULT_WORDS = 65536;
  logic [31:0] results [RESULT_WORDS];
  int result_windows;
  int window_words;

  function automatic bit read_results(input string name);
    string file;
    file = $sformatf("tests/cases/top_%s_tables.hex", name);
    for (int index = 0; index < RESULT_WORDS; index++)
      results[index] = '0;
    $readmemh(file, results);
    result_windows = int'(results[1]);
    window_words = int'(results[2]);
    if (results[0] !== 32'hDBC7_7AB1 || result_windows <= 0 || 3 + result_windows * window_words > RESULT_WORDS) begin
      fail($sformatf("%s is missing or its header is wrong", file));
      result_windows = 0;
      return 1'b0;
    end
    $display("top bench: results of %0d windows from %s", result_windows, file);
    return 1'b1;
  endfunction

  function automatic int result_strobe(input int window);
    return int'(results[3 + window * window_words]);
  endfunction

  function automatic logic [31:0] result_ginv(input int window, input int amplifier);
    return results[3 + window * window_words + 1 + amplifier];
  endfunction

  function automatic logic [31:0] result_cubic(input int window, input int amplifier);
    return results[3 + window * window_words + 33 + amplifier];
  endfunction

  // Entries k and k + 1 (k even) of one table as the model's SRAM words hold them: channel A words first,
  // each word in 32-bit lanes, lowest lane first
  localparam int EPW = dbc_pkg::ENTRIES_PER_WORD;
  localparam int WORDS_PER_TABLE = dbc_pkg::SEGMENTS / EPW;

  function automatic logic [31:0] result_pair(input int window, input int channel, input int table_index, input int entry);
    int word;
    word = 16 * WORDS_PER_TABLE * channel + WORDS_PER_TABLE * table_index + entry / EPW;
    return results[3 + window * window_words + 65 + word * (EPW / 2) + (entry % EPW) / 2];
  endfunction

  // Wait for a record of the replay
  task automatic wait_record(input int target);
    while (record < target && !replay_done) begin
      @(posedge clk_core);
      #(period_ns / 4.0);
    end
  endtask

  // Poll STATUS until a bit reads the wanted value
  task automatic wait_status(input int bit_index, input logic value, input int limit, input string what);
    logic [31:0] data;
    logic [1:0] response;
    for (int tries = 0; tries < limit; tries++) begin
      axi_read(ADDR_STATUS, data, response);
      if (response == OKAY && data[bit_index] == value)
        return;
    end
    fail($sformatf("%s: STATUS bit %0d did not read %b after %0d polls", what, bit_index, value, limit));
  endtask

  // Compare estimator registers and a part of the SRAM with the model after a window
  task automatic check_window(input int window, input int first_amplifier, input int amplifiers, input int sram_words);
    int amplifier;
    int entry;
    int channel;
    int table_index;
    $display("top bench: window %0d results, %0d amplifiers and %0d table words from amplifier %0d, record %0d", window, amplifiers, sram_words,
             first_amplifier, record);
    for (int count = 0; count < amplifiers; count++) begin
      amplifier = (first_amplifier + count) % 32;
      expect_read(ginv_address(amplifier), result_ginv(window, amplifier), 32'hFFFF_FFFF, OKAY, $sformatf("window %0d GINV[%0d]", window, amplifier));
      expect_read(cubic_address(amplifier), result_cubic(window, amplifier), 32'hFFFF_FFFF, OKAY, $sformatf("window %0d CUBIC[%0d]", window, amplifier));
    end
    for (int count = 0; count < sram_words; count++) begin
      amplifier = (first_amplifier + 2 * count / dbc_pkg::SEGMENTS) % 32;
      channel = amplifier / 16;
      table_index = amplifier % 16;
      entry = (2 * count) % dbc_pkg::SEGMENTS;
      expect_read(table_address(channel, table_index, entry), result_pair(window, channel, table_index, entry), 32'hFFFF_FFFF, OKAY,
                  $sformatf("window %0d table %0d entries %0d and %0d", window, amplifier, entry, entry + 1));
    end
  endtask

  // Amplifiers checked after each window, all of them with +all_amplifiers
  int window_amplifiers;

  function automatic int window_first(input int window);
    return window_amplifiers == 32 ? 0 : 8 * (window % 4);
  endfunction

  // Wait for the end of a window's rebuild and compare its results
  task automatic window_results(input int window, input int amplifiers, input int sram_words);
    wait_record(result_strobe(window) + 16);
    wait_status(STATUS_EST_BUSY, 1'b0, 400, $sformatf("window %0d rebuild", window));
    check_window(window, window_first(window), window_amplifiers == 32 ? 32 : amplifiers, sram_words);
  endtask

  // SRAM writes racing the rebuild of a window, checked against the window's results
  task automatic sram_race(input int window);
    localparam int RACES = 32;
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] written [RACES];
    logic [31:0] old_word;
    logic [31:0] new_word;
    int table_index;
    int entry;
    int kept;
    int racing_reads;

    // Early writes to B7 amplifier 2, which is rebuilt last, so the estimator overwrites them
    wait_record(result_strobe(window) + 16);
    for (int word = 0; word < 4; word++) begin
      axi_write_timed(table_address(1, 15, EPW * word), 32'hDEAD_0000 | 32'(word), 4'b0011, 0, 0, 0, response);
      if (response !== OKAY)
        fail($sformatf("early table write %0d answered %b", word, response));
    end

    // Writes and reads across channel A while its tables are rebuilt
    wait_record(result_strobe(window) + 700);
    racing_reads = 0;
    for (int count = 0; count < RACES; count++) begin
      table_index = count % 16;
      entry = EPW * ((count * 5 + count / 16) % WORDS_PER_TABLE);
      written[count] = {16'hBEEF, 16'(count * 97)};
      axi_write_timed(table_address(0, table_index, entry), written[count], 4'b0011, 0, 0, 0, response);
      if (response !== OKAY)
        fail($sformatf("racing table write %0d answered %b", count, response));
      if (count % 2 == 0) begin
        axi_read(table_address(0, (table_index + 8) % 16, entry + 2), data, response);
        old_word = result_pair(window - 1, 0, (table_index + 8) % 16, entry + 2);
        new_word = result_pair(window, 0, (table_index + 8) % 16, entry + 2);
        racing_reads++;
        if (response !== OKAY || data !== old_word && data !== new_word)
          fail($sformatf("racing table read %0d gave %h, neither the old %h nor the new %h", count, data, old_word, new_word));
      end
    end

    // Results, then late writes and the read back of every written word
    wait_status(STATUS_EST_BUSY, 1'b0, 400, $sformatf("window %0d rebuild", window));
    check_window(window, window_first(window), 4, 0);
    for (int word = 0; word < 2; word++) begin
      axi_write_timed(table_address(1, 3, EPW * word + 2), 32'h5A5A_A5A5, 4'b1100, 0, 0, 0, response);
      if (response !== OKAY)
        fail($sformatf("late table write %0d answered %b", word, response));
    end
    for (int word = 0; word < 4; word++)
      expect_read(table_address(1, 15, EPW * word), result_pair(window, 1, 15, EPW * word), 32'hFFFF_FFFF, OKAY,
                  $sformatf("early write to B7 amplifier 2 word %0d", word));
    kept = 0;
    for (int count = 0; count < RACES; count++) begin
      table_index = count % 16;
      entry = EPW * ((count * 5 + count / 16) % WORDS_PER_TABLE);
      new_word = result_pair(window, 0, table_index, entry);
      axi_read(table_address(0, table_index, entry), data, response);
      if (response !== OKAY)
        fail($sformatf("read back of racing write %0d answered %b", count, response));
      else if (data[31:16] !== new_word[31:16])
        fail($sformatf("racing write %0d: entry %0d of table %0d reads %h, the estimator wrote %h", count, entry + 1, table_index, data[31:16], new_word[31:16]));
      else if (data[15:0] !== new_word[15:0] && data[15:0] !== written[count][15:0])
        fail($sformatf("racing write %0d: entry %0d of table %0d reads %h, neither %h nor %h", count, entry, table_index, data[15:0], new_word[15:0], written[count][15:0]));
      kept += (data[15:0] === written[count][15:0]);
    end
    for (int word = 0; word < 2; word++)
      expect_read(table_address(1, 3, EPW * word + 2), {16'h5A5A, result_pair(window, 1, 3, EPW * word + 2)[15:0]}, 32'hFFFF_FFFF, OKAY,
                  $sformatf("late write to B1 amplifier 2 word %0d", word));
    $display("top bench: window %0d, %0d of %0d racing writes kept after the estimator's word, %0d racing reads", window, kept, RACES, racing_reads);
  endtask

  // A software load requested while the rebuild of a window loads
  task automatic load_behind_rebuild(input int window);
    int rebuild_end;
    int load_end;
    wait_record(result_strobe(window) + 1000);
    expect_read(ADDR_STATUS, 32'h3, 32'h7, OKAY, "STATUS during the rebuild");
    expect_write(ADDR_CONTROL, 32'h0000_0003, OKAY, "software load request");
    expect_read(ADDR_STATUS, 32'h7, 32'h7, OKAY, "STATUS with a load queued behind the rebuild");
    expect_read(ADDR_CONTROL, 32'h3, 32'h7, OKAY, "CONTROL.LOAD while queued");
    wait_status(STATUS_EST_BUSY, 1'b0, 600, $sformatf("window %0d rebuild", window));
    rebuild_end = core_cycles;
    expect_read(ADDR_STATUS, 32'h5, 32'h7, OKAY, "STATUS with the software load running");
    check_window(window, window_first(window), 6, 0);
    wait_status(STATUS_LOAD, 1'b0, 600, "software load");
    load_end = core_cycles;
    $display("top bench: window %0d, the software load ended %0d cycles after the rebuild's load", window, load_end - rebuild_end);
    if (load_end - rebuild_end < 16 * dbc_pkg::SEGMENTS)
      fail($sformatf("the software load ended %0d cycles after the rebuild, too soon for %0d table words", load_end - rebuild_end, 16 * dbc_pkg::SEGMENTS));
  endtask

  // Three load requests while loads run queue exactly one more, with the tables and settings in use
  task automatic queued_loads();
    int loads_start;
    expect_write(ADDR_CONTROL, 32'h0000_0002, OKAY, "CONTROL without load");
    expect_read(ADDR_CONTROL, 32'h0000_0002, 32'hFFFF_FFFF, OKAY, "CONTROL read back");
    loads_start = core_cycles;
    expect_write(ADDR_CONTROL, 32'h0000_0003, OKAY, "first load request");
    expect_write(ADDR_CONTROL, 32'h0000_0003, OKAY, "second load request");
    expect_write(ADDR_CONTROL, 32'h0000_0003, OKAY, "third load request");
    expect_read(ADDR_STATUS, 32'h5, 32'h5, OKAY, "STATUS while software loads run");
    while (core_cycles < loads_start + 16 * dbc_pkg::SEGMENTS + 300)
      @(posedge clk_core);
    expect_read(ADDR_STATUS, 32'h5, 32'h5, OKAY, "STATUS while the queued load runs");
    wait_status(STATUS_LOAD, 1'b0, 600, "two software loads");
    $display("top bench: two software loads took %0d cycles", core_cycles - loads_start);
    if (core_cycles - loads_start > 2 * (16 * dbc_pkg::SEGMENTS + 300))
      fail($sformatf("two queued software loads took %0d cycles", core_cycles - loads_start));
  endtask

  // Test: sustained calibration against the model, with SRAM writes and a software load beside it
  task automatic test_workload();
    wait_record(40);
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID during the start-up load");
    expect_read(ginv_address(0), 32'h0, 32'h0, SLVERR, "GINV before ready");
    expect_write(ADDR_WINDOW, 32'd13, SLVERR, "WINDOW before ready");
    wait_status(STATUS_READY, 1'b1, 400, "start-up load");
    $display("top bench: core ready seen at record %0d", record);
    expect_read(ADDR_WINDOW, WINDOW_RESET, 32'hFFFF_FFFF, OKAY, "WINDOW after ready");
    for (int window = 0; window < result_windows; window++) begin
      if (window == 1)
        sram_race(window);
      else if (window == 2)
        load_behind_rebuild(window);
      else
        window_results(window, 8, 16);
    end
    expect_dropped("DROPPED after calibration");
    expect_read(ADDR_REALIGN, 32'(expected_realign), 32'hFFFF, OKAY, "REALIGN after calibration");
  endtask

  // Late estimator writes of the case: per window the strobe record, the amplifier whose GINV read sets the ring
  // head and its value, then two writes, each as amplifier, CUBIC flag, value, offset before the strobe, GINV and
  // CUBIC after the window with the write refused, and with it taken
  localparam logic [31:0] LATE_MAGIC = 32'hDBC7_1A7E;
  localparam int LATE_SLOTS = 2;
  localparam int LATE_SLOT_WORDS = 8;
  localparam int LATE_WINDOW_WORDS = 3 + LATE_SLOTS * LATE_SLOT_WORDS;
  localparam int LATE_OFFSETS = 31;

  int late_okay [LATE_OFFSETS];
  int late_error [LATE_OFFSETS];
  int late_covered [LATE_OFFSETS];
  logic [1:0] late_response [LATE_SLOTS];

  function automatic int late_base();
    int base;
    base = dropped_base();
    if (base < 0)
      return -1;
    base += 2 + 2 * int'(results[base + 1]);
    if (base + 2 > RESULT_WORDS || results[base] !== LATE_MAGIC || base + 2 + int'(results[base + 1]) * LATE_WINDOW_WORDS > RESULT_WORDS)
      return -1;
    return base;
  endfunction

  function automatic logic [31:0] late_word(input int window, input int index);
    return results[late_base() + 2 + window * LATE_WINDOW_WORDS + index];
  endfunction

  function automatic logic [31:0] late_field(input int window, input int slot, input int index);
    return late_word(window, 3 + slot * LATE_SLOT_WORDS + index);
  endfunction

  function automatic logic [15:0] late_address(input int window, input int slot);
    int amplifier;
    amplifier = int'(late_field(window, slot, 0));
    return late_field(window, slot, 1)[0] ? cubic_address(amplifier) : ginv_address(amplifier);
  endfunction

  function automatic string late_name(input int window, input int slot);
    string register;
    if (late_field(window, slot, 1)[0])
      register = "CUBIC";
    else
      register = "GINV";
    return $sformatf("%s[%0d] at S - %0d", register, late_field(window, slot, 0), late_field(window, slot, 3));
  endfunction

  function automatic string response_name(input logic [1:0] response);
    if (response === OKAY)
      return "OKAY";
    else if (response === SLVERR)
      return "SLVERR";
    return $sformatf("%b", response);
  endfunction

  // Read both registers of each amplifier written late, against the model with the write taken or refused
  task automatic late_results(input int window);
    int amplifier;
    int taken;
    string what;
    for (int slot = 0; slot < LATE_SLOTS; slot++) begin
      amplifier = int'(late_field(window, slot, 0));
      if (late_field(window, slot, 0) === 32'hFFFF_FFFF || (late_response[slot] !== OKAY && late_response[slot] !== SLVERR))
        continue;
      taken = late_response[slot] === OKAY ? 2 : 0;
      what = $sformatf("window %0d, %s answered %s", window, late_name(window, slot), response_name(late_response[slot]));
      expect_read(ginv_address(amplifier), late_field(window, slot, 4 + taken), 32'hFFFF_FFFF, OKAY, {what, ", GINV after the window"});
      expect_read(cubic_address(amplifier), late_field(window, slot, 5 + taken), 32'hFFFF_FFFF, OKAY, {what, ", CUBIC after the window"});
    end
  endtask

  // Test: GINV and CUBIC writes whose handshakes fall 0 to 30 cycles before the strobes of short windows, each
  // checked against the model with the write taken if it answered OKAY and refused if it answered SLVERR
  // (case top_estwrite)
  task automatic test_estwrite();
    int windows;
    int strobe;
    int offset;
    int taken;
    int answered;
    int head;
    string line;

    windows = late_base() < 0 ? 0 : int'(results[late_base() + 1]);
    if (windows == 0 || windows != result_windows) begin
      fail($sformatf("the results file plans late writes in %0d windows and has results of %0d", windows, result_windows));
      return;
    end
    stream_end = result_strobe(0) + 700;
    for (int offset_index = 0; offset_index < LATE_OFFSETS; offset_index++) begin
      late_okay[offset_index] = 0;
      late_error[offset_index] = 0;
      late_covered[offset_index] = 0;
    end
    wait_status(STATUS_READY, 1'b1, 400, "start-up load");

    for (int window = 0; window < windows; window++) begin
      strobe = result_strobe(window);
      if (late_word(window, 0) !== 32'(strobe))
        fail($sformatf("window %0d: the late writes are planned for a strobe in record %0d, the results give %0d", window, late_word(window, 0), strobe));

      // Results of the window before, then its registers written back with the refused results
      if (window > 0) begin
        wait_record(result_strobe(window - 1) + 16);
        wait_status(STATUS_EST_BUSY, 1'b0, 600, $sformatf("window %0d rebuild", window - 1));
        late_results(window - 1);
        for (int slot = 0; slot < LATE_SLOTS; slot++) begin
          if (late_field(window - 1, slot, 0) === 32'hFFFF_FFFF)
            continue;
          expect_write(ginv_address(int'(late_field(window - 1, slot, 0))), late_field(window - 1, slot, 4), OKAY,
                       $sformatf("window %0d, GINV written back after %s", window, late_name(window - 1, slot)));
          expect_write(cubic_address(int'(late_field(window - 1, slot, 0))), late_field(window - 1, slot, 5), OKAY,
                       $sformatf("window %0d, CUBIC written back after %s", window, late_name(window - 1, slot)));
        end
      end

      // Ring head, then the late writes
      head = int'(late_word(window, 1));
      expect_read(ginv_address(head), late_word(window, 2), 32'hFFFF_FFFF, OKAY, $sformatf("window %0d, GINV[%0d] that sets the ring head", window, head));
      line = $sformatf(" in record %0d", record);
      for (int slot = 0; slot < LATE_SLOTS; slot++) begin
        late_response[slot] = 2'b11;
        if (late_field(window, slot, 0) === 32'hFFFF_FFFF)
          continue;
        offset = int'(late_field(window, slot, 3));
        placed_write(late_address(window, slot), late_field(window, slot, 2), strobe - offset, late_response[slot], taken, answered);
        if (taken != strobe - offset) begin
          fail($sformatf("window %0d: %s could not be placed in record %0d (record %0d, handshake %0d)", window, late_name(window, slot), strobe - offset,
                         record, taken));
          late_response[slot] = 2'b11;
          continue;
        end
        if (late_response[slot] === OKAY)
          late_okay[offset]++;
        else if (late_response[slot] === SLVERR)
          late_error[offset]++;
        else
          fail($sformatf("window %0d: %s answered %s", window, late_name(window, slot), response_name(late_response[slot])));
        if (late_field(window, slot, 0) % 16 == 5)
          late_covered[offset]++;
        line = {line, $sformatf(", %s %s with bvalid %0d cycles after the handshake", late_name(window, slot), response_name(late_response[slot]),
                                answered - taken)};
      end
      $display("top bench: window %0d, strobe in record %0d, head after GINV[%0d]%s", window, strobe, head, line);
    end
    wait_record(result_strobe(windows - 1) + 16);
    wait_status(STATUS_EST_BUSY, 1'b0, 600, $sformatf("window %0d rebuild", windows - 1));
    late_results(windows - 1);

    // OKAY and SLVERR per offset, and every offset written on amplifier 5 or 21
    line = "";
    for (int offset_index = LATE_OFFSETS - 1; offset_index >= 0; offset_index--) begin
      line = {line, $sformatf(" %0d:%0d/%0d", offset_index, late_okay[offset_index], late_error[offset_index])};
      if (late_covered[offset_index] == 0)
        fail($sformatf("no late write to amplifier 5 or 21 at S - %0d", offset_index));
    end
    $display("top bench: late writes OKAY/SLVERR by offset before the strobe:%s", line);
    expect_dropped("DROPPED after the late writes");
    expect_read(ADDR_REALIGN, 32'(expected_realign), 32'hFFFF, OKAY, "REALIGN after the late writes");
  endtask

  // A read that waits through two writes to WINDOW. The read and the first write are presented together after
  // a read was served, so the write goes first. The second write comes right after the first one's response,
  // while the read still waits, and must go after the read, since a write was served last.
  task automatic read_between_writes();
    logic [31:0] values [2];
    logic [1:0] write_response [2];
    logic [31:0] read_data;
    logic [1:0] read_response;
    string order;
    string expected_order;
    bit aw_now;
    bit w_now;
    bit ar_now;
    bit b_now;
    bit r_now;
    bit aw_done;
    bit w_done;
    bit read_answered;
    int writes_taken;
    int writes_answered;
    int waited;

    values[0] = 32'd13;
    values[1] = 32'd14;
    write_response[0] = 2'b11;
    write_response[1] = 2'b11;
    read_data = '0;
    read_response = 2'b11;
    expect_read(ADDR_WINDOW, WINDOW_RESET, 32'hFFFF_FFFF, OKAY, "WINDOW before the read between writes");

    // Present the first write and the read together
    reg_drive_point();
    s_axi_awaddr = ADDR_WINDOW;
    s_axi_wdata = values[0];
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_araddr = ADDR_WINDOW;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    order = "";
    aw_done = 0;
    w_done = 0;
    read_answered = 0;
    writes_taken = 0;
    writes_answered = 0;
    waited = 0;

    // Note each handshake, and present the second write after the first response
    while (writes_answered < 2 || !read_answered) begin
      reg_late();
      aw_now = s_axi_awvalid && s_axi_awready;
      w_now = s_axi_wvalid && s_axi_wready;
      ar_now = s_axi_arvalid && s_axi_arready;
      b_now = s_axi_bvalid && s_axi_bready;
      r_now = s_axi_rvalid && s_axi_rready;
      if (b_now && writes_answered < 2)
        write_response[writes_answered] = s_axi_bresp;
      if (r_now) begin
        read_data = s_axi_rdata;
        read_response = s_axi_rresp;
      end
      reg_drive_point();
      if (aw_now)
        s_axi_awvalid = 1'b0;
      if (w_now)
        s_axi_wvalid = 1'b0;
      aw_done |= aw_now;
      w_done |= w_now;
      if (aw_done && w_done && writes_taken < 2) begin
        order = {order, order == "" ? "" : ", ", $sformatf("write %0d", values[writes_taken])};
        writes_taken++;
        aw_done = 0;
        w_done = 0;
      end
      if (ar_now) begin
        s_axi_arvalid = 1'b0;
        order = {order, order == "" ? "" : ", ", "read"};
      end
      if (r_now) begin
        s_axi_rready = 1'b0;
        read_answered = 1;
      end
      if (b_now) begin
        writes_answered++;
        if (writes_answered == 1) begin
          s_axi_wdata = values[1];
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
        end
        else
          s_axi_bready = 1'b0;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read between writes: %0d writes answered, read answered %b after %0d cycles (handshakes %s)", writes_answered, read_answered,
                       AXI_TIMEOUT, order));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
    end
    $display("top bench: read between writes, handshakes in the order %s, the read gave %h in record %0d", order, read_data, record);

    // Compare the order, the responses and the data
    expected_order = $sformatf("write %0d, read, write %0d", values[0], values[1]);
    if (order != expected_order)
      fail($sformatf("read between writes: handshakes in the order %s, expected %s", order, expected_order));
    if (write_response[0] !== OKAY || write_response[1] !== OKAY)
      fail($sformatf("read between writes: the writes answered %b and %b", write_response[0], write_response[1]));
    if (read_response !== OKAY || read_data !== values[0])
      fail($sformatf("read between writes: WINDOW read answered %b with %h, expected %h from the first write", read_response, read_data, values[0]));
    expect_read(ADDR_WINDOW, values[1], 32'hFFFF_FFFF, OKAY, "WINDOW after the read between writes");
    expect_write(ADDR_WINDOW, WINDOW_RESET, OKAY, "WINDOW restore after the read between writes");
  endtask

  // Test: register map, reset values, access rules and channel orderings
  task automatic test_regmap();
    logic [31:0] data;
    logic [31:0] other;
    logic [1:0] response;
    logic [1:0] second;
    logic [31:0] config_value;
    int load_end;

    // Register domain before the core is ready
    wait_record(8);
    config_value = {16'(dbc_pkg::MBLK_CYCLES), 8'(dbc_pkg::ENTRIES_PER_WORD), 8'(dbc_pkg::SEGMENTS)};
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID");
    expect_read(ADDR_VERSION, VERSION_VALUE, 32'hFFFF_FFFF, OKAY, "VERSION");
    expect_read(ADDR_CONFIG, config_value, 32'hFFFF_FFFF, OKAY, "CONFIG");
    expect_read(ADDR_STATUS, 32'h2, 32'hFFFF_FFFB, OKAY, "STATUS during the start-up load");
    expect_read(ADDR_CONTROL, 32'h0, 32'h0, SLVERR, "CONTROL before ready");
    expect_read(seed_address(4), 32'h0, 32'h0, SLVERR, "SEED before ready");
    expect_read(table_address(0, 0, 0), 32'h0, 32'h0, SLVERR, "table window before ready");
    expect_write(seed_address(4), 32'h0000_4444, SLVERR, "SEED before ready");
    expect_write(table_address(1, 3, 8), 32'h1111_2222, SLVERR, "table window before ready");

    // Refused addresses and read-only registers
    expect_read(16'h0002, 32'h0, 32'h0, SLVERR, "unaligned address");
    expect_read(16'h0040, 32'h0, 32'h0, SLVERR, "unmapped register");
    expect_read(16'h2000, 32'h0, 32'h0, SLVERR, "unmapped block");
    expect_write(ADDR_ID, 32'h0, SLVERR, "write to ID");
    expect_write(ADDR_CONFIG, 32'h0, SLVERR, "write to CONFIG");
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, SLVERR, "write to STATUS");
    expect_write(ADDR_DROPPED, 32'hFFFF_FFFF, SLVERR, "write to DROPPED");
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID after a refused write");

    // Estimator registers once ready: strobes, floor and saturation, restored before the first window
    wait_status(STATUS_READY, 1'b1, 400, "start-up load");
    expect_read(ADDR_STATUS, 32'h1, 32'h7, OKAY, "STATUS once ready");
    axi_write_timed(ginv_address(4), 32'h0000_9000, 4'h3, 0, 0, 0, response);
    if (response !== SLVERR)
      fail("GINV write with a partial strobe accepted");
    expect_read(ginv_address(4), 32'h8000, 32'hFFFF_FFFF, OKAY, "GINV after a refused write");
    expect_write(ginv_address(4), 32'h0000_1000, OKAY, "GINV below the floor");
    expect_read(ginv_address(4), 32'h0000_4000, 32'hFFFF_FFFF, OKAY, "GINV raised to 16384");
    expect_write(cubic_address(7), 32'h7FFF_FFFF, OKAY, "CUBIC above 20 bits");
    expect_read(cubic_address(7), 32'h0007_FFFF, 32'hFFFF_FFFF, OKAY, "CUBIC saturated high");
    expect_write(cubic_address(7), 32'h8000_0000, OKAY, "CUBIC below 20 bits");
    expect_read(cubic_address(7), 32'hFFF8_0000, 32'hFFFF_FFFF, OKAY, "CUBIC saturated low");
    expect_write(cubic_address(7), 32'hFFF8_1234, OKAY, "CUBIC inside 20 bits");
    expect_read(cubic_address(7), 32'hFFF8_1234, 32'hFFFF_FFFF, OKAY, "CUBIC kept inside 20 bits");
    expect_write(ginv_address(4), 32'h8000, OKAY, "GINV restore");
    expect_write(cubic_address(7), 32'h0, OKAY, "CUBIC restore");

    // Settings that reach the tiles only with a load
    expect_write(seed_address(6), 32'hFFFF_FFFF, OKAY, "SEED write");
    expect_read(seed_address(6), 32'h7FFF_FFFF, 32'hFFFF_FFFF, OKAY, "SEED bit 31 reads 0");
    expect_write(seed_address(6), 32'h1 + 32'(256 * 6), OKAY, "SEED restore");
    expect_write(weight_address(11, 6), 32'h0000_8001, OKAY, "WEIGHT write");
    expect_read(weight_address(11, 6), 32'hFFFF_8001, 32'hFFFF_FFFF, OKAY, "WEIGHT reads sign-extended");
    axi_write_timed(weight_address(11, 6), 32'hAAAA_7F55, 4'b0001, 0, 0, 0, response);
    if (response !== OKAY)
      fail("WEIGHT byte write refused");
    expect_read(weight_address(11, 6), 32'hFFFF_8055, 32'hFFFF_FFFF, OKAY, "WEIGHT byte strobe");
    expect_write(weight_address(11, 7), 32'h0000_0001, SLVERR, "WEIGHT index 7");
    expect_read(weight_address(11, 7), 32'h0, 32'h0, SLVERR, "WEIGHT index 7 read");
    expect_write(weight_address(11, 6), 32'h0, OKAY, "WEIGHT restore");
    expect_write(delay_address(9), 32'h0000_002A, OKAY, "DELAY write");
    expect_read(delay_address(9), 32'h0000_002A, 32'hFFFF_FFFF, OKAY, "DELAY read back");
    expect_write(delay_address(9), 32'h1, OKAY, "DELAY restore");
    expect_write(ADDR_WINDOW, 32'd11, SLVERR, "WINDOW below 12");
    expect_write(ADDR_WINDOW, 32'd25, SLVERR, "WINDOW above 24");
    expect_write(ADDR_WINDOW, 32'd12, OKAY, "WINDOW rewritten with its value");
    expect_read(ADDR_WINDOW, 32'd12, 32'hFFFF_FFFF, OKAY, "WINDOW after refused writes");

    // Write every WINDOW value in range and read it back
    for (int value = 13; value <= 24; value++) begin
      expect_write(ADDR_WINDOW, 32'(value), OKAY, $sformatf("WINDOW %0d", value));
      expect_read(ADDR_WINDOW, 32'(value), 32'hFFFF_FFFF, OKAY, $sformatf("WINDOW %0d read back", value));
    end
    expect_write(ADDR_WINDOW, 32'hFFFF_FFED, OKAY, "WINDOW 13 with bits 31:5 set");
    expect_read(ADDR_WINDOW, 32'd13, 32'hFFFF_FFFF, OKAY, "WINDOW 13 with bits 31:5 read as 0");
    expect_write(ADDR_WINDOW, 32'd25, SLVERR, "WINDOW above 24 over 13");
    expect_read(ADDR_WINDOW, 32'd13, 32'hFFFF_FFFF, OKAY, "WINDOW kept after a refused write");
    expect_write(ADDR_WINDOW, WINDOW_RESET, OKAY, "WINDOW restore");
    $display("top bench: WINDOW values 13 to 24 read back by record %0d", record);
    read_between_writes();

    // Table window limits and a byte write into the SRAM
    expect_read(table_address(0, 2, dbc_pkg::SEGMENTS), 32'h0, 32'h0, SLVERR, "table entry beyond SEGMENTS");
    expect_write(table_address(1, 2, dbc_pkg::SEGMENTS + 2), 32'h0, SLVERR, "table write beyond SEGMENTS");
    axi_write_timed(table_address(1, 5, 20), 32'h1234_5678, 4'b0100, 0, 0, 0, response);
    if (response !== OKAY)
      fail("table byte write refused");
    expect_read(table_address(1, 5, 20), {nominal_entry(21)[15:8], 8'h34, nominal_entry(20)}, 32'hFFFF_FFFF, OKAY, "table byte strobe");
    expect_write(table_address(1, 5, 20), {nominal_entry(21), nominal_entry(20)}, OKAY, "table restore");

    // Settings and tables at their reset values
    expect_read(ADDR_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, OKAY, "CONTROL reset value");
    expect_read(ADDR_WINDOW, WINDOW_RESET, 32'hFFFF_FFFF, OKAY, "WINDOW reset value");
    for (int tile = 0; tile < 16; tile++) begin
      expect_read(seed_address(tile), 32'h1 + 32'(256 * tile), 32'hFFFF_FFFF, OKAY, $sformatf("SEED[%0d] reset value", tile));
      expect_read(delay_address(tile), 32'h1, 32'hFFFF_FFFF, OKAY, $sformatf("DELAY[%0d] reset value", tile));
      expect_read(weight_address(tile, tile % 7), 32'h0, 32'hFFFF_FFFF, OKAY, $sformatf("WEIGHT[%0d][%0d] reset value", tile, tile % 7));
    end
    for (int amplifier = 0; amplifier < 32; amplifier += 5) begin
      expect_read(ginv_address(amplifier), 32'h8000, 32'hFFFF_FFFF, OKAY, $sformatf("GINV[%0d] nominal", amplifier));
      expect_read(cubic_address(amplifier), 32'h0, 32'hFFFF_FFFF, OKAY, $sformatf("CUBIC[%0d] nominal", amplifier));
    end
    for (int entry = 0; entry < dbc_pkg::SEGMENTS; entry += 14)
      expect_read(table_address(entry % 2, entry % 16, entry), {nominal_entry(entry + 1), nominal_entry(entry)}, 32'hFFFF_FFFF, OKAY,
                  $sformatf("nominal table entry %0d", entry));

    // Channel orderings and back-pressure
    axi_write_timed(seed_address(2), 32'h0000_0201, 4'hF, 0, 3, 2, response);
    if (response !== OKAY)
      fail("write with data after address refused");
    axi_write_timed(seed_address(2), 32'h0000_0201, 4'hF, 4, 0, 0, response);
    if (response !== OKAY)
      fail("write with address after data refused");
    axi_read_timed(seed_address(2), 5, data, response);
    if (response !== OKAY || data !== 32'h201)
      fail($sformatf("read with rready late gave %h, %b", data, response));

    // A read and a write that wait together
    side_read_address = ADDR_ID;
    side_read_go = 1;
    axi_write(seed_address(3), 32'h0000_0301, second);
    wait (!side_read_go);
    other = side_read_data;
    response = side_read_response;
    if (second !== OKAY || response !== OKAY || other !== ID_VALUE)
      fail($sformatf("read and write together: write %b, read %b %h", second, response, other));

    // A write that arrives while a core-side read is in flight, so the port must hold it off until it is idle
    side_read_address = ginv_address(2);
    side_read_go = 1;
    repeat (3)
      @(posedge clk_reg);
    axi_write(seed_address(3), 32'h0000_0302, second);
    wait (!side_read_go);
    if (second !== OKAY || side_read_response !== OKAY || side_read_data !== 32'h8000)
      fail($sformatf("write behind a core-side read: write %b, read %b %h", second, side_read_response, side_read_data));
    expect_read(seed_address(3), 32'h0000_0302, 32'hFFFF_FFFF, OKAY, "SEED written behind a core-side read");


    stream_end = result_strobe(0) + 700;

    // A software load just before the first window end, so the rebuild must wait for it
    wait_record(result_strobe(0) - 200);
    expect_write(ADDR_CONTROL, 32'h0000_0003, OKAY, "software load before the window end");
    wait_record(result_strobe(0) + 16);
    expect_read(ADDR_STATUS, 32'h7, 32'h7, OKAY, "STATUS with the estimator busy during a software load");
    expect_write(ginv_address(4), 32'h0000_9000, SLVERR, "GINV write while busy");
    expect_write(cubic_address(4), 32'h0000_0100, SLVERR, "CUBIC write while busy");
    wait_status(STATUS_LOAD, 1'b0, 600, "software load before the rebuild");
    load_end = core_cycles;
    expect_read(ADDR_STATUS, 32'h3, 32'h7, OKAY, "STATUS with the rebuild after the software load");
    wait_status(STATUS_EST_BUSY, 1'b0, 600, "rebuild behind the software load");
    $display("top bench: the rebuild behind the software load ended %0d cycles after it", core_cycles - load_end);
    if (core_cycles - load_end < 16 * dbc_pkg::SEGMENTS)
      fail($sformatf("the rebuild ended %0d cycles after the software load, too soon for %0d table words", core_cycles - load_end, 16 * dbc_pkg::SEGMENTS));
    check_window(0, 0, 2, 2);
  endtask

  // Software loads of the case: WEIGHT, SEED and DELAY as the model has them, then the CONTROL write in the
  // model's record, so the samples and the next window's results check what the load sent. Only registers
  // that differ from their reset values are written, which fits the writes between core ready and the load.
  localparam logic [31:0] SOFTWARE_MAGIC = 32'hDBC7_50F7;
  localparam int LOAD_WORDS = 2 + 16 * 7 + 16 + 16;

  task automatic case_software_loads();
    int base;
    int loads;
    int load_record;
    logic [31:0] control;
    base = 3 + result_windows * window_words;
    if (results[base] !== SOFTWARE_MAGIC || base + 2 + int'(results[base + 1]) * LOAD_WORDS > RESULT_WORDS) begin
      fail("the results file has no software load list");
      return;
    end
    loads = int'(results[base + 1]);
    base += 2;
    for (int load = 0; load < loads; load++) begin
      load_record = int'(results[base]);
      control = results[base + 1];
      $display("top bench: settings of software load %0d from record %0d", load, record);
      for (int tile = 0; tile < 16; tile++) begin
        for (int index = 0; index < 7; index++)
          if (results[base + 2 + 7 * tile + index] != 32'h0)
            expect_write(weight_address(tile, index), results[base + 2 + 7 * tile + index], OKAY, $sformatf("WEIGHT[%0d][%0d] of the load", tile, index));
        if (results[base + 114 + tile] != 32'h1 + 32'(256 * tile))
          expect_write(seed_address(tile), results[base + 114 + tile], OKAY, $sformatf("SEED[%0d] of the load", tile));
        if (results[base + 130 + tile] != 32'h1)
          expect_write(delay_address(tile), results[base + 130 + tile], OKAY, $sformatf("DELAY[%0d] of the load", tile));
      end
      $display("top bench: settings written by record %0d", record);
      if (record >= load_record)
        fail($sformatf("settings writes ended in record %0d, the case starts its load in record %0d", record, load_record));
      wait_record(load_record);
      expect_write(ADDR_CONTROL, control, OKAY, "CONTROL write that starts the software load");
      wait_status(STATUS_LOAD, 1'b0, 600, "software load of the case");
      $display("top bench: software load %0d written in record %0d, done by record %0d", load, load_record, record);
      for (int tile = 0; tile < 16; tile++) begin
        expect_read(weight_address(tile, (tile + load) % 7), results[base + 2 + 7 * tile + (tile + load) % 7], 32'hFFFF_FFFF, OKAY,
                    $sformatf("WEIGHT[%0d][%0d] after the load", tile, (tile + load) % 7));
        if (tile % 5 == 0)
          expect_read(seed_address(tile), results[base + 114 + tile], 32'hFFFF_FFFF, OKAY, $sformatf("SEED[%0d] after the load", tile));
      end
      expect_read(ADDR_CONTROL, control & 32'h6, 32'hFFFF_FFFF, OKAY, "CONTROL after the software load");
      base += LOAD_WORDS;
    end
  endtask

  // Check that the port holds every ready and valid low at the next clk_reg edge. The last core falling edge
  // before a clk_reg edge is the one with clk_reg low.
  task automatic reg_edge_quiet(input string what);
    do
      @(negedge clk_core);
    while (clk_reg);
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
      fail($sformatf("%s: rst_reg_n %b, awready %b wready %b arready %b bvalid %b rvalid %b at the clk_reg edge of %0t",
                     what, rst_reg_n, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, $realtime + period_ns / 2.0));
    @(posedge clk_reg);
  endtask

  // A response held through rst_reg_n low for three clk_reg edges, then a new read. The master drops its
  // valids as the pin falls and leaves the reset with both readies high, so a response of the lost
  // transaction would be taken at once.
  localparam int REG_RESET_EDGES = 3;
  localparam int QUIET_EDGES = 3;

  task automatic held_response_reset(input bit write, input logic [15:0] address, input logic [31:0] data,
                                     input logic [15:0] next_address, input logic [31:0] next_data);
    string what;
    int waited;
    bit accepted;
    what = write ? $sformatf("write to %h held through a register reset", address) : $sformatf("read of %h held through a register reset", address);

    // Transaction up to a response that the master does not take
    reg_drive_point();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end
    else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end
    waited = 0;
    forever begin
      reg_late();
      accepted = write ? (s_axi_awready && s_axi_wready) : s_axi_arready;
      if (s_axi_bvalid || s_axi_rvalid)
        break;
      reg_drive_point();
      if (accepted) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("%s: no response after %0d cycles", what, AXI_TIMEOUT));
        return;
      end
    end
    if (write ? (!s_axi_bvalid || s_axi_bresp !== OKAY) : (!s_axi_rvalid || s_axi_rresp !== OKAY || s_axi_rdata !== data))
      fail($sformatf("%s: response bvalid %b %b, rvalid %b %b %h before the reset", what, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, s_axi_rdata));

    // Pin low between the edge that shows the response and the next, for three edges
    @(posedge clk_reg);
    #(period_ns * 3.0 / 8.0);
    $display("top bench: %s, rst_reg_n low in record %0d", what, record);
    reg_reset_hold = 1'b1;
    rst_reg_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    #(period_ns / 16.0);
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
      fail($sformatf("%s: bvalid %b rvalid %b, readies %b%b%b just after rst_reg_n fell", what, s_axi_bvalid, s_axi_rvalid,
                     s_axi_awready, s_axi_wready, s_axi_arready));
    for (int edge_index = 1; edge_index <= REG_RESET_EDGES; edge_index++)
      reg_edge_quiet($sformatf("%s, edge %0d with the pin low", what, edge_index));

    // Pin high between the third and the fourth edge, with the master ready for responses
    #(period_ns * 11.0 / 8.0);
    reg_reset_hold = 1'b0;
    rst_reg_n = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    for (int edge_index = 1; edge_index <= QUIET_EDGES; edge_index++)
      reg_edge_quiet($sformatf("%s, edge %0d after the pin rose", what, edge_index));

    // A new read straight away, and nothing else answered until its address is taken
    #(period_ns / 8.0);
    s_axi_araddr = next_address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    forever begin
      reg_late();
      if (s_axi_bvalid || s_axi_rvalid || s_axi_awready || s_axi_wready)
        fail($sformatf("%s: bvalid %b rvalid %b awready %b wready %b before the new read was accepted", what,
                       s_axi_bvalid, s_axi_rvalid, s_axi_awready, s_axi_wready));
      accepted = s_axi_arready;
      reg_drive_point();
      if (accepted)
        break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("%s: the read after the reset was not accepted", what));
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    waited = 0;
    forever begin
      reg_late();
      if (s_axi_rvalid)
        break;
      reg_drive_point();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("%s: no data for the read after the reset", what));
        break;
      end
    end
    if (s_axi_rvalid && (s_axi_rresp !== OKAY || s_axi_rdata !== next_data))
      fail($sformatf("%s: read of %h after the reset answered %b with %h, expected %h", what, next_address, s_axi_rresp, s_axi_rdata, next_data));
    $display("top bench: %s, read of %h after it answered %h in record %0d", what, next_address, s_axi_rdata, record);
    reg_drive_point();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Core-side read of WINDOW, with rst_core_n low for CORE_RESET_CYCLES from core cycle fall on (no reset if
  // fall is negative). Cycle 0 starts at the clk_reg edge before arvalid rises. The first cycle with rvalid
  // high comes back in answered.
  localparam int CORE_RESET_CYCLES = 8;

  task automatic read_across_core_reset(input int fall, output logic [31:0] data, output logic [1:0] response, output int answered);
    int cycle;
    bit ar_now;
    bit r_now;
    bit r_done;
    answered = -1;
    data = '0;
    response = 2'b11;
    r_done = 0;
    reg_drive_point();
    s_axi_araddr = ADDR_WINDOW;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    cycle = 0;
    while (!r_done || (fall >= 0 && cycle <= fall + CORE_RESET_CYCLES)) begin
      if (cycle == fall)
        rst_core_n = 1'b0;
      else if (fall >= 0 && cycle == fall + CORE_RESET_CYCLES)
        rst_core_n = 1'b1;

      // Sample the handshakes on the last falling edge before a clk_reg edge, the one with clk_reg low
      @(negedge clk_core);
      if (answered < 0 && s_axi_rvalid)
        answered = cycle;
      ar_now = !clk_reg && s_axi_arvalid && s_axi_arready;
      r_now = !clk_reg && s_axi_rvalid && s_axi_rready && !r_done;
      if (r_now) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
      end

      @(posedge clk_core);
      #(period_ns / 8.0);
      cycle++;
      if (ar_now)
        s_axi_arvalid = 1'b0;
      if (r_now) begin
        s_axi_rready = 1'b0;
        r_done = 1;
      end
      if (cycle > AXI_TIMEOUT) begin
        fail($sformatf("read of WINDOW with rst_core_n falling in cycle %0d: no data after %0d cycles", fall, AXI_TIMEOUT));
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        rst_core_n = 1'b1;
        return;
      end
    end
  endtask

  // Core resets that act from one clk_core edge before the edge that raises rvalid for a core-side read to one
  // edge after it, after the case's records. The read is timed alone first rather than taken from a latency
  // figure. A reset in that span can meet the core side's acknowledge high, and it must leave nothing that
  // answers the next access.
  task automatic core_reset_reads();
    logic [31:0] data;
    logic [1:0] response;
    int latency;
    int answered;

    // Drive rst_core_n from the bench only once the replay has let it go
    wait (replay_done);

    // Time the read alone
    expect_write(ADDR_WINDOW, 32'd13, OKAY, "WINDOW before the timed read");
    read_across_core_reset(-1, data, response, latency);
    $display("top bench: core-side read of WINDOW alone, rvalid in cycle %0d after the clk_reg edge that starts it", latency);
    if (response !== OKAY || data !== 32'd13 || latency < 4) begin
      fail($sformatf("timed read of WINDOW answered %b with %h, rvalid in cycle %0d", response, data, latency));
      return;
    end

    // Reset around that edge, then read WINDOW once the core is ready again
    for (int offset = -1; offset <= 1; offset++) begin
      expect_write(ADDR_WINDOW, 32'd13, OKAY, $sformatf("WINDOW before the core reset at rvalid edge %0d", offset));
      read_across_core_reset(latency + offset - 4, data, response, answered);
      $display("top bench: core reset acting at rvalid edge %0d, the read answered %s with %h, rvalid in cycle %0d", offset,
               response_name(response), data, answered);
      if (!(response === OKAY && data === 32'd13) && !(response === SLVERR && data === 32'd0))
        fail($sformatf("read of WINDOW met by a core reset at rvalid edge %0d answered %b with %h, expected OKAY with 0000000d or SLVERR with 0",
                       offset, response, data));
      wait_status(STATUS_READY, 1'b1, 600, $sformatf("start-up load after the core reset at rvalid edge %0d", offset));
      expect_read(ADDR_WINDOW, WINDOW_RESET, 32'hFFFF_FFFF, OKAY, $sformatf("WINDOW after the core reset at rvalid edge %0d", offset));
    end
  endtask

  // Test: each reset alone in mid-traffic (case top_reset), then core resets that meet a core-side read
  task automatic test_reset();
    logic [31:0] data;
    logic [1:0] response;
    int reg_low;
    int reg_high;
    int core_low;
    int core_high;
    int answered;

    // Where the case holds each reset
    reg_low = -1;
    reg_high = 0;
    core_low = -1;
    core_high = 0;
    for (int index = 1; index < record_count; index++) begin
      if (reg_low < 0 && !record_reg_reset_n(index))
        reg_low = index;
      if (reg_low >= 0 && reg_high == 0 && record_reg_reset_n(index))
        reg_high = index;
      if (core_low < 0 && !record_core_reset_n(index))
        core_low = index;
      if (core_low >= 0 && core_high == 0 && record_core_reset_n(index))
        core_high = index;
    end
    $display("top bench: rst_reg_n low in records %0d to %0d, rst_core_n low in records %0d to %0d", reg_low, reg_high - 1, core_low, core_high - 1);
    if (reg_low < 0 || core_low < 0 || reg_high <= reg_low || core_high <= core_low || reg_high > core_low) begin
      fail("the case does not hold rst_reg_n and then rst_core_n alone");
      return;
    end

    // Settings that a register reset must keep
    wait_status(STATUS_READY, 1'b1, 400, "start-up load");
    expect_write(seed_address(5), 32'h0765_4321, OKAY, "SEED before the register reset");
    expect_write(weight_address(9, 3), 32'h0000_FFF0, OKAY, "WEIGHT before the register reset");
    expect_write(delay_address(12), 32'h0000_002A, OKAY, "DELAY before the register reset");
    expect_write(ADDR_CONTROL, 32'h0000_0002, OKAY, "CONTROL before the register reset");

    // Short register resets from the bench, each with a response held
    held_response_reset(1'b0, ADDR_ID, ID_VALUE, ADDR_VERSION, VERSION_VALUE);
    held_response_reset(1'b1, seed_address(9), 32'h0135_7924, seed_address(9), 32'h0135_7924);
    held_response_reset(1'b0, delay_address(12), 32'h0000_002A, ADDR_ID, ID_VALUE);
    if (record >= reg_low - 40)
      fail($sformatf("the held responses ended in record %0d, too close to the case's register reset in record %0d", record, reg_low));

    // A read lost in the register reset, then an access in the first cycle after it
    wait_record(reg_low - 4);
    axi_read(delay_address(12), data, response);
    if (response !== LOST && (response !== OKAY || data !== 32'h2A))
      fail($sformatf("read at the register reset answered %b with %h", response, data));
    wait_record(reg_high - 2);
    expect_read(seed_address(5), 32'h0765_4321, 32'hFFFF_FFFF, OKAY, "SEED in the first cycle after the register reset");
    expect_read(weight_address(9, 3), 32'hFFFF_FFF0, 32'hFFFF_FFFF, OKAY, "WEIGHT after the register reset");
    expect_read(delay_address(12), 32'h0000_002A, 32'hFFFF_FFFF, OKAY, "DELAY after the register reset");
    expect_read(ADDR_CONTROL, 32'h0000_0002, 32'hFFFF_FFFF, OKAY, "CONTROL after the register reset");
    expect_read(ADDR_WINDOW, WINDOW_RESET, 32'hFFFF_FFFF, OKAY, "WINDOW after the register reset");
    expect_read(ADDR_STATUS, 32'h1, 32'h7, OKAY, "STATUS after the register reset");
    window_results(0, 2, 4);

    // A table read in flight at the core reset, then an access in the first cycle after it
    wait_record(core_low - 6);
    axi_read(table_address(0, 1, 4), data, response);
    answered = record;
    if (response === OKAY && answered > core_low + 4)
      fail($sformatf("table read answered OKAY in record %0d, after the core reset of record %0d acted", answered, core_low));
    else if (response !== OKAY && response !== SLVERR)
      fail($sformatf("table read at the core reset answered %b", response));
    wait_record(core_high - 2);
    expect_read(delay_address(7), 32'h0, 32'h0, SLVERR, "core-side read in the first cycle after the core reset");
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID after the core reset");
    expect_read(ADDR_STATUS, 32'h0, 32'h5, OKAY, "STATUS after the core reset");
    expect_read(ADDR_REALIGN, 32'h0, 32'hFFFF, OKAY, "REALIGN cleared by the core reset");
    expect_read(ADDR_DROPPED, 32'h0, 32'hFFFF, OKAY, "DROPPED cleared by the core reset");
    expect_write(ADDR_WINDOW, 32'd13, SLVERR, "WINDOW write while not ready");

    // Core settings back at their reset values, tables nominal
    wait_status(STATUS_READY, 1'b1, 400, "second start-up load");
    $display("top bench: core ready again at record %0d", record);
    expect_read(seed_address(5), 32'h501, 32'hFFFF_FFFF, OKAY, "SEED after the core reset");
    expect_read(weight_address(9, 3), 32'h0, 32'hFFFF_FFFF, OKAY, "WEIGHT after the core reset");
    expect_read(delay_address(12), 32'h1, 32'hFFFF_FFFF, OKAY, "DELAY after the core reset");
    expect_read(ADDR_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, OKAY, "CONTROL after the core reset");
    expect_read(ADDR_WINDOW, WINDOW_RESET, 32'hFFFF_FFFF, OKAY, "WINDOW after the core reset");
    for (int amplifier = 0; amplifier < 32; amplifier += 13) begin
      expect_read(ginv_address(amplifier), 32'h8000, 32'hFFFF_FFFF, OKAY, $sformatf("GINV[%0d] after the core reset", amplifier));
      expect_read(cubic_address(amplifier), 32'h0, 32'hFFFF_FFFF, OKAY, $sformatf("CUBIC[%0d] after the core reset", amplifier));
    end
    for (int entry = 0; entry < dbc_pkg::SEGMENTS; entry += 22)
      expect_read(table_address(entry % 2, (entry / 2) % 16, entry), {nominal_entry(entry + 1), nominal_entry(entry)}, 32'hFFFF_FFFF, OKAY,
                  $sformatf("nominal entry %0d after the core reset", entry));
    case_software_loads();
    for (int window = 1; window < result_windows; window++)
      window_results(window, 8, 16);
    core_reset_reads();
  endtask

  // Windows that the model drops: the record of each strobe, and whether a later strobe abandoned its collection
  localparam logic [31:0] DROPPED_MAGIC = 32'hDBC7_D0D5;
  localparam int DROPPED_MARGIN = 16;

  function automatic int dropped_base();
    int base;
    base = 3 + result_windows * window_words;
    if (results[base] !== SOFTWARE_MAGIC)
      return -1;
    base += 2 + int'(results[base + 1]) * LOAD_WORDS;
    if (base + 2 > RESULT_WORDS || results[base] !== DROPPED_MAGIC || base + 2 + 2 * int'(results[base + 1]) > RESULT_WORDS)
      return -1;
    return base;
  endfunction

  function automatic int dropped_windows();
    return dropped_base() < 0 ? 0 : int'(results[dropped_base() + 1]);
  endfunction

  function automatic int dropped_strobe(input int index);
    return int'(results[dropped_base() + 2 + 2 * index]);
  endfunction

  function automatic bit dropped_abandoned(input int index);
    return results[dropped_base() + 3 + 2 * index][0];
  endfunction

  // Read DROPPED and compare it with the windows the model drops before this record
  task automatic expect_dropped(input string what);
    int now;
    int count;
    now = record;
    count = 0;
    if (dropped_base() < 0) begin
      fail($sformatf("%s: the results file has no list of dropped windows", what));
      return;
    end
    for (int index = 0; index < dropped_windows(); index++) begin
      if (dropped_strobe(index) > now - DROPPED_MARGIN && dropped_strobe(index) < now + DROPPED_MARGIN)
        fail($sformatf("%s: DROPPED read in record %0d, next to the strobe of a dropped window in record %0d", what, now, dropped_strobe(index)));
      count += dropped_strobe(index) <= now - DROPPED_MARGIN;
    end
    $display("top bench: %s, the model drops %0d windows before record %0d", what, count, now);
    expect_read(ADDR_DROPPED, 32'(count), 32'hFFFF, OKAY, what);
  endtask

  // Last record of each group of SYSREF edges in the case, groups being more than 64 records apart
  localparam int SYSREF_GROUPS = 4;
  localparam int SYSREF_GAP = 64;
  int sysref_group_end [SYSREF_GROUPS];

  function automatic int sysref_groups();
    int groups;
    int last;
    groups = 0;
    last = -SYSREF_GAP - 1;
    for (int index = 1; index < record_count; index++) begin
      if (record_sysref(index) && !record_sysref(index - 1)) begin
        if (index - last > SYSREF_GAP)
          groups++;
        last = index;
        if (groups <= SYSREF_GROUPS)
          sysref_group_end[groups - 1] = index;
      end
    end
    return groups;
  endfunction

  // Test: queued software loads, then SYSREF edges every third cycle that end a window during the collection of
  // the one before, a held level, a pulse on the current phase and short windows that the estimator drops
  // (case top_sysref)
  task automatic test_sysref();
    int groups;
    int abandoned;
    int realign_before;

    groups = sysref_groups();
    $display("top bench: %0d groups of SYSREF edges, the last ending in record %0d", groups, groups > 0 ? sysref_group_end[(groups - 1) % SYSREF_GROUPS] : -1);
    if (groups != SYSREF_GROUPS || result_windows < 4) begin
      fail($sformatf("the case has %0d groups of SYSREF edges and %0d windows with results, the test needs %0d and 4", groups, result_windows, SYSREF_GROUPS));
      return;
    end

    abandoned = -1;
    for (int index = 0; index < dropped_windows(); index++)
      if (dropped_abandoned(index) && dropped_strobe(index) < result_strobe(0))
        abandoned = dropped_strobe(index);
    if (abandoned < 0) begin
      fail("the model abandons no window before the first solved one");
      return;
    end

    wait_status(STATUS_READY, 1'b1, 400, "start-up load");
    queued_loads();
    expect_write(ADDR_CONTROL, CONTROL_RESET, OKAY, "CONTROL restore");
    if (record >= abandoned - 100)
      fail($sformatf("the software loads ended in record %0d, too close to the first window end in record %0d", record, abandoned - 1));
    expect_dropped("DROPPED before the first window end");

    // The window that ends during the collection of the one before replaces it
    $display("top bench: the window with its strobe in record %0d ends in record %0d, during the collection of the one with its strobe in record %0d",
             result_strobe(0), result_strobe(0) - 1, abandoned);
    wait_record(result_strobe(0) + 16);
    wait_status(STATUS_EST_BUSY, 1'b0, 400, "rebuild of the window that replaced another");
    check_window(0, 0, 2, 0);
    check_window(0, 16, 2, 0);
    if (record >= result_strobe(1))
      fail($sformatf("estimator registers read until record %0d, after the next window ended in record %0d", record, result_strobe(1) - 1));
    check_window(0, 1, 0, 8);
    check_window(0, 30, 0, 8);
    expect_dropped("DROPPED after the window that replaced another");
    expect_read(ADDR_REALIGN, 32'(expected_realign), 32'hFFFF, OKAY, "REALIGN after the edges every third cycle");

    // The next window, collected after the replacement
    window_results(1, 8, 16);
    expect_dropped("DROPPED after the next window");
    realign_before = expected_realign;

    // A level held for five cycles acts once, a pulse on the current phase changes nothing
    wait_record(sysref_group_end[2] + 40);
    expect_read(ADDR_REALIGN, 32'(expected_realign), 32'hFFFF, OKAY, "REALIGN after the held level and the on-phase pulse");
    if (expected_realign != realign_before + 1)
      fail($sformatf("the bench counted %0d re-phasings for the held level and the on-phase pulse, planned 1", expected_realign - realign_before));
    expect_dropped("DROPPED before the burst");

    // Edges every 37 cycles make 16-multiblock windows of 592 cycles, most of which end while the estimator is busy
    wait_record(sysref_group_end[3] + 40);
    expect_read(ADDR_REALIGN, 32'(expected_realign), 32'hFFFF, OKAY, "REALIGN after the burst");
    expect_dropped("DROPPED after the burst");
    window_results(3, 8, 16);
    expect_dropped("DROPPED at the end");
  endtask

  // Multiblock phase from the specification, checked every cycle of the replay
  int mblk_phase;
  int next_phase;
  int phase_from;
  int expected_realign;
  logic sysref_before;
  logic valid_before;
  int framing_checks;

  task automatic check_framing(input int cycle);
    if (cycle >= phase_from) begin
      mblk_phase = next_phase;
      phase_from = MAX_RECORDS * 4;
    end
    if (!rst_core_n) begin
      expected_realign = 0;
      next_phase = cycle + 4;
      phase_from = cycle + 4;
    end
    else if (jesd_sysref && !sysref_before) begin
      if (((cycle + 2 - mblk_phase) % 256) != 0)
        expected_realign++;
      next_phase = cycle + 2;
      phase_from = cycle + 2;
    end
    sysref_before = jesd_sysref;
    framing_checks++;
    if (smp_valid && smp_mblk !== (((cycle - mblk_phase) % 256) == 0))
      fail($sformatf("cycle %0d: smp_mblk %b, the multiblock phase is cycle %0d", cycle, smp_mblk, mblk_phase));
    if (smp_valid && !valid_before && !smp_mblk)
      fail($sformatf("cycle %0d: smp_valid rose away from a multiblock boundary", cycle));
    valid_before = smp_valid;
  endtask

  initial begin
    errors = 0;
    report_limit = REPORT_LIMIT;
    record = 0;
    side_read_go = 0;
    reg_reset_hold = 0;
    reg_checks_on = 0;
    stream_started = 0;
    protocol_checks = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    // Start as if rst_core_n had been high
    core_pin_history = 4'b1111;
    core_reset_done = 1'b0;
    mblk_phase = 3;
    next_phase = 3;
    phase_from = MAX_RECORDS * 4;
    expected_realign = 0;
    sysref_before = 0;
    valid_before = 0;
    framing_checks = 0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    lane_code = '0;
    jesd_sysref = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    window_amplifiers = $test$plusargs("all_amplifiers") ? 32 : 8;
    if (!$value$plusargs("report=%d", report_limit))
      report_limit = REPORT_LIMIT;
    $display("top bench: test %s, core period %0.6f ns", test_name, period_ns);
    case_name = test_name == "reset" || test_name == "sysref" || test_name == "estwrite" ? test_name : "calib";
    void'(read_case(case_name));
    void'(read_results(case_name));
    if (test_name == "regmap")
      record_count = result_strobe(0) + 2800;
    stream_end = record_count;

    replay_go = 1;
    case (test_name)
      "workload": test_workload();
      "regmap": test_regmap();
      "reset": test_reset();
      "sysref": test_sysref();
      "estwrite": test_estwrite();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("top bench: test sequence done");
    wait (replay_done);

    check_stream(0, stream_end, test_name == "workload");
    $display("top bench: %0d AXI protocol cycles checked", protocol_checks);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("top bench: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(period_ns * (2 * record_count + 8000));
    $display("ERROR: watchdog expired at record %0d", record);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
