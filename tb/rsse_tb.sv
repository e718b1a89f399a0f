// Sequence estimator testbench

`timescale 1ns / 1ps

module rsse_tb;

  localparam int MAX_PAIRS = 32768;
  localparam int MAX_LOADS = 16;
  localparam int MISMATCH_LINES = 8;
  localparam int IDLE_LIMIT = 20000;
  localparam logic [127:0] FIELD_RESET = 128'h0000_205f_0000_0000_0000_0000_0000_0040;
  localparam int BLOCK0_PAIRS = 80;

  // First output latency, indexed by the first pair's edge after the release, modulo 4
  localparam int FIRST_OUTPUT_LATENCY [4] = '{1417, 1419, 1418, 1417};

  // Clocks and run settings
  real clk_period = 8.0;
  real ring_period = 50.0;
  real ring_phase = 3.1;
  bit ring_locked = 1'b0;
  string test = "";
  int seed = 1;
  bit stream_print = 1'b0;
  int gain_override = -1;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // Ports
  logic rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic [7:0] in_i0 = 8'd0;
  logic [7:0] in_q0 = 8'd0;
  logic [7:0] in_i1 = 8'd0;
  logic [7:0] in_q1 = 8'd0;
  wire in_ready;
  wire out_valid;
  logic out_ready = 1'b0;
  wire [3:0] out_point0;
  wire [7:0] out_i0;
  wire [7:0] out_q0;
  wire [3:0] out_point1;
  wire [7:0] out_i1;
  wire [7:0] out_q1;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  wire ring_in_ready;
  logic [7:0] ring_in_data = 8'd0;
  logic ring_in_load = 1'b0;
  wire ring_out_valid;
  logic ring_out_ready = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_load;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  wire [39:0] out_word = {out_point0, out_i0, out_q0, out_point1, out_i1, out_q1};
  wire [8:0] ring_out_beat = {ring_out_load, ring_out_data};

  rsse dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_i0(in_i0),
    .in_q0(in_q0),
    .in_i1(in_i1),
    .in_q1(in_q1),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_point0(out_point0),
    .out_i0(out_i0),
    .out_q0(out_q0),
    .out_point1(out_point1),
    .out_i1(out_i1),
    .out_q1(out_q1),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_in_load(ring_in_load),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .ring_out_load(ring_out_load),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Test case
  logic [31:0] meta_mem [0:7];
  logic [31:0] input_mem [0:MAX_PAIRS-1];
  logic [39:0] expected_mem [0:MAX_PAIRS-1];
  logic [143:0] load_mem [0:MAX_LOADS-1];
  logic [3:0] truth_mem [0:2*MAX_PAIRS-1];
  string case_name = "";
  int case_pairs = 0;
  int case_outputs = 0;
  int case_loads = 0;
  int case_allowed = 0;
  int case_blocks = 0;
  int case_first_counted = 0;
  int decided_outputs = 0;
  bit truth_check = 1'b0;

  // Run state
  bit finished = 1'b0;
  bit checking = 1'b0;
  int cycle = 0;
  int ring_cycle = 0;
  int last_activity = 0;
  int cycle_limit = 0;
  int core_release_cycle = -100;
  int release_wait = 0;
  int ring_release_cycle = -100;
  int unsigned in_draws = 32'h1;
  int unsigned out_draws = 32'h2;
  int unsigned ring_draws = 32'h3;

  // Input driver state
  bit in_enable = 1'b0;
  bit in_pending = 1'b0;
  bit in_random = 1'b0;
  int in_throttle = 0;
  int in_gap_left = 0;
  int in_next = 0;
  int in_limit = 0;
  int in_stall_left = 0;
  int first_offer = 0;
  int stream_first_cycle = -1;
  int stream_last_cycle = -1;
  int stream_pairs = 0;
  int ready_low_cycles = 0;
  int window_start = -1;
  int window_pairs = 0;
  int window_last_cycle = -1;

  // Output scoreboard state
  typedef enum {SCORE_EXACT, SCORE_DIFFER} score_mode_t;
  score_mode_t score_mode = SCORE_EXACT;
  bit out_hold = 1'b0;
  bit out_random = 1'b0;
  int out_count = 0;
  int mismatches = 0;
  int first_mismatch = -1;
  int differing_pairs = 0;
  int label_errors = 0;
  bit latency_open = 1'b0;
  bit latency_steady = 1'b0;
  int latency_checks = 0;

  // Ring driver and model state
  logic [8:0] ring_queue [$];
  logic [8:0] ring_expect [$];
  logic [8:0] ring_out_log [$];
  logic [7:0] ring_chain [16];
  bit ring_enable = 1'b0;
  bit ring_pending = 1'b0;
  bit ring_random = 1'b0;
  int ring_loads_taken = 0;
  int ring_beats_taken = 0;
  int ring_taken_cycle = 0;

  // Reporting
  function automatic void note(string text);
    if (!finished)
      $display("rsse_tb: [%0d] %s", cycle, text);
  endfunction

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  function automatic string symbol_text(logic [19:0] symbol);
    return $sformatf("(label %0d, i %0d, q %0d)", symbol[19:16], $signed(symbol[15:8]), $signed(symbol[7:0]));
  endfunction

  // Draw from one xorshift generator per driver, so that every simulator sees the same stalls
  function automatic int unsigned draw(ref int unsigned state, input int unsigned range);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % range;
  endfunction

  // Case files
  function automatic int count_words(string path);
    int handle;
    int words;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    words = 0;
    while ($fgets(line, handle) > 0) begin
      int position;
      position = 0;
      while (position < line.len() && (line[position] == " " || line[position] == "\t"))
        position++;
      if (position < line.len() && line[position] != "\n" && line[position] != "\r" && line[position] != "/")
        words++;
    end
    $fclose(handle);
    return words;
  endfunction

  task automatic read_words(string path, int wanted);
    int words;
    words = count_words(path);
    if (words < 0)
      fail($sformatf("cannot open %s", path));
    if (words != wanted)
      fail($sformatf("%s holds %0d words, meta.hex gives %0d", path, words, wanted));
  endtask

  task automatic load_case(string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    read_words({directory, "meta.hex"}, 8);
    if (finished)
      return;
    $readmemh({directory, "meta.hex"}, meta_mem);
    case_name = name;
    case_pairs = meta_mem[0];
    case_outputs = meta_mem[1];
    case_loads = meta_mem[2];
    case_allowed = meta_mem[3];
    case_blocks = meta_mem[5];
    case_first_counted = meta_mem[6];
    if (case_pairs < 80 || case_pairs > MAX_PAIRS || case_outputs > case_pairs || case_loads < 1 || case_loads > MAX_LOADS)
      fail($sformatf("case %s: meta.hex out of range (%0d pairs, %0d outputs, %0d loads)",
                     name, case_pairs, case_outputs, case_loads));
    if (finished)
      return;
    read_words({directory, "input.hex"}, case_pairs);
    read_words({directory, "expected.hex"}, case_outputs);
    read_words({directory, "loads.hex"}, case_loads);
    if (finished)
      return;
    $readmemh({directory, "input.hex"}, input_mem);
    $readmemh({directory, "expected.hex"}, expected_mem);
    $readmemh({directory, "loads.hex"}, load_mem);
    truth_check = meta_mem[3] != 32'hffff_ffff;
    if (truth_check) begin
      read_words({directory, "truth.hex"}, 2 * case_outputs);
      if (finished)
        return;
      $readmemh({directory, "truth.hex"}, truth_mem);
      if (case_first_counted >= case_blocks)
        fail($sformatf("case %s: label errors count from block %0d of %0d", name, case_first_counted, case_blocks));
    end
    if (load_mem[0][143:128] != 16'd0)
      fail($sformatf("case %s: the first load is for block %0d, not 0", name, load_mem[0][143:128]));
    for (int l = 1; l < case_loads; l++)
      if (load_mem[l][143:128] <= load_mem[l-1][143:128])
        fail($sformatf("case %s: loads are not in block order", name));

    // Every block whose symbol 128n + 159 arrives is decided and leaves
    decided_outputs = 64 * ((2 * case_pairs - 160) / 128 + 1);
    if (case_outputs > decided_outputs)
      fail($sformatf("case %s: %0d expected pairs, but only %0d can be decided", name, case_outputs, decided_outputs));
    note($sformatf("case %s: %0d blocks, %0d input pairs, %0d expected output pairs, %0d loads%s", name, case_blocks, case_pairs,
                   case_outputs, case_loads, truth_check ? $sformatf(", at most %0d label errors from block %0d", case_allowed,
                   case_first_counted) : ""));
    if (decided_outputs > case_outputs)
      note($sformatf("case %s: output pairs %0d to %0d are decided but have no expected values, so only their count is checked",
                     name, case_outputs, decided_outputs - 1));
  endtask

  function automatic logic [127:0] load_fields(int index);
    return load_mem[index][127:0];
  endfunction

  function automatic int load_block(int index);
    return int'(load_mem[index][143:128]);
  endfunction

  // Clock cycle counter, input monitor and output scoreboard
  always @(posedge clk) begin
    cycle++;
    if (cycle_limit > 0 && cycle > cycle_limit)
      fail($sformatf("watchdog: %0d cycles, %0d of %0d pairs in, %0d of %0d pairs out",
                     cycle, in_next, case_pairs, out_count, decided_outputs));
    if (checking && cycle - last_activity > IDLE_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles, %0d of %0d pairs in, %0d of %0d pairs out, in_ready %b, out_valid %b",
                     IDLE_LIMIT, in_next, case_pairs, out_count, decided_outputs, in_ready, out_valid));
    if (checking && rst_n) begin
      if (!test_mode && cycle <= core_release_cycle + 2 && in_ready === 1'b1)
        fail("in_ready is high within two cycles of the core reset's release");
      if (in_valid && !in_ready && stream_first_cycle >= 0 && in_next < in_limit)
        ready_low_cycles++;
      if (latency_open)
        watch_latency();
      if (in_valid && in_ready)
        take_input();
      if (out_valid && out_ready)
        take_output();
    end
  end

  task automatic take_input();
    in_pending = 1'b0;
    in_next++;
    stream_pairs++;
    if (stream_first_cycle < 0) begin
      stream_first_cycle = cycle;
      latency_open = 1'b1;
      latency_steady = !test_mode;
    end
    stream_last_cycle = cycle;
    if (window_start >= 0 && cycle >= window_start) begin
      window_pairs++;
      window_last_cycle = cycle;
    end
    last_activity = cycle;
  endtask

  // Time the first output pair of a stream whose block 0 came in without a gap
  task automatic watch_latency();
    int offset;
    int want;
    if (in_next < BLOCK0_PAIRS && !(in_valid && in_ready))
      latency_steady = 1'b0;
    if (!out_valid)
      return;
    latency_open = 1'b0;
    if (!latency_steady)
      return;
    offset = stream_first_cycle - core_release_cycle;
    want = FIRST_OUTPUT_LATENCY[offset % 4];
    latency_checks++;
    if (cycle - stream_first_cycle != want)
      fail($sformatf("first output pair offered %0d cycles after the first input pair, not %0d (first pair at edge %0d after the release)",
                     cycle - stream_first_cycle, want, offset));
    note($sformatf("first output pair offered %0d cycles after the first input pair, which came at edge %0d after the release",
                   cycle - stream_first_cycle, offset));
  endtask

  task automatic take_output();
    logic [39:0] want;
    last_activity = cycle;
    if (out_count >= decided_outputs) begin
      fail($sformatf("output pair %0d arrived, but only %0d pairs are decided from the %0d pairs sent",
                     out_count, decided_outputs, case_pairs));
    end else if (out_count < case_outputs) begin
      want = expected_mem[out_count];
      if (score_mode == SCORE_DIFFER) begin
        if (out_word !== want)
          differing_pairs++;
      end else if (out_word !== want) begin
        for (int lane = 0; lane < 2; lane++) begin
          logic [19:0] want_symbol;
          logic [19:0] got_symbol;
          want_symbol = lane == 0 ? want[39:20] : want[19:0];
          got_symbol = lane == 0 ? out_word[39:20] : out_word[19:0];
          if (got_symbol !== want_symbol) begin
            if (first_mismatch < 0)
              first_mismatch = 2 * out_count + lane;
            if (mismatches < MISMATCH_LINES)
              note($sformatf("mismatch at symbol %0d (block %0d): expected %s, got %s", 2 * out_count + lane,
                             (2 * out_count + lane) / 128, symbol_text(want_symbol), symbol_text(got_symbol)));
            mismatches++;
          end
        end
        if (mismatches >= MISMATCH_LINES)
          fail(mismatch_text());
      end
      if (truth_check && score_mode == SCORE_EXACT && 2 * out_count >= 128 * case_first_counted) begin
        if (out_point0 !== truth_mem[2 * out_count])
          label_errors++;
        if (out_point1 !== truth_mem[2 * out_count + 1])
          label_errors++;
      end
    end
    if (stream_print)
      $display("stream: %h %h %h %h %h %h", out_point0, out_i0, out_q0, out_point1, out_i1, out_q1);
    out_count++;
    if (out_count % 2048 == 0)
      note($sformatf("%0d output pairs, %0d input pairs", out_count, in_next));
  endtask

  function automatic string mismatch_text();
    return $sformatf("case %s: %0d output symbols differ, the first at symbol %0d", case_name, mismatches, first_mismatch);
  endfunction

  // Input driver: an offered pair stays until it is taken
  always @(negedge clk) begin
    if (!in_enable) begin
      in_valid <= 1'b0;
      in_pending = 1'b0;
    end else if (!in_pending) begin
      if (in_next < in_limit && !input_stalled()) begin
        {in_i0, in_q0, in_i1, in_q1} <= input_mem[in_next];
        in_valid <= 1'b1;
        in_pending = 1'b1;
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  function automatic bit input_stalled();
    // Hold the first pair for its chosen edge
    if (cycle < core_release_cycle + first_offer - 1)
      return 1'b1;
    if (in_throttle > 0) begin
      if (in_gap_left > 0) begin
        in_gap_left--;
        return 1'b1;
      end
      in_gap_left = in_throttle - 1;
    end
    if (!in_random)
      return 1'b0;
    if (in_stall_left > 0) begin
      in_stall_left--;
      return 1'b1;
    end
    if (draw(in_draws, 100) < 2) begin
      in_stall_left = 20 + draw(in_draws, 300);
      return 1'b1;
    end
    return draw(in_draws, 100) < 30;
  endfunction

  // Output ready driver
  int out_stall_left = 0;

  always @(negedge clk) begin
    if (out_hold) begin
      out_ready <= 1'b0;
    end else if (out_random) begin
      if (out_stall_left > 0) begin
        out_stall_left--;
        out_ready <= 1'b0;
      end else if (draw(out_draws, 100) < 2) begin
        out_stall_left = 20 + draw(out_draws, 400);
        out_ready <= 1'b0;
      end else begin
        out_ready <= draw(out_draws, 100) >= 35;
      end
    end else begin
      out_ready <= 1'b1;
    end
  end

  // Ring driver, monitor and chain model
  always @(negedge ring_clk) begin
    if (!ring_pending) begin
      if (ring_enable && ring_queue.size() > 0 && !(ring_random && draw(ring_draws, 100) < 30)) begin
        {ring_in_load, ring_in_data} <= ring_queue.pop_front();
        ring_in_valid <= 1'b1;
        ring_pending = 1'b1;
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
    ring_out_ready <= !ring_random || draw(ring_draws, 100) >= 40;
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (checking && ring_rst_n) begin
      if (ring_cycle <= ring_release_cycle + 2 && ring_in_ready === 1'b1)
        fail("ring_in_ready is high within two ring_clk cycles of the ring reset's release");
      if (ring_out_valid && ring_out_ready)
        take_ring_output();
      if (ring_in_valid && ring_in_ready)
        take_ring_input();
    end
  end

  task automatic take_ring_output();
    logic [8:0] want;
    last_activity = cycle;
    if (ring_expect.size() == 0)
      fail($sformatf("ring output beat %s 0x%02x with no beat sent for it", ring_out_load ? "load" : "data", ring_out_data));
    want = ring_expect.pop_front();
    if (ring_out_beat !== want)
      fail($sformatf("ring output beat is %s 0x%02x, the chain gives %s 0x%02x", ring_out_load ? "load" : "data",
                     ring_out_data, want[8] ? "load" : "data", want[7:0]));
    ring_out_log.push_back(ring_out_beat);
  endtask

  task automatic take_ring_input();
    ring_pending = 1'b0;
    ring_beats_taken++;
    ring_taken_cycle = ring_cycle;
    last_activity = cycle;
    if (ring_in_load) begin
      ring_expect.push_back({1'b1, ring_in_data});
      ring_loads_taken++;
    end else begin
      ring_expect.push_back({1'b0, ring_chain[15]});
      for (int p = 15; p > 0; p--)
        ring_chain[p] = ring_chain[p-1];
      ring_chain[0] = ring_in_data;
    end
  endtask

  function automatic void reset_ring_model();
    for (int p = 0; p < 16; p++)
      ring_chain[p] = FIELD_RESET[8*p +: 8];
    ring_expect.delete();
  endfunction

  // Protocol checks
  out_link_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
      out_valid && !out_ready |=> out_valid && $stable(out_word))
    else fail("out_valid fell or the output changed before out_ready");

  core_reset_quiet: assert property (@(posedge clk) disable iff (!checking)
      !rst_n |-> !in_ready && !out_valid)
    else fail("in_ready or out_valid is high during the core reset");

  core_known: assert property (@(posedge clk) disable iff (!checking)
      !$isunknown({in_ready, out_valid}))
    else fail("in_ready or out_valid is unknown");

  out_known: assert property (@(posedge clk) disable iff (!checking)
      out_valid |-> !$isunknown(out_word))
    else fail("an output pair holds unknown bits");

  ring_link_held: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !checking)
      ring_out_valid && !ring_out_ready |=> ring_out_valid && $stable(ring_out_beat))
    else fail("ring_out_valid fell or the ring output changed before ring_out_ready");

  ring_reset_quiet: assert property (@(posedge ring_clk) disable iff (!checking)
      !ring_rst_n |-> !ring_out_valid && !ring_in_ready)
    else fail("ring_in_ready or ring_out_valid is high during the ring reset");

  ring_known: assert property (@(posedge ring_clk) disable iff (!checking)
      !$isunknown({ring_in_ready, ring_out_valid}))
    else fail("ring_in_ready or ring_out_valid is unknown");

  ring_out_known: assert property (@(posedge ring_clk) disable iff (!checking)
      ring_out_valid |-> !$isunknown(ring_out_beat))
    else fail("a ring output beat holds unknown bits");

  // Control steps happen a quarter period after a rising edge, away from the drivers
  task automatic clk_quarter();
    @(posedge clk);
    #(clk_period / 4.0);
  endtask

  task automatic ring_quarter();
    @(posedge ring_clk);
    #(ring_period / 4.0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Ring transactions
  function automatic void queue_fields(logic [127:0] fields, logic [7:0] load_data);
    logic [127:0] written;
    written = fields;

    // Write another FREQ_GAIN where +freq_gain asks for one, to make a
    // revision comparison fail on purpose
    if (gain_override >= 0)
      written[119:112] = 8'(gain_override);
    for (int p = 15; p >= 0; p--)
      ring_queue.push_back({1'b0, written[8*p +: 8]});
    ring_queue.push_back({1'b1, load_data});
  endfunction

  task automatic wait_ring_idle();
    while (ring_queue.size() > 0 || ring_pending || ring_expect.size() > 0)
      @(posedge ring_clk);
  endtask

  task automatic load_ring(logic [127:0] fields, logic [7:0] load_data);
    int loads;
    loads = ring_loads_taken;
    queue_fields(fields, load_data);
    while (ring_loads_taken == loads)
      @(posedge ring_clk);
  endtask

  task automatic ring_reset(int ring_cycles);
    ring_quarter();
    ring_rst_n = 1'b0;
    reset_ring_model();
    note("ring reset asserted");
    wait_ring_cycles(ring_cycles);
    ring_quarter();
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
    note("ring reset released");
  endtask

  // Read back the chain with a second write of the same fields
  task automatic check_readback(logic [127:0] fields, logic [7:0] load_data);
    wait_ring_idle();
    ring_out_log.delete();
    queue_fields(fields, load_data);
    wait_ring_idle();
    if (ring_out_log.size() != 17)
      fail($sformatf("readback gave %0d ring beats, not 17", ring_out_log.size()));
    for (int p = 15; p >= 0; p--)
      if (ring_out_log[15 - p] !== {1'b0, fields[8*p +: 8]})
        fail($sformatf("readback of position %0d gave 0x%02x, loaded 0x%02x", p, ring_out_log[15 - p][7:0],
                       fields[8*p +: 8]));
    note("ring readback matches the 16 loaded fields");
  endtask

  // Core reset and streams
  task automatic start_stream();
    in_next = 0;
    in_limit = case_loads > 1 ? (128 * load_block(1) - 32) / 2 : case_pairs;
    out_count = 0;
    mismatches = 0;
    first_mismatch = -1;
    differing_pairs = 0;
    label_errors = 0;
    stream_first_cycle = -1;
    stream_last_cycle = -1;
    stream_pairs = 0;
    ready_low_cycles = 0;
    latency_open = 1'b0;
  endtask

  task automatic core_reset_assert();
    clk_quarter();
    rst_n = 1'b0;
    in_enable = 1'b0;
    note($sformatf("core reset asserted after %0d input and %0d output pairs", in_next, out_count));
  endtask

  // Offer the first pair in the first cycle after the release
  task automatic core_reset_release();
    int wait_start;
    start_stream();
    clk_quarter();
    rst_n = 1'b1;
    in_enable = 1'b1;
    core_release_cycle = cycle;
    wait_start = cycle;
    while (in_ready !== 1'b1)
      @(posedge clk);
    release_wait = cycle - wait_start;
    if (first_offer > 0 && release_wait + 2 >= first_offer)
      fail($sformatf("in_ready rose %0d cycles after the release, too late to offer the first pair at edge %0d", release_wait,
                     first_offer));
    if (test_mode)
      note($sformatf("core reset released in test mode, in_ready rose after %0d cycles", release_wait));
    else
      note($sformatf("core reset released, in_ready rose after %0d cycles", release_wait));
  endtask

  task automatic bring_up(logic [127:0] fields);
    reset_ring_model();
    wait_ring_cycles(3);
    wait_cycles(4);
    checking = 1'b1;
    last_activity = cycle;
    ring_quarter();
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
    ring_enable = 1'b1;
    queue_fields(fields, 8'h00);
    wait_ring_idle();
    note("fields loaded through the ring");
    core_reset_release();
  endtask

  // Hold the input before each later load's block, load, and let the copy settle
  task automatic stream_loads();
    for (int l = 1; l < case_loads; l++) begin
      int hold;
      hold = (128 * load_block(l) - 32) / 2;
      in_limit = hold;
      while (in_next < hold)
        @(posedge clk);
      note($sformatf("input held before block %0d, loading its fields", load_block(l)));
      load_ring(load_fields(l), 8'(l));
      wait_ring_cycles(40);
      in_limit = l + 1 < case_loads ? (128 * load_block(l + 1) - 32) / 2 : case_pairs;
    end
    in_limit = case_pairs;
  endtask

  task automatic wait_outputs(int count);
    while (out_count < count)
      @(posedge clk);
  endtask

  // Take every decided pair, then make sure nothing more comes
  task automatic finish_stream();
    while (in_next < case_pairs)
      @(posedge clk);
    wait_outputs(decided_outputs);
    wait_cycles(300);
    if (mismatches > 0)
      fail(mismatch_text());
    note($sformatf("case %s: all %0d output pairs match", case_name, out_count));
  endtask

  function automatic int per_kcycle(int pairs, int first, int last);
    if (pairs == 0 || last < first)
      return 0;
    return int'((64'(2 * pairs) * 1000) / 64'(last - first + 1));
  endfunction

  function automatic logic [127:0] altered(logic [127:0] fields);
    logic [127:0] result;
    result = fields;
    for (int p = 0; p < 12; p++)
      result[8*p +: 8] = fields[8*p +: 8] ^ 8'h11;
    return result;
  endfunction

  // Runs
  task automatic run_workload();
    int rate;
    load_case("workload");
    cycle_limit = case_pairs * 2 + 30000;
    bring_up(load_fields(0));
    stream_loads();
    finish_stream();
    rate = per_kcycle(stream_pairs, stream_first_cycle, stream_last_cycle);
    note($sformatf("%0d pairs accepted in %0d cycles, in_ready low in %0d of them", stream_pairs,
                   stream_last_cycle - stream_first_cycle + 1, ready_low_cycles));
    $display("FIGURE symbols_per_kcycle %0d", rate);
    if (latency_checks != 1)
      fail($sformatf("the first output latency was timed %0d times, not once", latency_checks));
    if (ready_low_cycles > 0)
      fail($sformatf("in_ready fell in %0d cycles of the sustained stream (%0d symbols per kcycle)", ready_low_cycles, rate));
  endtask

  task automatic run_stalls();
    load_case("short");
    cycle_limit = case_pairs * 8 + 40000;
    in_random = 1'b1;
    out_random = 1'b1;
    ring_random = 1'b1;
    bring_up(load_fields(0));
    stream_loads();
    finish_stream();
  endtask

  task automatic run_outstall();
    int accepted;
    int release_cycle;
    int rate;
    load_case("workload");
    cycle_limit = case_pairs * 2 + 40000;
    bring_up(load_fields(0));
    stream_loads();
    wait_outputs(3000);
    out_hold = 1'b1;
    accepted = in_next;
    note("out_ready held low");
    wait_cycles(6000);
    note($sformatf("out_ready released, %0d input pairs taken during the stall", in_next - accepted));
    out_hold = 1'b0;
    release_cycle = cycle;
    window_start = release_cycle + 3000;
    finish_stream();
    if (window_pairs < 2000)
      fail($sformatf("only %0d input pairs after the window start, too few to measure", window_pairs));
    rate = per_kcycle(window_pairs, window_start, window_last_cycle);
    note($sformatf("%0d pairs accepted from cycle %0d to %0d", window_pairs, window_start, window_last_cycle));
    $display("FIGURE symbols_per_kcycle_after_stall %0d", rate);
    if (rate < 2000)
      fail($sformatf("input rate after the stall is %0d symbols per kcycle, not 2000", rate));
  endtask

  task automatic run_core_reset();
    load_case("short");
    cycle_limit = case_pairs * 8 + 40000;
    in_throttle = 3;
    bring_up(load_fields(0));
    stream_loads();
    wait_outputs(32);
    core_reset_assert();
    if (in_next >= case_pairs)
      fail("the input had ended before the core reset");
    wait_cycles(20);
    in_throttle = 0;
    core_reset_release();
    note("stream restarted from symbol 0 with the fields kept");
    stream_loads();
    finish_stream();
    compare_release();
    time_first_output();

    // Stream the whole case once more on the free ring_clk
    core_reset_release();
    stream_loads();
    finish_stream();
    if (latency_checks != 7)
      fail($sformatf("the first output latency was timed %0d times, not 7", latency_checks));
  endtask

  // Start a stream at four successive edges after the release, one for each
  // row of the latency table, and reset again after the first output pair
  task automatic time_first_output();
    for (int offset = 61; offset <= 64; offset++) begin
      first_offer = offset;
      core_reset_release();
      wait_outputs(1);
      check_prefix();
      core_reset_assert();
      wait_cycles(4);
    end
    first_offer = 0;
  endtask

  // Release the core once through its reset synchronizer and once with
  // test_mode bypassing it. ring_clk is locked to clk meanwhile, so that the
  // copy takes the same time in both, and the synchronizer alone must then
  // account for exactly two cycles.
  task automatic compare_release();
    int waits [2];
    ring_locked = 1'b1;
    wait_ring_cycles(8);
    note("ring_clk locked to clk");
    for (int mode = 0; mode < 2; mode++) begin
      core_reset_assert();
      wait_cycles(4);
      test_mode = 1'(mode);
      wait_cycles(8);
      core_reset_release();
      waits[mode] = release_wait;
      wait_outputs(32);
      check_prefix();
    end
    if (waits[0] != waits[1] + 2)
      fail($sformatf("in_ready rose %0d cycles after the release through the synchronizer and %0d in test mode, not 2 cycles earlier",
                     waits[0], waits[1]));
    note($sformatf("the reset synchronizer holds the core for %0d cycles", waits[0] - waits[1]));

    // Return to functional mode and the free ring_clk
    core_reset_assert();
    wait_cycles(4);
    test_mode = 1'b0;
    ring_locked = 1'b0;
    wait_ring_cycles(4);
  endtask

  task automatic run_ring_reset();
    int beats;
    load_case("short");
    cycle_limit = case_pairs * 8 + 40000;
    bring_up(load_fields(0));
    stream_loads();
    while (in_next < 100)
      @(posedge clk);
    ring_reset(3);
    beats = ring_beats_taken;
    ring_out_log.delete();
    ring_queue.push_back({1'b0, load_fields(0)[127:120]});
    while (ring_beats_taken == beats)
      @(posedge ring_clk);
    note($sformatf("beat offered at the release taken %0d ring_clk cycles after it", ring_taken_cycle - ring_release_cycle));
    wait_ring_cycles(30);
    for (int p = 14; p >= 0; p--)
      ring_queue.push_back({1'b0, load_fields(0)[8*p +: 8]});
    ring_queue.push_back({1'b1, 8'h5a});
    wait_ring_idle();
    for (int p = 15; p >= 0; p--)
      if (ring_out_log[15 - p] !== {1'b0, FIELD_RESET[8*p +: 8]})
        fail($sformatf("after the ring reset position %0d read 0x%02x, not its reset value 0x%02x", p,
                       ring_out_log[15 - p][7:0], FIELD_RESET[8*p +: 8]));
    note("chain read back its reset values after the ring reset");
    check_readback(load_fields(0), 8'ha5);
    finish_stream();
  endtask

  task automatic run_ring_load();
    load_case("load");
    cycle_limit = case_pairs * 8 + 40000;
    bring_up(load_fields(0));
    stream_loads();
    finish_stream();
  endtask

  task automatic run_loop_gain();
    load_case("loop_gain");
    cycle_limit = case_pairs * 4 + 40000;
    note($sformatf("PHASE_GAIN %0d", load_fields(0)[111:104]));
    bring_up(load_fields(0));
    stream_loads();
    finish_stream();
  endtask

  // The output stall makes blocks 56 and later wait for their survivor
  // regions, so that each starts as soon as its region and its stored phase
  // allow, while the stored turns differ from those 32 blocks before.
  task automatic run_turns();
    load_case("turns");
    if (!truth_check)
      fail("case turns has no transmitted symbols to check against");
    cycle_limit = case_pairs * 4 + 40000;
    bring_up(load_fields(0));
    stream_loads();
    while (in_next < (128 * 44 - 32) / 2)
      @(posedge clk);
    out_hold = 1'b1;
    note("out_ready held low from block 44's first symbol");
    wait_cycles(3000);
    out_hold = 1'b0;
    note($sformatf("out_ready released after %0d input pairs", in_next));
    finish_stream();
    $display("FIGURE turns_label_errors %0d", label_errors);
    if (label_errors > case_allowed)
      fail($sformatf("%0d label errors against the transmitted symbols, at most %0d allowed", label_errors, case_allowed));
    note($sformatf("%0d label errors against the transmitted symbols, at most %0d allowed", label_errors, case_allowed));
  endtask

  task automatic run_startup();
    load_case("startup");
    cycle_limit = case_pairs * 4 + 40000;
    bring_up(load_fields(0));
    stream_loads();
    finish_stream();
    $display("FIGURE startup_label_errors %0d", label_errors);
    if (label_errors > case_allowed)
      fail($sformatf("%0d label errors against the transmitted symbols, at most %0d allowed", label_errors, case_allowed));
    note($sformatf("%0d label errors against the transmitted symbols, at most %0d allowed", label_errors, case_allowed));
  endtask

  // Judge the labels from the case's first counted block
  task automatic check_labels();
    if (!truth_check)
      fail($sformatf("case %s has no transmitted symbols to check against", case_name));
    $display("FIGURE %s_label_errors %0d", case_name, label_errors);
    if (label_errors > case_allowed)
      fail($sformatf("case %s: %0d label errors against the transmitted symbols from block %0d, at most %0d allowed",
                     case_name, label_errors, case_first_counted, case_allowed));
    note($sformatf("case %s: %0d label errors against the transmitted symbols from block %0d, at most %0d allowed",
                   case_name, label_errors, case_first_counted, case_allowed));
  endtask

  task automatic run_labels(string name);
    load_case(name);
    cycle_limit = case_pairs * 4 + 40000;
    bring_up(load_fields(0));
    stream_loads();
    finish_stream();
    check_labels();
  endtask

  // The sign-off takes twelve bench runs at most, so it gets the three
  // false-lock cases in one run, with a core reset and a ring load between
  // them. The core must be held in reset before the next case is read, or
  // the input driver would offer its pairs at once.
  task automatic run_false_lock();
    string names [3] = '{"signal_loss", "limit_2khz", "phase_step"};
    for (int c = 0; c < 3; c++) begin
      if (c == 0) begin
        load_case(names[c]);
        cycle_limit = case_pairs * 4 + 40000;
        bring_up(load_fields(0));
      end else begin
        core_reset_assert();
        load_case(names[c]);
        cycle_limit = cycle + case_pairs * 4 + 40000;
        load_ring(load_fields(0), 8'(c));
        wait_ring_cycles(40);
        core_reset_release();
      end
      stream_loads();
      finish_stream();
      check_labels();
    end
  endtask

  task automatic check_prefix();
    if (mismatches > 0)
      fail(mismatch_text());
    note($sformatf("first %0d output pairs match", out_count));
  endtask

  task automatic hold_at_block();
    in_limit = ((in_next * 2 + 32) / 128 + 1) * 64 - 16;
    if (in_limit > case_pairs)
      in_limit = case_pairs;
    while (in_next < in_limit)
      @(posedge clk);
  endtask

  task automatic run_copy_races();
    logic [127:0] fields;
    logic [127:0] other;
    load_case("short");
    if (case_loads != 1)
      fail("case short must have one load");
    cycle_limit = case_pairs * 24 + 60000;
    fields = load_fields(0);
    other = altered(fields);

    // Run on altered fields and make sure that they change the output
    in_throttle = 3;
    bring_up(other);
    score_mode = SCORE_DIFFER;
    wait_outputs(64);
    if (differing_pairs == 0)
      fail("the altered fields give the same output, so the races below cannot be told apart");
    note($sformatf("altered fields change %0d of %0d output pairs", differing_pairs, out_count));

    // Load twice during a core reset in mid-traffic
    core_reset_assert();
    if (in_next >= case_pairs)
      fail("the input had ended before the core reset");
    score_mode = SCORE_EXACT;
    in_throttle = 0;
    load_ring(other, 8'h01);
    load_ring(fields, 8'h02);
    wait_ring_cycles(40);
    core_reset_release();
    note("core started after two loads in reset");
    wait_outputs(64);
    check_prefix();

    // Core reset at several points of a copy, with the input held at a block boundary
    for (int delay = 3 + seed % 3; delay < 27; delay += 6) begin
      hold_at_block();
      load_ring(other, 8'h03);
      wait_ring_cycles(40);
      load_ring(fields, 8'h04);
      wait_cycles(delay);
      core_reset_assert();
      note($sformatf("core reset %0d cycles after the load beat", delay));
      wait_cycles(12);
      core_reset_release();
      wait_outputs(48);
      check_prefix();
    end

    // Ring resets during copies of the same fields, in mid-traffic
    core_reset_assert();
    wait_cycles(12);
    in_throttle = 2;
    core_reset_release();
    for (int race = 0; race < 3; race++) begin
      while (in_next < 150 + 200 * race)
        @(posedge clk);
      wait_ring_idle();
      load_ring(fields, 8'(8'h10 + race));
      wait_ring_cycles((race + seed) % 4);
      ring_reset(2);
      note($sformatf("ring reset %0d ring_clk cycles after the load beat", (race + seed) % 4 + 1));
      wait_ring_cycles(4);
    end
    load_ring(fields, 8'h20);
    finish_stream();

    // The copy handshake must still work after the races
    core_reset_assert();
    wait_cycles(12);
    core_reset_release();
    wait_outputs(64);
    check_prefix();
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("freq_gain=%d", gain_override));
    stream_print = $test$plusargs("stream");
    in_draws = 32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b) | 32'h1;
    out_draws = 32'h7f4a_7c15 ^ (32'(seed) * 32'hc2b2_ae35) | 32'h1;
    ring_draws = 32'h2545_f491 ^ (32'(seed) * 32'h27d4_eb2f) | 32'h1;
    ring_phase = 3.1 + 6.7 * real'(seed % 7);
    ring_period = 50.0 + 0.017 * real'(1 + seed % 3);
    reset_ring_model();

    // Assert both resets with an edge before the first clock edge, so that
    // asynchronous resets act at once from any start state
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever begin
          if (ring_locked) begin
            // One ring_clk cycle per clk cycle, rising 3/8 of a period after clk
            @(posedge clk);
            #(clk_period * 0.375);
            ring_clk = 1'b1;
            #(clk_period / 2.0);
            ring_clk = 1'b0;
          end else begin
            #(ring_period / 2.0);
            ring_clk = ~ring_clk;
          end
        end
      end
    join_none
    note($sformatf("test %s, seed %0d, clk %.3f ns, ring_clk %.3f ns at %.1f ns", test, seed, clk_period,
                   ring_period, ring_phase));
    if (gain_override >= 0)
      note($sformatf("every ring load writes FREQ_GAIN %0d (+freq_gain)", gain_override));
    case (test)
      "workload": run_workload();
      "stalls": run_stalls();
      "outstall": run_outstall();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "turns": run_turns();
      "ring_load": run_ring_load();
      "startup": run_startup();
      "loop_gain": run_loop_gain();
      "copy_races": run_copy_races();
      "signal_loss": run_labels("signal_loss");
      "limit_2khz": run_labels("limit_2khz");
      "phase_step": run_labels("phase_step");
      "false_lock": run_false_lock();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
