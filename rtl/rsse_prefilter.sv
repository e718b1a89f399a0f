// Input prefilter

module rsse_prefilter (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [7:0]   in_i0,
  input  logic [7:0]   in_q0,
  input  logic [7:0]   in_i1,
  input  logic [7:0]   in_q1,

  input  logic [127:0] fields,

  output logic         pf_valid,
  output logic [15:0]  pf_even,
  output logic [15:0]  pf_odd,
  output logic         pf_block_start,
  output logic [127:0] pf_fields,
  input  logic         pf_ready
);

  localparam int TAPS = 5;

  // History position of sample k - j for the even and the odd symbol. The
  // history holds 2p, 2p + 1, 2p - 2, 2p - 1, 2p - 4 and 2p - 3.
  localparam int POSITION [2][TAPS] = '{'{0, 3, 2, 5, 4}, '{1, 0, 3, 2, 5}};

  logic       accept;
  logic       first_pair;
  logic [5:0] pair_index;
  logic [5:0] next_index;
  logic       next_first;
  logic       starts_block;
  logic       next_starts_block;

  // Samples of the current pair and the two before it, as {i, q}
  logic signed [7:0] sample_i [6];
  logic signed [7:0] sample_q [6];

  logic              current_valid;
  logic              current_start;

  // Snapshot of the fields for the block in progress
  logic        [127:0] snapshot;
  logic signed [7:0]   tap_i [TAPS];
  logic signed [7:0]   tap_q [TAPS];

  logic               product_valid;
  logic               product_start;
  logic signed [16:0] product_i [2][TAPS];
  logic signed [16:0] product_q [2][TAPS];

  logic signed [18:0] sum_i [2];
  logic signed [18:0] sum_q [2];
  logic        [7:0]  filtered_i [2];
  logic        [7:0]  filtered_q [2];

  assign accept = in_valid & in_ready;

  // Pair position within the 64-pair block period
  assign starts_block = first_pair | (pair_index == 6'd48);
  assign next_index = accept ? pair_index + 6'd1 : pair_index;
  assign next_first = first_pair & !accept;
  assign next_starts_block = next_first | (next_index == 6'd48);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pair <= 1'b1;
      pair_index <= 6'd0;
    end else begin
      first_pair <= next_first;
      pair_index <= next_index;
    end
  end

  // The first pair of a block waits until the distributor can take the block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !next_starts_block | pf_ready;
    end
  end

  // Input registers and history, zero after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 6; s++) begin
        sample_i[s] <= 8'sd0;
        sample_q[s] <= 8'sd0;
      end
    end else if (accept) begin
      sample_i[0] <= in_i0;
      sample_q[0] <= in_q0;
      sample_i[1] <= in_i1;
      sample_q[1] <= in_q1;
      for (int s = 2; s < 6; s++) begin
        sample_i[s] <= sample_i[s-2];
        sample_q[s] <= sample_q[s-2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_start <= 1'b0;
    end else begin
      current_valid <= accept;
      current_start <= accept & starts_block;
    end
  end

  // Take the snapshot in the cycle the block's first pair is accepted
  always_ff @(posedge clk) begin
    if (accept & starts_block) begin
      snapshot <= fields;
    end
  end

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    assign tap_i[j] = snapshot[16*j +: 8];
    assign tap_q[j] = snapshot[16*j + 8 +: 8];
  end

  // Complex products of every tap
  always_ff @(posedge clk) begin
    if (current_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int j = 0; j < TAPS; j++) begin
          product_i[lane][j] <= tap_i[j] * sample_i[POSITION[lane][j]] - tap_q[j] * sample_q[POSITION[lane][j]];
          product_q[lane][j] <= tap_i[j] * sample_q[POSITION[lane][j]] + tap_q[j] * sample_i[POSITION[lane][j]];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_start <= 1'b0;
    end else begin
      product_valid <= current_valid;
      product_start <= current_start;
    end
  end

  // Sum, round and clamp
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      sum_i[lane] = 19'sd32;
      sum_q[lane] = 19'sd32;
      for (int j = 0; j < TAPS; j++) begin
        sum_i[lane] = sum_i[lane] + 19'(product_i[lane][j]);
        sum_q[lane] = sum_q[lane] + 19'(product_q[lane][j]);
      end
      filtered_i[lane] = clamp(sum_i[lane] >>> 6);
      filtered_q[lane] = clamp(sum_q[lane] >>> 6);
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      pf_even <= {filtered_i[0], filtered_q[0]};
      pf_odd <= {filtered_i[1], filtered_q[1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_valid <= 1'b0;
      pf_block_start <= 1'b0;
    end else begin
      pf_valid <= product_valid;
      pf_block_start <= product_start;
    end
  end

  // The snapshot stays put for at least 48 pairs, longer than the pipeline
  assign pf_fields = snapshot;

  function automatic logic [7:0] clamp(input logic signed [18:0] value);
    if (value > 19'sd127) begin
      return 8'h7f;
    end else if (value < -19'sd128) begin
      return 8'h80;
    end else begin
      return value[7:0];
    end
  endfunction

endmodule
