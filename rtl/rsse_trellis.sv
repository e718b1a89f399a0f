// Trellis of four interleaved blocks

module rsse_trellis
  import rsse_engine_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  output logic               cycle_parity,

  input  logic               start_valid,
  input  logic               start_parity,
  input  logic        [15:0] start_phase,
  input  logic        [15:0] start_tap,
  input  logic        [15:0] start_next_tap,
  input  logic        [6:0]  start_inner,
  input  logic        [7:0]  start_gain,
  input  logic        [2:0]  start_tag,
  input  logic        [2:0]  start_input_region,
  input  logic        [1:0]  start_survivor_region,
  output logic               start_take,

  output logic               input_read_even,
  output logic               input_read_odd,
  output logic        [8:0]  input_address,
  input  logic        [15:0] input_even_data,
  input  logic        [15:0] input_odd_data,

  output logic        [1:0]  survivor_write,
  output logic        [8:0]  survivor_address,
  output logic        [31:0] survivor_data,

  output logic               report_valid,
  output logic               report_late,
  output logic        [2:0]  report_tag,
  output logic        [15:0] report_phase,

  output logic               entry_valid,
  output logic               entry_memory,
  output logic        [1:0]  entry_region,
  output logic        [15:0] entry_phase [4],

  output logic               end_valid,
  output logic               end_memory,
  output logic        [1:0]  end_region,
  output logic        [1:0]  end_state,
  output logic        [15:0] end_phase
);

  // Block context that travels with its slot
  typedef struct packed {
    logic [7:0]  step;
    logic [2:0]  tag;
    logic [2:0]  input_region;
    logic [1:0]  survivor_region;
    logic [15:0] tap;
    logic [15:0] next_tap;
    logic [6:0]  inner;
    logic [7:0]  gain;
  } context_t;

  logic [1:0] slot_phase;

  logic               r_valid;
  context_t           r_context;
  logic        [15:0] r_phase [4];
  logic        [15:0] r_metric [4];
  logic signed [8:0]  r_isi_i [4];
  logic signed [8:0]  r_isi_q [4];
  logic        [1:0]  r_best;
  logic               r_done_entry;
  logic               r_done_late;
  logic               r_done_last;

  logic               s_valid;
  context_t           s_context;
  logic        [15:0] s_phase [4];
  logic        [15:0] s_metric [4];
  logic signed [9:0]  s_rotated_i [4];
  logic signed [9:0]  s_rotated_q [4];
  logic        [15:0] s_sample;

  logic               a_valid;
  context_t           a_context;
  logic        [15:0] a_phase [4];
  logic        [15:0] a_metric [4];
  logic        [18:0] a_energy [4];
  logic        [12:0] a_inner_energy;
  logic signed [16:0] a_projection [4][4];
  logic        [1:0]  a_choice [4][4];
  logic signed [16:0] a_error [4][4];
  logic        [15:0] a_sample;

  logic               u_valid;
  context_t           u_context;
  logic               u_init;
  logic        [15:0] u_phase [4];
  logic        [15:0] u_metric [4];
  logic signed [16:0] u_error [4];
  logic        [1:0]  u_choice [4];

  logic               load;
  context_t           load_context;
  logic        [15:0] load_phase;

  // Count the slot in the rotate stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 2'd0;
    end else begin
      slot_phase <= slot_phase + 2'd1;
    end
  end

  assign cycle_parity = slot_phase[0];

  // Rotate
  logic        [15:0] sample;
  logic signed [8:0]  negated_i;
  logic signed [8:0]  negated_q;
  logic signed [9:0]  rotated_i [4];
  logic signed [9:0]  rotated_q [4];

  assign sample = r_context.step[0] ? input_odd_data : input_even_data;
  assign negated_i = -9'(signed'(sample[15:8]));
  assign negated_q = -9'(signed'(sample[7:0]));

  for (genvar v = 0; v < 4; v++) begin : g_rotate
    rsse_trellis_rotate u_rotate (
      .sample_i   (sample[15:8]),
      .sample_q   (sample[7:0]),
      .negated_i  (negated_i),
      .negated_q  (negated_q),
      .phase_index(r_phase[v][15:8]),
      .isi_i      (r_isi_i[v]),
      .isi_q      (r_isi_q[v]),
      .rotated_i  (rotated_i[v]),
      .rotated_q  (rotated_q[v])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= r_valid;
    end
  end

  // Gate the slice registers on a slot in rotate
  // The stage registers hold for an empty slot, which is safe because every
  // use of them is qualified by the slot's valid bit.
  logic s_clk;

  rsse_clock_gate u_s_gate (
    .clk      (clk),
    .enable   (r_valid),
    .scan_en  (scan_en),
    .gated_clk(s_clk)
  );

  always_ff @(posedge s_clk) begin
    s_context <= r_context;
    s_phase <= r_phase;
    s_metric <= r_metric;
    s_rotated_i <= rotated_i;
    s_rotated_q <= rotated_q;
    s_sample <= sample;
  end

  // Slice
  logic        [12:0] inner_energy;
  logic signed [13:0] long_margin;
  logic signed [13:0] mid_margin;
  logic        [18:0] energy [4];
  logic signed [16:0] projection [4][4];
  logic [1:0]  choice [4][4];
  logic signed [16:0] error [4][4];

  // Margins of the outer radii over the inner one, halved
  assign inner_energy = s_context.inner * s_context.inner;
  assign long_margin = 14'sd4637 - $signed({1'b0, inner_energy});
  assign mid_margin = 14'sd4624 - $signed({1'b0, inner_energy});

  for (genvar v = 0; v < 4; v++) begin : g_slice
    rsse_trellis_slice u_slice (
      .rotated_i        (s_rotated_i[v]),
      .rotated_q        (s_rotated_q[v]),
      .inner            (s_context.inner),
      .long_margin      (long_margin),
      .mid_margin       (mid_margin),
      .energy           (energy[v]),
      .projection       (projection[v]),
      .choice           (choice[v]),
      .error            (error[v])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= s_valid;
    end
  end

  // Gate the select registers on a slot in slice
  logic a_clk;

  rsse_clock_gate u_a_gate (
    .clk      (clk),
    .enable   (s_valid),
    .scan_en  (scan_en),
    .gated_clk(a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_context <= s_context;
    a_phase <= s_phase;
    a_metric <= s_metric;
    a_energy <= energy;
    a_inner_energy <= inner_energy;
    a_projection <= projection;
    a_choice <= choice;
    a_error <= error;
    a_sample <= s_sample;
  end

  // Start a block in a free slot of its memory's parity
  assign start_take = start_valid && !s_valid && (start_parity == ~slot_phase[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
    end else begin
      load <= start_take;
    end
  end

  always_ff @(posedge clk) begin
    if (start_take) begin
      load_context.step <= 8'd0;
      load_context.tag <= start_tag;
      load_context.input_region <= start_input_region;
      load_context.survivor_region <= start_survivor_region;
      load_context.tap <= start_tap;
      load_context.next_tap <= start_next_tap;
      load_context.inner <= start_inner;
      load_context.gain <= start_gain;
      load_phase <= start_phase;
    end
  end

  // Read the sample of the slot's next step, two cycles before it rotates
  logic [7:0] next_step;
  logic [8:0] input_base;
  logic       read_next;

  assign next_step = start_take ? 8'd0 : s_context.step + 8'd1;
  assign input_base = start_take ? 9'(start_input_region) * 9'(INPUT_REGION_WORDS)
                    : 9'(s_context.input_region) * 9'(INPUT_REGION_WORDS);
  assign read_next = start_take || (s_valid && s_context.step != 8'(LAST_STEP));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_read_even <= 1'b0;
      input_read_odd <= 1'b0;
    end else begin
      input_read_even <= read_next && !next_step[0];
      input_read_odd <= read_next && next_step[0];
    end
  end

  always_ff @(posedge clk) begin
    input_address <= input_base + 9'(next_step[7:1]);
  end

  // Add, compare, select
  logic        [15:0] metric_out [4];
  logic        [1:0]  choice_out [4];
  logic signed [16:0] error_out [4];
  logic        [15:0] phase_out [4];
  logic        [1:0]  predecessor [4];
  logic        [15:0] decisions;

  for (genvar w = 0; w < 4; w++) begin : g_acs
    logic signed [16:0] state_projection [4];
    logic        [1:0]  state_choice [4];
    logic signed [16:0] state_error [4];

    for (genvar v = 0; v < 4; v++) begin : g_branch
      assign state_projection[v] = a_projection[v][w];
      assign state_choice[v] = a_choice[v][w];
      assign state_error[v] = a_error[v][w];
    end

    rsse_trellis_acs #(.STATE(2'(w))) u_acs (
      .metric       (a_metric),
      .energy       (a_energy),
      .inner_energy (a_inner_energy),
      .projection   (state_projection),
      .choice       (state_choice),
      .error        (state_error),
      .phase        (a_phase),
      .metric_out   (metric_out[w]),
      .choice_out   (choice_out[w]),
      .error_out    (error_out[w]),
      .phase_out    (phase_out[w]),
      .predecessor  (predecessor[w])
    );

    assign decisions[4*w+3:4*w] = {predecessor[w], choice_out[w]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
      u_init <= 1'b0;
      survivor_write <= 2'b00;
    end else begin
      u_valid <= a_valid || load;
      u_init <= load;
      survivor_write[0] <= a_valid && a_context.step >= 8'(FIRST_KEPT_STEP) && !slot_phase[0];
      survivor_write[1] <= a_valid && a_context.step >= 8'(FIRST_KEPT_STEP) && slot_phase[0];
    end
  end

  // Gate the update registers on a slot in select or a loaded block
  logic u_clk;

  rsse_clock_gate u_u_gate (
    .clk      (clk),
    .enable   (a_valid || load),
    .scan_en  (scan_en),
    .gated_clk(u_clk)
  );

  // A loaded block enters with zero error, so the update passes its start phase
  always_ff @(posedge u_clk) begin
    if (load) begin
      u_context <= load_context;
      for (int w = 0; w < 4; w++) begin
        u_phase[w] <= load_phase;
        u_metric[w] <= 16'd0;
        u_error[w] <= 17'sd0;
        u_choice[w] <= 2'd0;
      end
    end else begin
      u_context <= a_context;
      u_phase <= phase_out;
      u_metric <= metric_out;
      u_error <= error_out;
      u_choice <= choice_out;
    end
  end

  // Write the step's word on this memory's parity
  // Clock the word with the update registers, since a write needs a slot in
  // select.
  always_ff @(posedge u_clk) begin
    survivor_address <= 9'(a_context.survivor_region) * 9'(SURVIVOR_REGION_WORDS)
                      + 9'(a_context.step) - 9'(FIRST_KEPT_STEP);
    survivor_data <= {a_sample, decisions};
  end

  // Update
  logic        [7:0]  following_step;
  logic        [15:0] active_tap;
  logic signed [16:0] tap_i_product [4];
  logic signed [16:0] tap_q_product [4];
  logic signed [8:0]  gain;
  logic signed [8:0]  negated_gain;
  logic        [15:0] phase_next [4];
  logic signed [8:0]  isi_i [4];
  logic signed [8:0]  isi_q [4];
  logic        [1:0]  best;
  logic               last_step;

  assign following_step = u_init ? 8'd0 : u_context.step + 8'd1;
  assign active_tap = following_step >= 8'(NEXT_TAP_STEP) ? u_context.next_tap : u_context.tap;
  assign last_step = !u_init && u_context.step == 8'(LAST_STEP);

  rsse_trellis_taps u_taps_i (
    .value  (9'(signed'(active_tap[15:8]))),
    .inner  (u_context.inner),
    .product(tap_i_product)
  );

  rsse_trellis_taps u_taps_q (
    .value  (9'(signed'(active_tap[7:0]))),
    .inner  (u_context.inner),
    .product(tap_q_product)
  );

  assign gain = {1'b0, u_context.gain};
  assign negated_gain = -gain;

  for (genvar w = 0; w < 4; w++) begin : g_update
    logic signed [8:0] survivor_isi_i;
    logic signed [8:0] survivor_isi_q;

    rsse_trellis_update u_update (
      .phase       (u_phase[w]),
      .error       (u_error[w]),
      .negate      (error_negated(2'(w), u_choice[w])),
      .gain        (gain),
      .negated_gain(negated_gain),
      .phase_out   (phase_next[w])
    );

    rsse_trellis_isi u_isi (
      .label        ({2'(w), u_choice[w]}),
      .tap_i_product(tap_i_product),
      .tap_q_product(tap_q_product),
      .isi_i        (survivor_isi_i),
      .isi_q        (survivor_isi_q)
    );

    // The first step has no decided point behind it
    assign isi_i[w] = u_init ? 9'sd0 : survivor_isi_i;
    assign isi_q[w] = u_init ? 9'sd0 : survivor_isi_q;
  end

  rsse_trellis_best u_best (
    .metric(u_metric),
    .best  (best)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_done_entry <= 1'b0;
      r_done_late <= 1'b0;
      r_done_last <= 1'b0;
    end else begin
      r_valid <= u_valid && !last_step;
      r_done_entry <= u_valid && !u_init && u_context.step == 8'(FIRST_KEPT_STEP);
      r_done_late <= u_valid && !u_init && u_context.step == 8'(LAST_DECIDED_STEP);
      r_done_last <= u_valid && last_step;
    end
  end

  // Gate the rotate registers on a slot in update
  // The enable is u_valid rather than the next r_valid, because a block's
  // last step leaves no slot in rotate but its end outputs read them.
  logic r_clk;

  rsse_clock_gate u_r_gate (
    .clk      (clk),
    .enable   (u_valid),
    .scan_en  (scan_en),
    .gated_clk(r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_context <= u_context;
    r_context.step <= following_step;
    r_phase <= phase_next;
    r_metric <= u_metric;
    r_isi_i <= isi_i;
    r_isi_q <= isi_q;
    r_best <= best;
  end

  // Phase reports and block events
  assign report_valid = r_done_entry || r_done_late;
  assign report_late = r_done_late;
  assign report_tag = r_context.tag;
  assign report_phase = r_phase[r_best];

  assign entry_valid = r_done_entry;
  assign entry_memory = slot_phase[0];
  assign entry_region = r_context.survivor_region;
  assign entry_phase = r_phase;

  assign end_valid = r_done_last;
  assign end_memory = slot_phase[0];
  assign end_region = r_context.survivor_region;
  assign end_state = r_best;
  assign end_phase = r_phase[r_best];

endmodule
