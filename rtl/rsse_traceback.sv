// Traceback and re-tracking

module rsse_traceback
  import rsse_engine_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               cycle_parity,

  input  logic               start_valid,
  input  logic               start_memory,
  input  logic        [1:0]  start_region,
  input  logic        [2:0]  start_tag,
  input  logic        [15:0] start_tap,
  input  logic        [15:0] start_next_tap,
  input  logic        [6:0]  start_inner,
  input  logic        [7:0]  start_gain,

  input  logic               entry_valid,
  input  logic               entry_memory,
  input  logic        [1:0]  entry_region,
  input  logic        [15:0] entry_phase [4],

  input  logic               end_valid,
  input  logic               end_memory,
  input  logic        [1:0]  end_region,
  input  logic        [1:0]  end_state,

  output logic        [1:0]  trace_read,
  output logic        [1:0]  trace_write,
  output logic        [8:0]  trace_address [2],
  output logic        [3:0]  trace_label [2],
  input  logic        [31:0] trace_data [2],

  output logic        [1:0]  retrack_read,
  output logic        [8:0]  retrack_address,
  input  logic        [31:0] retrack_data [2],

  input  logic        [1:0]  bank_room,
  output logic        [1:0]  bank_claim,
  output logic               symbol_valid,
  output logic               symbol_bank,
  output logic        [32:0] symbol_data,

  output logic               slip_valid,
  output logic        [1:0]  slip_value,

  output logic        [1:0]  region_free,
  output logic               busy
);

  // Per-region record, indexed by 3 * memory + region
  localparam int ENTRIES = 2 * SURVIVOR_REGIONS;

  typedef struct packed {
    logic [2:0]  tag;
    logic [15:0] tap;
    logic [15:0] next_tap;
    logic [6:0]  inner;
    logic [7:0]  gain;
  } record_t;

  record_t     record_block [ENTRIES];
  logic [15:0] record_phase [ENTRIES][4];
  logic [1:0]  record_state [ENTRIES];
  logic [3:0]  record_label [ENTRIES];
  logic [ENTRIES-1:0] ended;
  logic [ENTRIES-1:0] traced;

  logic [1:0]  trace_region [2];
  logic [1:0]  retrack_region [2];
  logic [1:0]  trace_done;
  logic [3:0]  trace_final_label [2];
  logic [1:0]  trace_start;
  logic [1:0]  retrack_start;

  function automatic logic [2:0] entry_index(input logic memory, input logic [1:0] region);
    return memory ? 3'(region) + 3'd3 : 3'(region);
  endfunction

  function automatic logic [8:0] region_base(input logic [1:0] region);
    return 9'(region) * 9'(SURVIVOR_REGION_WORDS);
  endfunction

  function automatic logic [1:0] next_region(input logic [1:0] region);
    return (region == 2'd2) ? 2'd0 : region + 2'd1;
  endfunction

  // Mark a false lock when the mean inner error passes a quarter of the inner coordinate
  function automatic logic [1:0] slip_decision(input logic signed [19:0] error, input logic [14:0] weight);
    logic signed [21:0] twice;
    logic signed [21:0] limit;
    twice = 22'(error) * 22'sd2;
    limit = 22'(signed'({1'b0, weight}));
    if (twice > limit)
      return 2'b01;
    else if (twice < -limit)
      return 2'b11;
    else
      return 2'b00;
  endfunction

  // Record the block as the trellis passes its events
  // Each record array has one gate for all its entries, because sign-off's
  // RTL reader keeps an array as a memory and maps it to registers only on
  // one write clock.
  logic record_block_clk;
  logic record_phase_clk;

  rsse_clock_gate u_record_block_gate (
    .clk      (clk),
    .enable   (start_valid),
    .scan_en  (scan_en),
    .gated_clk(record_block_clk)
  );

  rsse_clock_gate u_record_phase_gate (
    .clk      (clk),
    .enable   (entry_valid),
    .scan_en  (scan_en),
    .gated_clk(record_phase_clk)
  );

  always_ff @(posedge record_block_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_index(start_memory, start_region) == 3'(e)) begin
        record_block[e].tag <= start_tag;
        record_block[e].tap <= start_tap;
        record_block[e].next_tap <= start_next_tap;
        record_block[e].inner <= start_inner;
        record_block[e].gain <= start_gain;
      end
    end
  end

  always_ff @(posedge record_phase_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_index(entry_memory, entry_region) == 3'(e)) begin
        record_phase[e] <= entry_phase;
      end
    end
  end

  // Keep the best state and the label at step 31
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (end_valid && entry_index(end_memory, end_region) == 3'(e)) begin
        record_state[e] <= end_state;
      end
      for (int m = 0; m < 2; m++) begin
        if (trace_done[m] && entry_index(1'(m), trace_region[m]) == 3'(e)) begin
          record_label[e] <= trace_final_label[m];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended <= '0;
      traced <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int m = 0; m < 2; m++) begin
          if (trace_start[m] && entry_index(1'(m), trace_region[m]) == 3'(e)) begin
            ended[e] <= 1'b0;
          end
          if (trace_done[m] && entry_index(1'(m), trace_region[m]) == 3'(e)) begin
            traced[e] <= 1'b1;
          end
          if (retrack_start[m] && entry_index(1'(m), retrack_region[m]) == 3'(e)) begin
            traced[e] <= 1'b0;
          end
        end
        if (end_valid && entry_index(end_memory, end_region) == 3'(e)) begin
          ended[e] <= 1'b1;
        end
      end
    end
  end

  // Traceback, one context per survivor memory
  localparam int MARGIN_WORDS = LAST_STEP - LAST_DECIDED_STEP;
  localparam int DECIDED_WORDS = LAST_DECIDED_STEP - FIRST_KEPT_STEP;
  localparam int LAST_READ = MARGIN_WORDS + 2 * DECIDED_WORDS;

  for (genvar m = 0; m < 2; m++) begin : g_trace
    logic       active;
    logic [8:0] count;
    logic [7:0] read_offset;
    logic [8:0] base;
    logic       read_now;
    logic       read_last;
    logic       arrive;
    logic [7:0] offset_last;
    logic [7:0] offset_arrive;
    logic [1:0] state;
    logic [3:0] decision;
    logic [3:0] label;
    logic       write_back;
    logic [8:0] write_address;

    logic       region_ended;
    logic [1:0] region_state;
    logic       read_offset_load;
    logic       read_offset_clk;

    // Read the region's flags and best state
    always_comb begin
      region_ended = 1'b0;
      region_state = 2'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_index(1'(m), trace_region[m]) == 3'(e)) begin
          region_ended = ended[e];
          region_state = record_state[e];
        end
      end
    end

    assign trace_start[m] = !active && region_ended;
    assign base = region_base(trace_region[m]);

    // Read one word a cycle down to step 160, then every other cycle so that
    // each label can be written back in between
    assign read_now = active && (count < 9'(MARGIN_WORDS) || (!count[0] && count <= 9'(LAST_READ)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active <= 1'b0;
        trace_region[m] <= 2'd0;
        read_last <= 1'b0;
        arrive <= 1'b0;
        write_back <= 1'b0;
      end else begin
        if (trace_start[m]) begin
          active <= 1'b1;
        end else if (trace_done[m]) begin
          active <= 1'b0;
          trace_region[m] <= next_region(trace_region[m]);
        end
        read_last <= read_now;
        arrive <= read_last;
        write_back <= arrive && offset_arrive != 8'd0 && offset_arrive <= 8'(DECIDED_WORDS);
      end
    end

    // Step the read offset only on a start or a read
    assign read_offset_load = trace_start[m] || read_now;

    rsse_clock_gate u_read_offset_gate (
      .clk      (clk),
      .enable   (read_offset_load),
      .scan_en  (scan_en),
      .gated_clk(read_offset_clk)
    );

    always_ff @(posedge read_offset_clk) begin
      read_offset <= trace_start[m] ? 8'(LAST_STEP - FIRST_KEPT_STEP) : read_offset - 8'd1;
    end

    always_ff @(posedge clk) begin
      if (trace_start[m]) begin
        count <= 9'd0;
        state <= region_state;
      end else begin
        count <= count + 9'd1;
        if (arrive) begin
          state <= decision[3:2];
        end
      end
      offset_last <= read_offset;
      offset_arrive <= offset_last;
      trace_label[m] <= label;
      write_address <= base + 9'(offset_arrive);
    end

    // Follow the decision of the current state in the arriving word
    assign decision = trace_data[m][4*state +: 4];
    assign label = {state, decision[1:0]};
    assign trace_done[m] = arrive && offset_arrive == 8'd0;
    assign trace_final_label[m] = label;

    assign trace_read[m] = read_now;
    assign trace_write[m] = write_back;
    assign trace_address[m] = write_back ? write_address : base + 9'(read_offset);
  end

  // Re-tracking, two contexts on alternate cycles through one datapath
  typedef struct packed {
    logic [2:0]  tag;
    logic [1:0]  region;
    logic [15:0] tap;
    logic [15:0] next_tap;
    logic [6:0]  inner;
    logic [7:0]  gain;
  } block_t;

  logic               rr_active;
  logic        [7:0]  rr_next;
  logic               rr_pending;
  logic        [15:0] rr_phase;
  logic signed [8:0]  rr_isi_i;
  logic signed [8:0]  rr_isi_q;
  logic signed [19:0] rr_inner_error;
  logic        [14:0] rr_inner_weight;
  block_t             rr_block;

  logic               ru_active;
  logic        [7:0]  ru_next;
  logic               ru_pending;
  logic               ru_init;
  logic               ru_step_done;
  logic        [7:0]  ru_step;
  logic        [15:0] ru_phase;
  logic signed [8:0]  ru_isi_i;
  logic signed [8:0]  ru_isi_q;
  logic signed [9:0]  ru_rotated_i;
  logic signed [9:0]  ru_rotated_q;
  logic        [3:0]  ru_label;
  logic signed [16:0] ru_cross_i;
  logic signed [16:0] ru_cross_q;
  logic signed [19:0] ru_inner_error;
  logic        [14:0] ru_inner_weight;
  block_t             ru_block;

  // Rotate stage
  logic               context_rr;
  logic        [2:0]  start_index;
  logic               init;
  block_t             init_block;
  logic        [15:0] init_phase;
  logic        [3:0]  init_label;
  logic        [31:0] word;
  logic        [7:0]  request_step;
  logic        [1:0]  request_region;
  logic               request;
  logic signed [8:0]  negated_i;
  logic signed [8:0]  negated_q;
  logic signed [9:0]  rotated_i;
  logic signed [9:0]  rotated_q;
  logic signed [16:0] gain_product [4];
  logic               negative_i;
  logic               negative_q;
  logic        [1:0]  code_i;
  logic        [1:0]  code_q;
  logic signed [16:0] cross_i;
  logic signed [16:0] cross_q;

  // Start blocks strictly in their order, which alternates between the
  // memories, and let a block request words only once the block before it
  // has made its last request. Symbols of two blocks would otherwise mix in
  // the queues, and those of the later block could stand in front of the ones
  // that the merge waits for. The contexts sit on opposite parities, so the
  // change of block costs no cycle.
  logic next_memory;
  logic issuing_memory;

  logic        start_traced;
  record_t     start_block;
  logic [15:0] start_phases [4];
  logic [3:0]  start_label;

  assign context_rr = cycle_parity;
  assign start_index = entry_index(context_rr, retrack_region[context_rr]);

  // Read the record of the context's next region
  always_comb begin
    start_traced = 1'b0;
    start_block = '0;
    start_phases = '{default: 16'd0};
    start_label = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (start_index == 3'(e)) begin
        start_traced = traced[e];
        start_block = record_block[e];
        start_phases = record_phase[e];
        start_label = record_label[e];
      end
    end
  end

  assign init = !rr_active && start_traced && next_memory == context_rr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_memory <= 1'b0;
      issuing_memory <= 1'b0;
    end else begin
      if (init) begin
        next_memory <= !next_memory;
      end
      if (request && request_step == 8'(LAST_DECIDED_STEP)) begin
        issuing_memory <= !issuing_memory;
      end
    end
  end

  assign init_block.tag = start_block.tag;
  assign init_block.region = retrack_region[context_rr];
  assign init_block.tap = start_block.tap;
  assign init_block.next_tap = start_block.next_tap;
  assign init_block.inner = start_block.inner;
  assign init_block.gain = start_block.gain;
  assign init_label = start_label;
  assign init_phase = start_phases[init_label[3:2]];

  assign retrack_start[0] = init && !context_rr;
  assign retrack_start[1] = init && context_rr;

  // Request the next word while its symbol's bank has room
  assign request_step = init ? 8'(FIRST_DECIDED_STEP) : rr_next;
  assign request_region = init ? retrack_region[context_rr] : rr_block.region;
  assign request = (rr_active || init) && issuing_memory == context_rr
                && request_step <= 8'(LAST_DECIDED_STEP) && bank_room[request_step[0]];

  assign retrack_read[0] = request && !context_rr;
  assign retrack_read[1] = request && context_rr;
  assign retrack_address = region_base(request_region) + 9'(request_step) - 9'(FIRST_KEPT_STEP);
  assign bank_claim[0] = request && !request_step[0];
  assign bank_claim[1] = request && request_step[0];

  assign word = retrack_data[context_rr];
  assign negated_i = -9'(signed'(word[31:24]));
  assign negated_q = -9'(signed'(word[23:16]));

  rsse_trellis_rotate u_rotate (
    .sample_i   (word[31:24]),
    .sample_q   (word[23:16]),
    .negated_i  (negated_i),
    .negated_q  (negated_q),
    .phase_index(rr_phase[15:8]),
    .isi_i      (rr_isi_i),
    .isi_q      (rr_isi_q),
    .rotated_i  (rotated_i),
    .rotated_q  (rotated_q)
  );

  // Scale the decided point by the gain ahead of the update
  rsse_trellis_taps u_gain_taps (
    .value  ({1'b0, rr_block.gain}),
    .inner  (rr_block.inner),
    .product(gain_product)
  );

  assign {negative_i, code_i, negative_q, code_q} = point_code(word[3:0]);
  assign cross_i = negative_i ? -gain_product[code_i] : gain_product[code_i];
  assign cross_q = negative_q ? -gain_product[code_q] : gain_product[code_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ru_active <= 1'b0;
      ru_pending <= 1'b0;
      ru_init <= 1'b0;
      ru_step_done <= 1'b0;
    end else begin
      ru_active <= rr_active || init;
      ru_pending <= request;
      ru_init <= init;
      ru_step_done <= rr_active && rr_pending;
    end
  end

  always_ff @(posedge clk) begin
    ru_next <= request ? request_step + 8'd1 : request_step;
    ru_step <= rr_next - 8'd1;
    ru_phase <= init ? init_phase : rr_phase;
    ru_isi_i <= rr_isi_i;
    ru_isi_q <= rr_isi_q;
    ru_rotated_i <= (rr_active && rr_pending) ? rotated_i : 10'sd0;
    ru_rotated_q <= (rr_active && rr_pending) ? rotated_q : 10'sd0;
    ru_label <= init ? init_label : word[3:0];
    ru_cross_i <= (rr_active && rr_pending) ? cross_i : 17'sd0;
    ru_cross_q <= (rr_active && rr_pending) ? cross_q : 17'sd0;
    ru_inner_error <= init ? 20'sd0 : rr_inner_error;
    ru_inner_weight <= init ? 15'd0 : rr_inner_weight;
    ru_block <= init ? init_block : rr_block;
  end

  // Update stage
  logic               context_ru;
  logic        [7:0]  following_step;
  logic        [15:0] active_tap;
  logic signed [16:0] tap_i_product [4];
  logic signed [16:0] tap_q_product [4];
  logic signed [8:0]  isi_i;
  logic signed [8:0]  isi_q;
  logic signed [26:0] correction;
  logic        [26:0] phase_sum;
  logic               finished;
  logic               inner_point;
  logic signed [10:0] inner_term_i;
  logic signed [10:0] inner_term_q;
  logic signed [19:0] inner_error;
  logic        [14:0] inner_weight;

  assign context_ru = !cycle_parity;
  assign following_step = ru_init ? 8'(FIRST_DECIDED_STEP) : ru_step + 8'd1;
  assign active_tap = following_step >= 8'(NEXT_TAP_STEP) ? ru_block.next_tap : ru_block.tap;

  rsse_trellis_taps u_taps_i (
    .value  (9'(signed'(active_tap[15:8]))),
    .inner  (ru_block.inner),
    .product(tap_i_product)
  );

  rsse_trellis_taps u_taps_q (
    .value  (9'(signed'(active_tap[7:0]))),
    .inner  (ru_block.inner),
    .product(tap_q_product)
  );

  rsse_trellis_isi u_isi (
    .label        (ru_label),
    .tap_i_product(tap_i_product),
    .tap_q_product(tap_q_product),
    .isi_i        (isi_i),
    .isi_q        (isi_q)
  );

  // The phase error times the gain is zq * (ci * gain) - zi * (cq * gain)
  assign correction = 27'(ru_rotated_q) * 27'(ru_cross_i) - 27'(ru_rotated_i) * 27'(ru_cross_q);
  assign phase_sum = {ru_phase, 11'd0} + correction + 27'd1024;

  assign finished = ru_step_done && ru_step == 8'(LAST_DECIDED_STEP);

  // Sum the phase error of the decided inner points
  // For an inner point at (si, sq) * inner, E / inner is si * zq - sq * zi.
  assign inner_point = ru_step_done && ru_label[1:0] == 2'd0;
  assign inner_term_q = (ru_label[3:2] == 2'd0 || ru_label[3:2] == 2'd1) ? 11'(ru_rotated_q) : -11'(ru_rotated_q);
  assign inner_term_i = (ru_label[3:2] == 2'd0 || ru_label[3:2] == 2'd3) ? 11'(ru_rotated_i) : -11'(ru_rotated_i);
  assign inner_error = ru_inner_error + (inner_point ? 20'(inner_term_q) - 20'(inner_term_i) : 20'sd0);
  assign inner_weight = ru_inner_weight + (inner_point ? 15'(ru_block.inner) : 15'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_active <= 1'b0;
      rr_pending <= 1'b0;
      retrack_region[0] <= 2'd0;
      retrack_region[1] <= 2'd0;
      region_free <= 2'b00;
      symbol_valid <= 1'b0;
      slip_valid <= 1'b0;
    end else begin
      rr_active <= ru_active && !finished;
      rr_pending <= ru_pending;
      region_free[0] <= finished && !context_ru;
      region_free[1] <= finished && context_ru;
      if (finished) begin
        retrack_region[context_ru] <= next_region(retrack_region[context_ru]);
      end
      symbol_valid <= ru_step_done;
      slip_valid <= finished;
    end
  end

  always_ff @(posedge clk) begin
    rr_next <= ru_next;
    rr_phase <= phase_sum[26:11];
    rr_isi_i <= (ru_init || ru_step_done) ? isi_i : ru_isi_i;
    rr_isi_q <= (ru_init || ru_step_done) ? isi_q : ru_isi_q;
    rr_inner_error <= inner_error;
    rr_inner_weight <= inner_weight;
    rr_block <= ru_block;
    symbol_bank <= ru_step[0];
    slip_value <= slip_decision(inner_error, inner_weight);
    symbol_data <= {ru_block.tag, 6'((ru_step - 8'(FIRST_DECIDED_STEP)) >> 1), ru_label, ru_rotated_i, ru_rotated_q};
  end

  assign busy = |ended || |traced || rr_active || ru_active || slip_valid || g_trace[0].active || g_trace[1].active;

endmodule
