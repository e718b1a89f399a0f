// Output merge

module rsse_merge #(
  parameter int ENGINES = 4,
  parameter int OUTPUT_DEPTH = 9
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [ENGINES-1:0][1:0]       sym_valid,
  input  logic [ENGINES-1:0][1:0][32:0] sym_data,
  output logic [ENGINES-1:0][1:0]       sym_take,

  input  logic [ENGINES-1:0]            report_valid,
  input  logic [ENGINES-1:0]            report_late,
  input  logic [ENGINES-1:0][2:0]       report_tag,
  input  logic [ENGINES-1:0][15:0]      report_phase,

  output logic                          turn_valid,
  output logic [2:0]                    turn_engine,
  output logic [1:0]                    turn_value,

  output logic                          pair_valid,
  output logic [39:0]                   pair_data,
  input  logic                          pair_taken
);

  localparam int ENGINE_BITS = (ENGINES > 1) ? $clog2(ENGINES) : 1;
  localparam int CREDIT_BITS = $clog2(OUTPUT_DEPTH + 1);
  localparam int SLOTS = 8;
  localparam int TURN_ENTRIES = 64;
  localparam int REPORT_DEPTH = 8;

  // Labels after 0 to 3 quarter turns clockwise
  localparam logic [3:0] ROTATE [4][16] = '{
    '{4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15},
    '{4'd4, 4'd7, 4'd5, 4'd6, 4'd8, 4'd11, 4'd9, 4'd10, 4'd12, 4'd15, 4'd13, 4'd14, 4'd0, 4'd1, 4'd2, 4'd3},
    '{4'd8, 4'd10, 4'd11, 4'd9, 4'd12, 4'd14, 4'd15, 4'd13, 4'd0, 4'd3, 4'd1, 4'd2, 4'd4, 4'd7, 4'd5, 4'd6},
    '{4'd12, 4'd13, 4'd14, 4'd15, 4'd0, 4'd2, 4'd3, 4'd1, 4'd4, 4'd6, 4'd7, 4'd5, 4'd8, 4'd10, 4'd11, 4'd9}
  };

  // Symbols from the engines, one register in the channel
  logic [ENGINES-1:0][1:0]       staged_valid;
  logic [ENGINES-1:0][1:0][32:0] staged_data;

  // Write rotation and the candidate of each bank
  logic [ENGINE_BITS-1:0]    rotation;
  logic [1:0][ENGINE_BITS-1:0] serving;
  logic [1:0]                candidate_valid;
  logic [1:0][32:0]          candidate;
  logic [1:0][2:0]           candidate_tag;
  logic [1:0]                tag_matches;
  logic [1:0]                take;

  // Merge buffer port A
  logic [1:0]                write_valid;
  logic [1:0][8:0]           write_address;
  logic [1:0][23:0]          write_data;

  // Symbols written per block slot and bank, 64 when the half is complete
  logic [SLOTS-1:0][1:0][6:0] fill;

  // Phase reports and turns
  logic [ENGINES-1:0]        staged_report_valid;
  logic [ENGINES-1:0]        staged_report_late;
  logic [ENGINES-1:0][2:0]   staged_report_tag;
  logic [ENGINES-1:0][15:0]  staged_report_phase;
  logic                      first_waiting;
  logic [ENGINES-1:0]        early_valid;
  logic [ENGINES-1:0]        late_valid;
  logic [ENGINES-1:0]        quarter_filled;
  logic [ENGINES-1:0][1:0]   quarter;
  logic [ENGINES-1:0]        quarter_pop;
  logic [6:0]                turn_block;
  logic                      turn_first;
  logic [1:0]                turn_total;
  logic [ENGINE_BITS-1:0]    turn_block_engine;
  logic [1:0]                turn_next;
  logic                      turn_ready;
  logic [1:0]                turn_table [TURN_ENTRIES];

  // Read-out
  logic [6:0]                out_block;
  logic [5:0]                out_pair;
  logic [2:0]                out_slot;
  logic                      issue;
  logic                      block_done;
  logic [CREDIT_BITS-1:0]    credits;
  logic                      taken;
  logic [3:1]                read_valid;
  logic [1:0]                read_turn [1:3];
  logic [8:0]                read_address;
  logic [1:0][31:0]          bank_data;
  logic [1:0][19:0]          turned;

  // Capture the engines' waiting symbols every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= '0;
    end else begin
      staged_valid <= sym_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_data <= sym_data;
  end

  // Bank b is written by engine (t + b) mod E in cycle t
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
    end else begin
      rotation <= (rotation == ENGINE_BITS'(ENGINES - 1)) ? '0 : rotation + 1'b1;
    end
  end

  assign serving[0] = rotation;
  assign serving[1] = (rotation == ENGINE_BITS'(ENGINES - 1)) ? '0 : rotation + 1'b1;

  // Take a symbol when its block slot still has room in that bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      candidate_valid[b] = staged_valid[serving[b]][b];
      candidate[b] = staged_data[serving[b]][b];
      candidate_tag[b] = candidate[b][32:30];
      take[b] = candidate_valid[b] & !fill[candidate_tag[b]][b][6] & tag_matches[b];
    end
  end

  // With E dividing 8 a tag names one engine. Otherwise the slot's engine
  // is tracked, so that a symbol of block n + 8 never lands in block n.
  if (SLOTS % ENGINES == 0) begin : g_tag_engine
    assign tag_matches = 2'b11;
  end else begin : g_slot_engine
    logic [SLOTS-1:0][ENGINE_BITS-1:0] slot_engine;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int s = 0; s < SLOTS; s++) begin
          slot_engine[s] <= ENGINE_BITS'(s % ENGINES);
        end
      end else if (block_done) begin
        slot_engine[out_slot] <= ENGINE_BITS'((32'(slot_engine[out_slot]) + SLOTS % ENGINES) % ENGINES);
      end
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank_match
      assign tag_matches[b] = slot_engine[candidate_tag[b]] == serving[b];
    end
  end

  // Answer the engine from a register. The engine pops one cycle after it,
  // which closes a loop of four cycles, so no engine may come back to a bank
  // sooner than E = 4 allows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_take <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int b = 0; b < 2; b++) begin
          sym_take[e][b] <= take[b] & (serving[b] == ENGINE_BITS'(e));
        end
      end
    end
  end

  // Write the taken symbols at word 64 * tag + index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 2'b00;
    end else begin
      write_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (take[b]) begin
        write_address[b] <= candidate[b][32:24];
        write_data[b] <= candidate[b][23:0];
      end
    end
  end

  // Count each slot's symbols, and empty the slot once it is read out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int b = 0; b < 2; b++) begin
          if (block_done & (out_slot == 3'(s))) begin
            fill[s][b] <= 7'd0;
          end else if (take[b] & (candidate_tag[b] == 3'(s))) begin
            fill[s][b] <= fill[s][b] + 7'd1;
          end
        end
      end
    end
  end

  // Merge buffers, even symbols in bank 0
  for (genvar b = 0; b < 2; b++) begin : g_bank
    rsse_sram_512x32 #(
      .A_READS(1'b0),
      .B_READS(1'b1)
    ) u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .a_read      (1'b0),
      .a_write     (write_valid[b]),
      .a_address   (write_address[b]),
      .a_write_data({8'd0, write_data[b]}),
      .a_write_mask(32'hffff_ffff),
      .a_read_data (),
      .b_read      (read_valid[1]),
      .b_write     (1'b0),
      .b_address   (read_address),
      .b_write_data(32'd0),
      .b_write_mask(32'd0),
      .b_read_data (bank_data[b])
    );
  end

  // Phase reports, one register in the channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_report_valid <= '0;
    end else begin
      staged_report_valid <= report_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_report_late <= report_late;
    staged_report_tag <= report_tag;
    staged_report_phase <= report_phase;
  end

  // Block 0 takes no quarter, so the first P32 of engine 0 only starts the turns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_waiting <= 1'b1;
    end else if (early_valid[0]) begin
      first_waiting <= 1'b0;
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      early_valid[e] = staged_report_valid[e] & !staged_report_late[e];
      late_valid[e] = staged_report_valid[e] & staged_report_late[e];
    end
  end

  // Link e pairs P160(n - 1) of engine e - 1 with P32(n) of engine e. Block n
  // starts only after T(n - 6E), so at most 6 P32 or 7 P160 reports wait on
  // a link, and at most 6 quarters.
  for (genvar e = 0; e < ENGINES; e++) begin : g_link
    rsse_merge_link #(
      .DEPTH(REPORT_DEPTH)
    ) u_link (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .early_valid   (early_valid[e] & ((e != 0) | !first_waiting)),
      .early_phase   (staged_report_phase[e]),
      .late_valid    (late_valid[(e + ENGINES - 1) % ENGINES]),
      .late_phase    (staged_report_phase[(e + ENGINES - 1) % ENGINES]),
      .quarter_pop   (quarter_pop[e]),
      .quarter_filled(quarter_filled[e]),
      .quarter       (quarter[e])
    );

    assign quarter_pop[e] = turn_ready & !turn_first & (turn_block_engine == ENGINE_BITS'(e));
  end

  // Turns in block order, T(0) = 0 once block 0 has reported
  assign turn_next = turn_first ? 2'd0 : turn_total + quarter[turn_block_engine];
  assign turn_ready = (turn_first ? !first_waiting : quarter_filled[turn_block_engine]) & ((turn_block - out_block) != 7'(TURN_ENTRIES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_block <= 7'd0;
      turn_first <= 1'b1;
      turn_total <= 2'd0;
      turn_block_engine <= '0;
    end else if (turn_ready) begin
      turn_block <= turn_block + 7'd1;
      turn_first <= 1'b0;
      turn_total <= turn_next;
      turn_block_engine <= (turn_block_engine == ENGINE_BITS'(ENGINES - 1)) ? '0 : turn_block_engine + 1'b1;
    end
  end

  // Broadcast every turn to the engines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_valid <= 1'b0;
      turn_engine <= 3'd0;
      turn_value <= 2'd0;
    end else begin
      turn_valid <= turn_ready;
      if (turn_ready) begin
        turn_engine <= 3'(turn_block_engine);
        turn_value <= turn_next;
      end
    end
  end

  // Keep the turns until their blocks are read out
  always_ff @(posedge clk) begin
    if (turn_ready) begin
      turn_table[turn_block[5:0]] <= turn_next;
    end
  end

  // Read out blocks in order, one pair per cycle while credits last
  assign out_slot = out_block[2:0];
  assign issue = fill[out_slot][0][6] & fill[out_slot][1][6] & (turn_block != out_block) & (credits != '0);
  assign block_done = issue & (out_pair == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_block <= 7'd0;
      out_pair <= 6'd0;
    end else if (issue) begin
      out_pair <= out_pair + 6'd1;
      if (block_done) begin
        out_block <= out_block + 7'd1;
      end
    end
  end

  // Credits count free places in the output buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      credits <= CREDIT_BITS'(OUTPUT_DEPTH);
    end else begin
      taken <= pair_taken;
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(taken);
    end
  end

  // Read pipeline: address, macro, data register in the wrapper
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'b000;
    end else begin
      read_valid <= {read_valid[2:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= {out_slot, out_pair};
      read_turn[1] <= turn_table[out_block[5:0]];
    end
    for (int k = 2; k <= 3; k++) begin
      if (read_valid[k-1]) begin
        read_turn[k] <= read_turn[k-1];
      end
    end
  end

  // Turn the pair and send it through the channel register
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      turned[b] = turn_symbol(bank_data[b][23:0], read_turn[3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= read_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[3]) begin
      pair_data <= {turned[0], turned[1]};
    end
  end

  function automatic logic [7:0] clamp(input logic signed [10:0] value);
    if (value > 11'sd127) begin
      return 8'h7f;
    end else if (value < -11'sd128) begin
      return 8'h80;
    end else begin
      return value[7:0];
    end
  endfunction

  // Label by table, sample by (i, q) -> (q, -i) per quarter turn
  function automatic logic [19:0] turn_symbol(input logic [23:0] word, input logic [1:0] turns);
    logic signed [10:0] sample_i;
    logic signed [10:0] sample_q;
    logic signed [10:0] turned_i;
    logic signed [10:0] turned_q;
    sample_i = 11'(signed'(word[19:10]));
    sample_q = 11'(signed'(word[9:0]));
    case (turns)
      2'd0: begin
        turned_i = sample_i;
        turned_q = sample_q;
      end
      2'd1: begin
        turned_i = sample_q;
        turned_q = -sample_i;
      end
      2'd2: begin
        turned_i = -sample_i;
        turned_q = -sample_q;
      end
      default: begin
        turned_i = -sample_q;
        turned_q = sample_i;
      end
    endcase
    return {ROTATE[turns][word[23:20]], clamp(turned_i), clamp(turned_q)};
  endfunction

  // Table and loop limits
  always_ff @(posedge clk) begin
    if (rst_n) begin
      turn_table_kept: assert ((turn_block - out_block) != 7'(TURN_ENTRIES));
    end
    engines_apart: assert (ENGINES >= 4);
  end

  // Report order per engine
  logic [ENGINES-1:0][2:0] early_tag;
  logic [ENGINES-1:0][2:0] late_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        early_tag[e] <= 3'(e);
        late_tag[e] <= 3'(e);
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (staged_report_valid[e] & !staged_report_late[e]) begin
          early_order: assert (staged_report_tag[e] == early_tag[e]);
          early_tag[e] <= early_tag[e] + 3'(ENGINES);
        end
        if (staged_report_valid[e] & staged_report_late[e]) begin
          late_order: assert (staged_report_tag[e] == late_tag[e]);
          late_tag[e] <= late_tag[e] + 3'(ENGINES);
        end
      end
    end
  end

endmodule
