// Trellis engine

module rsse_engine
  import rsse_engine_pkg::*;
#(
  parameter int ENGINE = 0,
  parameter int ENGINES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             buf_write,
  input  logic [8:0]       buf_addr,
  input  logic [15:0]      buf_even,
  input  logic [15:0]      buf_odd,
  input  logic             block_valid,
  input  logic [2:0]       block_region,
  input  logic [2:0]       block_tag,
  input  logic             block_first,
  input  logic [47:0]      block_fields,
  input  logic [15:0]      block_extra,
  output logic             block_release,

  output logic             report_valid,
  output logic             report_late,
  output logic [2:0]       report_tag,
  output logic [15:0]      report_phase,
  input  logic             turn_valid,
  input  logic [2:0]       turn_engine,
  input  logic [1:0]       turn_value,
  output logic [1:0]       sym_valid,
  output logic [1:0][32:0] sym_data,
  input  logic [1:0]       sym_take
);

  localparam int QUEUE_DEPTH = 2;
  localparam int BANK_CREDITS = QUEUE_DEPTH + 1;
  localparam int PHASES = 8;
  localparam logic [15:0] SLIP_STEP = 16'd5461;

  logic engine_clk;
  logic engine_enable;
  logic engine_busy;
  logic turn_hit;

  // Input buffer writes, on the free-running clock
  logic        buffer_clk;
  logic        buffer_write;
  logic [8:0]  buffer_address;
  logic [15:0] buffer_even;
  logic [15:0] buffer_odd;

  rsse_clock_gate u_buffer_gate (
    .clk      (clk),
    .enable   (buf_write),
    .scan_en  (scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
    end else begin
      buffer_write <= buf_write;
    end
  end

  always_ff @(posedge buffer_clk) begin
    buffer_address <= buf_addr;
    buffer_even <= buf_even;
    buffer_odd <= buf_odd;
  end

  // Engine clock, running while the engine holds a block
  assign turn_hit = turn_valid && turn_engine == 3'(ENGINE);
  assign engine_enable = engine_busy || block_valid || turn_hit;

  rsse_clock_gate u_engine_gate (
    .clk      (clk),
    .enable   (engine_enable),
    .scan_en  (scan_en),
    .gated_clk(engine_clk)
  );

  // Blocks waiting in the input buffers
  typedef struct packed {
    logic [2:0]  tag;
    logic        first;
    logic [15:0] tap;
    logic [15:0] next_tap;
    logic [6:0]  inner;
    logic [7:0]  gain;
    logic [7:0]  initial_phase;
  } waiting_t;

  logic [INPUT_REGIONS-1:0] waiting;
  waiting_t    waiting_block [INPUT_REGIONS];
  waiting_t    head_block;
  logic        head_waiting;
  logic [2:0]  head;
  logic [2:0]  block_count;
  logic [15:0] inner_scaled;

  logic        start_valid;
  logic        start_take;
  logic        start_parity;
  logic [15:0] start_phase;
  logic [1:0]  start_survivor_region;
  logic [2:0]  phase_index;
  logic        phase_known;

  // Scale the ring ratio to the inner coordinate
  assign inner_scaled = 16'(block_fields[15:8]) * 16'd68 + 16'd128;

  // Gate the region records on a new block
  // The records share one gate, because sign-off's RTL reader keeps an array
  // as a memory and maps it to registers only on one write clock.
  logic waiting_clk;

  rsse_clock_gate u_waiting_gate (
    .clk      (engine_clk),
    .enable   (block_valid),
    .scan_en  (scan_en),
    .gated_clk(waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    for (int r = 0; r < INPUT_REGIONS; r++) begin
      if (block_region == 3'(r)) begin
        waiting_block[r].tag <= block_tag;
        waiting_block[r].first <= block_first;
        waiting_block[r].tap <= block_fields[47:32];
        waiting_block[r].next_tap <= block_fields[31:16];
        waiting_block[r].inner <= inner_scaled[14:8];
        waiting_block[r].gain <= block_fields[7:0];
        waiting_block[r].initial_phase <= block_extra[7:0];
      end
    end
  end

  // Read the oldest block
  always_comb begin
    head_block = '0;
    head_waiting = 1'b0;
    for (int r = 0; r < INPUT_REGIONS; r++) begin
      if (head == 3'(r)) begin
        head_block = waiting_block[r];
        head_waiting = waiting[r];
      end
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      head <= 3'd0;
      block_count <= 3'd0;
    end else begin
      for (int r = 0; r < INPUT_REGIONS; r++) begin
        if (block_valid && block_region == 3'(r)) begin
          waiting[r] <= 1'b1;
        end else if (start_take && head == 3'(r)) begin
          waiting[r] <= 1'b0;
        end
      end
      if (start_take) begin
        head <= (head == 3'(INPUT_REGIONS - 1)) ? 3'd0 : head + 3'd1;
        block_count <= block_count + 3'd1;
      end
    end
  end

  // Aligned final phases, kept for the block 6 places later
  logic [15:0]       final_phase [PHASES];
  logic [1:0]        turn [PHASES];
  logic [1:0]        slip [PHASES];
  logic [PHASES-1:0] final_known;
  logic [PHASES-1:0] turn_known;
  logic [PHASES-1:0] slip_known;
  logic [2:0]        final_pointer;
  logic [2:0]        turn_pointer;
  logic [2:0]        slip_pointer;
  logic              slip_valid;
  logic [1:0]        slip_value;
  logic [15:0]       slip_offset;

  logic              end_valid;
  logic              end_memory;
  logic [1:0]        end_region;
  logic [1:0]        end_state;
  logic [15:0]       end_phase;

  assign phase_index = block_count + 3'd2;
  assign phase_known = final_known[phase_index] && turn_known[phase_index] && slip_known[phase_index];

  // Gate the final phases on the end of a block
  logic final_clk;

  rsse_clock_gate u_final_gate (
    .clk      (engine_clk),
    .enable   (end_valid),
    .scan_en  (scan_en),
    .gated_clk(final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_phase[final_pointer] <= end_phase;
  end

  always_ff @(posedge engine_clk) begin
    if (turn_hit) begin
      turn[turn_pointer] <= turn_value;
    end
    if (slip_valid) begin
      slip[slip_pointer] <= slip_value;
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      final_known <= '0;
      turn_known <= '0;
      slip_known <= '0;
      final_pointer <= 3'd0;
      turn_pointer <= 3'd0;
      slip_pointer <= 3'd0;
    end else begin
      for (int e = 0; e < PHASES; e++) begin
        if (end_valid && final_pointer == 3'(e)) begin
          final_known[e] <= 1'b1;
        end else if (start_take && !head_block.first && phase_index == 3'(e)) begin
          final_known[e] <= 1'b0;
        end
        if (turn_hit && turn_pointer == 3'(e)) begin
          turn_known[e] <= 1'b1;
        end else if (start_take && !head_block.first && phase_index == 3'(e)) begin
          turn_known[e] <= 1'b0;
        end
        if (slip_valid && slip_pointer == 3'(e)) begin
          slip_known[e] <= 1'b1;
        end else if (start_take && !head_block.first && phase_index == 3'(e)) begin
          slip_known[e] <= 1'b0;
        end
      end
      if (end_valid) begin
        final_pointer <= final_pointer + 3'd1;
      end
      if (turn_hit) begin
        turn_pointer <= turn_pointer + 3'd1;
      end
      if (slip_valid) begin
        slip_pointer <= slip_pointer + 3'd1;
      end
    end
  end

  // Survivor regions, three per memory in turn
  logic [1:0] survivor_next [2];
  logic [1:0] survivor_used [2];
  logic [1:0] region_free;

  assign start_parity = block_count[0];
  assign start_survivor_region = survivor_next[start_parity];

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_next[0] <= 2'd0;
      survivor_next[1] <= 2'd0;
      survivor_used[0] <= 2'd0;
      survivor_used[1] <= 2'd0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (start_take && start_parity == 1'(m)) begin
          survivor_next[m] <= (survivor_next[m] == 2'd2) ? 2'd0 : survivor_next[m] + 2'd1;
        end
        survivor_used[m] <= survivor_used[m] + ((start_take && start_parity == 1'(m)) ? 2'd1 : 2'd0)
                          - (region_free[m] ? 2'd1 : 2'd0);
      end
    end
  end

  // Start the oldest block once its start phase and a survivor region are ready
  assign start_valid = head_waiting && (head_block.first || phase_known)
                    && survivor_used[start_parity] != 2'd3;

  // Move the start of a falsely locked chain by a twelfth of a turn
  always_comb begin
    case (slip[phase_index])
      2'b01:   slip_offset = SLIP_STEP;
      2'b11:   slip_offset = -SLIP_STEP;
      default: slip_offset = 16'd0;
    endcase
  end

  assign start_phase = head_block.first ? {head_block.initial_phase, 8'd0}
                     : final_phase[phase_index] + {turn[phase_index], 14'd0} + slip_offset;

  // Memories
  logic        input_read_even;
  logic        input_read_odd;
  logic [8:0]  input_address;
  logic [15:0] input_even_data;
  logic [15:0] input_odd_data;
  logic [1:0]  survivor_write;
  logic [8:0]  survivor_address;
  logic [31:0] survivor_data;
  logic [1:0]  trace_read;
  logic [1:0]  trace_write;
  logic [8:0]  trace_address [2];
  logic [3:0]  trace_label [2];
  logic [31:0] trace_data [2];
  logic [1:0]  retrack_read;
  logic [8:0]  retrack_address;
  logic [31:0] retrack_data [2];

  rsse_sram_512x16 #(.A_READS(1'b0), .B_READS(1'b1)) u_even_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .a_read      (1'b0),
    .a_write     (buffer_write),
    .a_address   (buffer_address),
    .a_write_data(buffer_even),
    .a_read_data (),
    .b_read      (input_read_even),
    .b_write     (1'b0),
    .b_address   (input_address),
    .b_write_data(16'd0),
    .b_read_data (input_even_data)
  );

  rsse_sram_512x16 #(.A_READS(1'b0), .B_READS(1'b1)) u_odd_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .a_read      (1'b0),
    .a_write     (buffer_write),
    .a_address   (buffer_address),
    .a_write_data(buffer_odd),
    .a_read_data (),
    .b_read      (input_read_odd),
    .b_write     (1'b0),
    .b_address   (input_address),
    .b_write_data(16'd0),
    .b_read_data (input_odd_data)
  );

  // Port A takes trellis writes and re-tracking reads on opposite parities
  for (genvar m = 0; m < 2; m++) begin : g_survivor
    rsse_sram_512x32 u_memory (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .a_read      (retrack_read[m]),
      .a_write     (survivor_write[m]),
      .a_address   (survivor_write[m] ? survivor_address : retrack_address),
      .a_write_data(survivor_data),
      .a_write_mask(32'hffff_ffff),
      .a_read_data (retrack_data[m]),
      .b_read      (trace_read[m]),
      .b_write     (trace_write[m]),
      .b_address   (trace_address[m]),
      .b_write_data({28'd0, trace_label[m]}),
      .b_write_mask(32'h0000_000f),
      .b_read_data (trace_data[m])
    );
  end

  // Trellis
  logic        cycle_parity;
  logic        trellis_report_valid;
  logic        trellis_report_late;
  logic [2:0]  trellis_report_tag;
  logic [15:0] trellis_report_phase;
  logic        entry_valid;
  logic        entry_memory;
  logic [1:0]  entry_region;
  logic [15:0] entry_phase [4];

  rsse_trellis u_trellis (
    .clk                  (engine_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .cycle_parity         (cycle_parity),
    .start_valid          (start_valid),
    .start_parity         (start_parity),
    .start_phase          (start_phase),
    .start_tap            (head_block.tap),
    .start_next_tap       (head_block.next_tap),
    .start_inner          (head_block.inner),
    .start_gain           (head_block.gain),
    .start_tag            (head_block.tag),
    .start_input_region   (head),
    .start_survivor_region(start_survivor_region),
    .start_take           (start_take),
    .input_read_even      (input_read_even),
    .input_read_odd       (input_read_odd),
    .input_address        (input_address),
    .input_even_data      (input_even_data),
    .input_odd_data       (input_odd_data),
    .survivor_write       (survivor_write),
    .survivor_address     (survivor_address),
    .survivor_data        (survivor_data),
    .report_valid         (trellis_report_valid),
    .report_late          (trellis_report_late),
    .report_tag           (trellis_report_tag),
    .report_phase         (trellis_report_phase),
    .entry_valid          (entry_valid),
    .entry_memory         (entry_memory),
    .entry_region         (entry_region),
    .entry_phase          (entry_phase),
    .end_valid            (end_valid),
    .end_memory           (end_memory),
    .end_region           (end_region),
    .end_state            (end_state),
    .end_phase            (end_phase)
  );

  // Traceback and re-tracking
  logic [1:0]  bank_room;
  logic [1:0]  bank_claim;
  logic        symbol_valid;
  logic        symbol_bank;
  logic [32:0] symbol_data;
  logic        traceback_busy;

  rsse_traceback u_traceback (
    .clk            (engine_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cycle_parity   (cycle_parity),
    .start_valid    (start_take),
    .start_memory   (start_parity),
    .start_region   (start_survivor_region),
    .start_tag      (head_block.tag),
    .start_tap      (head_block.tap),
    .start_next_tap (head_block.next_tap),
    .start_inner    (head_block.inner),
    .start_gain     (head_block.gain),
    .entry_valid    (entry_valid),
    .entry_memory   (entry_memory),
    .entry_region   (entry_region),
    .entry_phase    (entry_phase),
    .end_valid      (end_valid),
    .end_memory     (end_memory),
    .end_region     (end_region),
    .end_state      (end_state),
    .trace_read     (trace_read),
    .trace_write    (trace_write),
    .trace_address  (trace_address),
    .trace_label    (trace_label),
    .trace_data     (trace_data),
    .retrack_read   (retrack_read),
    .retrack_address(retrack_address),
    .retrack_data   (retrack_data),
    .bank_room      (bank_room),
    .bank_claim     (bank_claim),
    .symbol_valid   (symbol_valid),
    .symbol_bank    (symbol_bank),
    .symbol_data    (symbol_data),
    .slip_valid     (slip_valid),
    .slip_value     (slip_value),
    .region_free    (region_free),
    .busy           (traceback_busy)
  );

  // Symbol queues, one per merge bank, with credits for symbols in flight
  logic [1:0] take;
  logic [2:0] credits [2];

  // The merge answers from a register, so a take pops the queue at once
  assign take = sym_take & sym_valid;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      credits[0] <= 3'(BANK_CREDITS);
      credits[1] <= 3'(BANK_CREDITS);
    end else begin
      for (int b = 0; b < 2; b++) begin
        credits[b] <= credits[b] + (take[b] ? 3'd1 : 3'd0) - (bank_claim[b] ? 3'd1 : 3'd0);
      end
    end
  end

  assign bank_room[0] = credits[0] != 3'd0;
  assign bank_room[1] = credits[1] != 3'd0;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    rsse_engine_fifo #(.WIDTH(33), .DEPTH(QUEUE_DEPTH)) u_queue (
      .clk      (engine_clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (symbol_valid && symbol_bank == 1'(b)),
      .push_data(symbol_data),
      .pop      (take[b]),
      .valid    (sym_valid[b]),
      .data     (sym_data[b])
    );
  end

  // Reports and releases to the neighbours
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      block_release <= 1'b0;
    end else begin
      report_valid <= trellis_report_valid;
      block_release <= end_valid;
    end
  end

  // Gate the report contents on a new report
  logic report_clk;

  rsse_clock_gate u_report_gate (
    .clk      (engine_clk),
    .enable   (trellis_report_valid),
    .scan_en  (scan_en),
    .gated_clk(report_clk)
  );

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_late <= 1'b0;
      report_tag <= 3'd0;
      report_phase <= 16'd0;
    end else begin
      report_late <= trellis_report_late;
      report_tag <= trellis_report_tag;
      report_phase <= trellis_report_phase;
    end
  end

  assign engine_busy = |waiting || survivor_used[0] != 2'd0 || survivor_used[1] != 2'd0
                    || traceback_busy || credits[0] != 3'(BANK_CREDITS) || credits[1] != 3'(BANK_CREDITS)
                    || report_valid || block_release;

endmodule
