// Lane tile testbench

module dbc_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_RECORDS = 12288;
  localparam int FLUSH_CYCLES = 32;
  localparam int LATENCY_SPEC = 15;
  localparam int LATENCY_SEARCH = 24;
  localparam int SEARCH_SAMPLES = 48;
  localparam int REPORT_LIMIT = 32;

  // Clock and run settings
  real period_ns;
  string test_name;
  string case_file;
  logic clk_core;

  // Tile ports
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic [3:0] tile_id;
  logic [18:0] code_in;
  logic [1:0] dither_out;
  logic [15:0] sample_out;
  logic [31:0] dn_in;
  logic [31:0] dn_out;
  logic [16:0] up_in;
  logic [16:0] up_out;
  logic strobe_in;
  logic strobe_out;

  dbc_tile dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tile_id(tile_id),
    .code_in(code_in),
    .dither_out(dither_out),
    .sample_out(sample_out),
    .dn_in(dn_in),
    .dn_out(dn_out),
    .up_in(up_in),
    .up_out(up_out),
    .strobe_in(strobe_in),
    .strobe_out(strobe_out)
  );

  // Vector records and what the tile did
  localparam int WORDS = 8;
  localparam logic [31:0] MAGIC = 32'hDBC7711E;
  logic [31:0] words [WORDS * (MAX_RECORDS + 1)];
  logic [15:0] seen_sample [MAX_RECORDS + FLUSH_CYCLES];
  logic [1:0] seen_dither [MAX_RECORDS + FLUSH_CYCLES];
  logic [16:0] seen_up [MAX_RECORDS + FLUSH_CYCLES];
  int record_count;
  int cycle;
  int errors;
  bit running;

  // Fields of one record
  function automatic logic [31:0] field(input int record, input int word);
    return words[WORDS * (record + 1) + word];
  endfunction

  function automatic logic record_rst_n(input int record);
    return field(record, 0)[31];
  endfunction

  function automatic logic record_strobe(input int record);
    return field(record, 0)[30];
  endfunction

  function automatic logic [18:0] record_code(input int record);
    return field(record, 0)[18:0];
  endfunction

  function automatic logic [31:0] record_dn(input int record);
    return field(record, 1);
  endfunction

  function automatic logic [16:0] record_up_in(input int record);
    return field(record, 2)[16:0];
  endfunction

  function automatic logic record_check_dither(input int record);
    return field(record, 3)[31];
  endfunction

  function automatic logic record_check_sample(input int record);
    return field(record, 3)[30];
  endfunction

  function automatic logic record_check_dn(input int record);
    return field(record, 3)[29];
  endfunction

  function automatic logic record_check_up(input int record);
    return field(record, 3)[28];
  endfunction

  function automatic logic record_check_strobe(input int record);
    return field(record, 3)[27];
  endfunction

  function automatic int record_alternatives(input int record);
    return int'(field(record, 3)[25:24]);
  endfunction

  function automatic logic [1:0] record_dither(input int record);
    return field(record, 3)[17:16];
  endfunction

  function automatic logic [15:0] record_sample(input int record);
    return field(record, 3)[15:0];
  endfunction

  function automatic logic [31:0] record_dn_out(input int record);
    return field(record, 4);
  endfunction

  function automatic logic record_strobe_out(input int record);
    return field(record, 5)[20];
  endfunction

  function automatic logic [16:0] record_up_out(input int record);
    return field(record, 5)[16:0];
  endfunction

  // Sample hits the expected one or an allowed alternative
  function automatic logic sample_ok(input int record, input logic [15:0] got);
    logic [15:0] alternative [3];
    alternative[0] = field(record, 6)[31:16];
    alternative[1] = field(record, 6)[15:0];
    alternative[2] = field(record, 7)[31:16];
    if (got == record_sample(record))
      return 1'b1;
    for (int index = 0; index < record_alternatives(record) && index < 3; index++) begin
      if (got == alternative[index])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR: %s", text);
  endfunction

  // Clock from the run's period
  initial begin
    period_ns = 0.941175;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0) clk_core = 1'b1;
      #(period_ns / 2.0) clk_core = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #1;
    #(period_ns * (record_count + 64 * FLUSH_CYCLES));
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // Chain registers and scan tie, every cycle
  int chain_checks;

  always @(posedge clk_core)
    chain_checks <= chain_checks + running;

  property chain_word_registered;
    @(posedge clk_core) disable iff (!running) rst_n |=> dn_out == $past(dn_in);
  endproperty

  property strobe_registered;
    @(posedge clk_core) disable iff (!running) rst_n |=> strobe_out == $past(strobe_in);
  endproperty

  assert property (chain_word_registered)
    else fail($sformatf("cycle %0d: dn_out %h is not the previous dn_in", cycle, dn_out));
  assert property (strobe_registered)
    else fail($sformatf("cycle %0d: strobe_out %b is not the previous strobe_in", cycle, strobe_out));

  // Apply one record of inputs
  task automatic drive(input int record);
    rst_n = record_rst_n(record);
    strobe_in = record_strobe(record);
    code_in = record_code(record);
    dn_in = record_dn(record);
    up_in = record_up_in(record);
  endtask

  // One cycle of directed chain traffic after the case, returning up_out of that cycle
  task automatic step(input logic [31:0] word, input logic strobe, output logic [16:0] up);
    @(posedge clk_core);
    #(period_ns / 8.0);
    dn_in = word;
    strobe_in = strobe;
    code_in = '0;
    up_in = '0;
    @(negedge clk_core);
    up = up_out;
    cycle++;
  endtask

  function automatic logic [31:0] command_word(input logic enable);
    return chain_word(3'd6, {22'd0, enable, 1'b0});
  endfunction

  // Correlation enable against the window strobe, from the documented timing: a command on dn_in in
  // cycle c switches the enable from cycle c + 2, the first code counted is that of cycle c - 10, and
  // a window whose aligned cycle A finds the enable low yields sixteen zero words.
  task automatic check_enable_window();
    localparam int ENABLE_AT = 4;
    localparam int FIRST_ALIGNED = ENABLE_AT + 100;
    localparam int SECOND_ALIGNED = FIRST_ALIGNED + 60;
    int position;
    logic [16:0] up;
    logic [16:0] first_words [16];
    logic [16:0] second_words [16];
    logic [31:0] word;
    logic strobe;
    int counted;
    int negative;
    logic signed [39:0] correlation;

    position = int'(tile_id[2:0]);
    negative = 0;
    for (int step_index = 0; step_index <= SECOND_ALIGNED + 16; step_index++) begin
      word = '0;
      if (step_index == 0)
        word = command_word(1'b0);
      else if (step_index == ENABLE_AT)
        word = command_word(1'b1);
      else if (step_index == SECOND_ALIGNED - 2)
        word = command_word(1'b0);
      strobe = step_index == FIRST_ALIGNED - 8 + position || step_index == SECOND_ALIGNED - 8 + position;
      step(word, strobe, up);
      if (step_index > FIRST_ALIGNED && step_index <= FIRST_ALIGNED + 16)
        first_words[step_index - FIRST_ALIGNED - 1] = up;
      if (step_index > SECOND_ALIGNED && step_index <= SECOND_ALIGNED + 16)
        second_words[step_index - SECOND_ALIGNED - 1] = up;
    end

    counted = int'({first_words[1][8:0], first_words[0][15:0]}) + int'({first_words[3][8:0], first_words[2][15:0]});
    for (int index = 0; index < 16; index++) begin
      if (!first_words[index][16] || !second_words[index][16])
        fail($sformatf("snapshot word %0d after the directed strobes is not valid", index));
      if (second_words[index][15:0] !== 16'h0)
        fail($sformatf("snapshot word %0d of a window that ends with correlation disabled is %h", index, second_words[index][15:0]));
    end
    for (int first = 4; first < 16; first += 3) begin
      correlation = {first_words[first + 2][7:0], first_words[first + 1][15:0], first_words[first][15:0]};
      if (first_words[first + 2][15:8] !== {8{first_words[first + 2][7]}})
        fail($sformatf("snapshot word %0d is not sign-extended: %h", first + 2, first_words[first + 2][15:0]));
      if (correlation > 40'sd32768 * counted || correlation < -40'sd32768 * counted)
        fail($sformatf("correlation in words %0d to %0d is %0d, beyond %0d terms of 16 bits", first, first + 2, correlation, counted));
      negative += correlation < 0;
    end
    if (counted != FIRST_ALIGNED - ENABLE_AT - 2)
      fail($sformatf("a window enabled %0d cycles before its aligned cycle counted %0d codes, expected %0d", FIRST_ALIGNED - ENABLE_AT, counted, FIRST_ALIGNED - ENABLE_AT - 2));
    $display("tile bench: directed window counted %0d codes (%0d negative correlations), the disabled one gave zero words", counted, negative);
  endtask

  // Reference arithmetic of the tile datapath, from the specification
  localparam int SEGMENTS = dbc_pkg::SEGMENTS;
  localparam int DITHER_A1 = 1536;
  localparam int DITHER_A2 = 3072;
  localparam int W1_NOMINAL [7] = '{8192, 8192, 16384, 32768, 65536, 131072, 262144};
  localparam int W2 [7] = '{512, 512, 1024, 2048, 4096, 8192, 16384};
  localparam int W3 [5] = '{1344, 2464, 4576, 8448, 15616};

  logic signed [15:0] reference_table1 [SEGMENTS];
  logic signed [15:0] reference_table2 [SEGMENTS];
  int reference_ginv1;
  int reference_ginv2;
  int reference_delta [7];
  int reference_delay1;
  int reference_delay2;

  function automatic longint floor_shift(input longint value, input int bits);
    return value >>> bits;
  endfunction

  function automatic longint saturate16(input longint value);
    return value > 32767 ? 32767 : value < -32768 ? -32768 : value;
  endfunction

  function automatic longint inverse(input longint y, input int amplifier);
    longint t;
    longint k;
    longint fraction;
    longint low;
    longint slope;
    longint v;
    logic signed [15:0] entry [SEGMENTS];
    entry = amplifier == 1 ? reference_table1 : reference_table2;
    t = (y + 32768) * SEGMENTS;
    k = t >> 16;
    fraction = (t >> 4) & 4095;
    low = entry[k];
    slope = k < SEGMENTS - 1 ? longint'(entry[k + 1]) - low : low - longint'(entry[k - 1]);
    v = low + floor_shift(slope * fraction, 12);
    return floor_shift(v * (amplifier == 1 ? reference_ginv1 : reference_ginv2), 16);
  endfunction

  function automatic longint amplitude(input logic [1:0] pair);
    return (pair[1] ? -1 : 1) * (pair[0] ? DITHER_A2 : DITHER_A1);
  endfunction

  // Sample of one code with its two dither pairs, and the two inverse outputs the correlator takes
  function automatic logic [15:0] reference_sample(input logic [18:0] code, input logic [1:0] pair1, input logic [1:0] pair2,
                                                   output longint u1, output longint u2);
    longint y1;
    longint y2;
    longint x;
    y2 = 0;
    for (int i = 0; i < 5; i++)
      y2 += code[i] ? W3[i] : -W3[i];
    u2 = inverse(y2, 2);
    y1 = 0;
    for (int i = 0; i < 7; i++)
      y1 += code[5 + i] ? W2[i] : -W2[i];
    y1 = saturate16(y1 + floor_shift(u2 - amplitude(pair2), 4));
    u1 = inverse(y1, 1);
    x = u1 - amplitude(pair1);
    for (int i = 0; i < 7; i++)
      x += (code[12 + i] ? 1 : -1) * longint'(W1_NOMINAL[i] + reference_delta[i]);
    return 16'(saturate16(floor_shift(x + 8, 4)));
  endfunction

  function automatic logic [31:0] chain_word(input logic [2:0] kind, input logic [23:0] payload);
    return {1'b1, 1'b0, tile_id[2:0], kind, payload};
  endfunction

  // Random tables, weights and delays, then four rounds of random codes, each with its own pair of inverse
  // gains. The gain patterns put the radix-4 triplets 001 and 011 under every digit of both multipliers.
  task automatic check_random_arithmetic();
    localparam logic [15:0] GAIN_PATTERNS [4] = '{16'h3333, 16'h6666, 16'hCCCC, 16'h9999};
    logic [16:0] up;

    for (int entry = 0; entry < SEGMENTS; entry++) begin
      reference_table1[entry] = 16'($urandom);
      reference_table2[entry] = 16'($urandom);
      step(chain_word(3'd0, {1'b0, 7'(entry), reference_table1[entry]}), 1'b0, up);
      step(chain_word(3'd1, {1'b0, 7'(entry), reference_table2[entry]}), 1'b0, up);
    end
    for (int i = 0; i < 7; i++) begin
      reference_delta[i] = int'($signed(16'($urandom)));
      step(chain_word(3'd3, {5'd0, 3'(i), 16'(reference_delta[i])}), 1'b0, up);
    end
    reference_delay1 = 1 + $urandom % 8;
    reference_delay2 = 1 + $urandom % 8;
    step(chain_word(3'd5, {18'd0, 3'(reference_delay2 - 1), 3'(reference_delay1 - 1)}), 1'b0, up);
    step(command_word(1'b1), 1'b0, up);
    for (int round = 0; round < 4; round++)
      check_random_round(GAIN_PATTERNS[round] ^ 16'($urandom & 32'h8000), GAIN_PATTERNS[(round + 1) % 4]);
  endtask

  // One round: set both gains, then random codes checked sample by sample and through one correlation
  // window that holds the codes from A' - 12 to A - 13
  task automatic check_random_round(input logic [15:0] gain1, input logic [15:0] gain2);
    localparam int CODES = 200;
    localparam int OPENING = 30;
    localparam int CLOSING = OPENING + 150;
    logic [16:0] up;
    logic [18:0] codes [CODES];
    logic [15:0] samples [CODES + 16];
    logic [1:0] dithers [CODES + 16];
    logic [16:0] words [16];
    logic [1:0] pair1;
    logic [1:0] pair2;
    longint u1;
    longint u2;
    longint counts [2];
    longint correlations [4];
    logic [15:0] expected_words [16];
    int position;
    int mismatches;
    logic [15:0] expected;

    position = int'(tile_id[2:0]);
    reference_ginv1 = int'(gain1);
    reference_ginv2 = int'(gain2);
    step(chain_word(3'd2, {7'd0, 1'b0, gain1}), 1'b0, up);
    step(chain_word(3'd2, {7'd0, 1'b1, gain2}), 1'b0, up);
    repeat (20)
      step('0, 1'b0, up);

    // Drive random codes and two strobes, keeping each cycle's dither, sample and upstream word
    for (int index = 0; index < CODES + 16; index++) begin
      @(posedge clk_core);
      #(period_ns / 8.0);
      dn_in = '0;
      strobe_in = index == OPENING - 8 + position || index == CLOSING - 8 + position;
      code_in = '0;
      if (index < CODES) begin
        codes[index] = 19'($urandom);
        code_in = codes[index];
      end
      @(negedge clk_core);
      samples[index] = sample_out;
      dithers[index] = dither_out;
      if (index > CLOSING && index <= CLOSING + 16)
        words[index - CLOSING - 1] = up_out;
      cycle++;
    end
    strobe_in = 1'b0;

    // Every sample, and the window's counts and correlations
    mismatches = 0;
    counts = '{0, 0};
    correlations = '{0, 0, 0, 0};
    for (int index = 8; index < CODES; index++) begin
      pair1 = dithers[index - reference_delay1];
      pair2 = dithers[index - reference_delay2];
      expected = reference_sample(codes[index], pair1, pair2, u1, u2);
      if (samples[index + LATENCY_SPEC] !== expected) begin
        mismatches++;
        fail($sformatf("random code %h (gains %h, %h): sample %h, the specification gives %h", codes[index], gain1, gain2, samples[index + LATENCY_SPEC], expected));
      end
      if (index >= OPENING - 12 && index <= CLOSING - 13) begin
        counts[pair1[0]]++;
        correlations[pair1[0]] += pair1[1] ? -saturate16(u1) : saturate16(u1);
        correlations[2 + pair2[0]] += pair2[1] ? -saturate16(u2) : saturate16(u2);
      end
    end
    for (int amplitude_index = 0; amplitude_index < 2; amplitude_index++) begin
      expected_words[2 * amplitude_index] = 16'(counts[amplitude_index]);
      expected_words[2 * amplitude_index + 1] = 16'(counts[amplitude_index] >> 16);
    end
    for (int index = 0; index < 4; index++) begin
      expected_words[4 + 3 * index] = 16'(correlations[index]);
      expected_words[5 + 3 * index] = 16'(correlations[index] >>> 16);
      expected_words[6 + 3 * index] = 16'(correlations[index] >>> 32);
    end
    for (int index = 0; index < 16; index++) begin
      if (words[index] !== {1'b1, expected_words[index]}) begin
        mismatches++;
        fail($sformatf("random window (gains %h, %h): snapshot word %0d is %h, the specification gives %h", gain1, gain2, index, words[index], {1'b1, expected_words[index]}));
      end
    end
    $display("tile bench: gains %h and %h, %0d random codes and a window of %0d against the reference arithmetic, %0d mismatches",
             gain1, gain2, CODES - 8, CLOSING - OPENING, mismatches);
  endtask

  // Latency that makes the first checked samples match
  function automatic int measure_latency(output int best_hits);
    int tried;
    int hits;
    best_hits = 0;
    for (int latency = 1; latency <= LATENCY_SEARCH; latency++) begin
      tried = 0;
      hits = 0;
      for (int record = 0; record < record_count && tried < SEARCH_SAMPLES; record++) begin
        if (record_check_sample(record) && record_alternatives(record) == 0) begin
          tried++;
          if (seen_sample[record + latency] == record_sample(record))
            hits++;
        end
      end
      if (hits > best_hits)
        best_hits = hits;
      if (tried > 0 && hits == tried)
        return latency;
    end
    return -1;
  endfunction

  initial begin
    int latency;
    int best_hits;
    int checked_samples;
    int either_samples;
    int checked_dither;
    int checked_up;
    int checked_chain;
    int run_start;
    int run_length;
    int best_start;
    int best_length;
    int best_correct;
    int correct;
    logic [15:0] got;

    errors = 0;
    cycle = 0;
    running = 0;
    chain_checks = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'h0;
    tile_id = 4'h0;
    code_in = '0;
    dn_in = '0;
    up_in = '0;
    strobe_in = 1'b0;

    // Read the case
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case_file = $sformatf("tests/cases/tile_%s.hex", test_name);
    for (int index = 0; index < WORDS * (MAX_RECORDS + 1); index++)
      words[index] = '0;
    $display("tile bench: test %s, period %0.6f ns, reading %s", test_name, period_ns, case_file);
    $readmemh(case_file, words);
    record_count = int'(words[1]);
    if (words[0] !== MAGIC || record_count <= 0 || record_count > MAX_RECORDS) begin
      $display("ERROR: %s is missing or its header is wrong (magic %h, %0d records)", case_file, words[0], record_count);
      $display("BENCH FAIL");
      $finish;
    end
    tile_id = words[2][3:0];
    $display("tile bench: %0d records, tile_id %h", record_count, tile_id);

    // Replay every record, then flush the pipeline
    running = 1;
    for (cycle = 0; cycle < record_count + FLUSH_CYCLES; cycle++) begin
      @(posedge clk_core);
      #(period_ns / 8.0);
      if (cycle < record_count)
        drive(cycle);
      else begin
        code_in = '0;
        dn_in = '0;
        up_in = '0;
        strobe_in = 1'b0;
      end
      @(negedge clk_core);
      seen_sample[cycle] = sample_out;
      seen_dither[cycle] = dither_out;
      seen_up[cycle] = up_out;
      if (cycle < record_count) begin
        if (record_check_dn(cycle) && dn_out !== record_dn_out(cycle))
          fail($sformatf("cycle %0d: dn_out %h, expected %h", cycle, dn_out, record_dn_out(cycle)));
        if (record_check_strobe(cycle) && strobe_out !== record_strobe_out(cycle))
          fail($sformatf("cycle %0d: strobe_out %b, expected %b", cycle, strobe_out, record_strobe_out(cycle)));
      end
      if (cycle % 2000 == 0)
        $display("tile bench: cycle %0d", cycle);
    end
    check_enable_window();
    check_random_arithmetic();
    running = 0;

    // Measure the latency from code_in to sample_out
    latency = measure_latency(best_hits);
    if (latency < 0) begin
      fail($sformatf("no latency from 1 to %0d cycles reproduces the first %0d samples (best %0d)", LATENCY_SEARCH, SEARCH_SAMPLES, best_hits));
      latency = LATENCY_SPEC;
    end
    else begin
      $display("FIGURE latency_cycles %0d", latency);
      if (latency != LATENCY_SPEC)
        fail($sformatf("latency is %0d cycles, the specification gives %0d", latency, LATENCY_SPEC));
    end

    // Check every sample at that latency
    checked_samples = 0;
    either_samples = 0;
    run_length = 0;
    run_start = 0;
    best_length = 0;
    best_start = 0;
    best_correct = 0;
    correct = 0;
    for (int record = 0; record < record_count; record++) begin
      if (record_check_sample(record)) begin
        got = seen_sample[record + latency];
        checked_samples++;
        either_samples += (record_alternatives(record) > 0);
        if (run_length == 0) begin
          run_start = record;
          correct = 0;
        end
        run_length++;
        if (sample_ok(record, got))
          correct++;
        else
          fail($sformatf("code of cycle %0d: sample %h at cycle %0d, expected %h (%0d alternatives)", record, got, record + latency, record_sample(record), record_alternatives(record)));
        if (run_length > best_length) begin
          best_length = run_length;
          best_start = run_start;
          best_correct = correct;
        end
      end
      else
        run_length = 0;
    end
    $display("tile bench: %0d samples checked (%0d with alternatives), longest stream %0d cycles from cycle %0d", checked_samples, either_samples, best_length, best_start);
    if (checked_samples == 0)
      fail("the case checks no sample");
    else
      $display("FIGURE samples_per_cycle %0.4f", real'(best_correct) / real'(best_length));

    // Check dither and upstream words in their own cycles
    checked_dither = 0;
    checked_up = 0;
    for (int record = 0; record < record_count; record++) begin
      if (record_check_dither(record)) begin
        checked_dither++;
        if (seen_dither[record] !== record_dither(record))
          fail($sformatf("cycle %0d: dither_out %b, expected %b", record, seen_dither[record], record_dither(record)));
      end
      if (record_check_up(record)) begin
        checked_up++;
        if (seen_up[record][16] !== record_up_out(record)[16])
          fail($sformatf("cycle %0d: up_out valid %b, expected %b", record, seen_up[record][16], record_up_out(record)[16]));
        else if (seen_up[record][16] && seen_up[record][15:0] !== record_up_out(record)[15:0])
          fail($sformatf("cycle %0d: up_out word %h, expected %h", record, seen_up[record][15:0], record_up_out(record)[15:0]));
      end
    end
    $display("tile bench: %0d dither outputs, %0d upstream words and %0d chain cycles checked", checked_dither, checked_up, chain_checks);
    if (checked_dither == 0)
      fail("the case checks no dither output");

    // Verdict
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("tile bench: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
