// Phase rotation and feedback cancellation

module rsse_trellis_rotate
  import rsse_engine_pkg::*;
(
  input  logic signed [7:0] sample_i,
  input  logic signed [7:0] sample_q,
  input  logic signed [8:0] negated_i,
  input  logic signed [8:0] negated_q,
  input  logic        [7:0] phase_index,
  input  logic signed [8:0] isi_i,
  input  logic signed [8:0] isi_q,
  output logic signed [9:0] rotated_i,
  output logic signed [9:0] rotated_q
);

  logic        [7:0]  cosine;
  logic        [7:0]  sine;
  logic               cosine_negative;
  logic               sine_negative;
  logic signed [8:0]  i_by_cosine;
  logic signed [8:0]  q_by_cosine;
  logic signed [8:0]  i_by_sine;
  logic signed [8:0]  q_by_sine;
  logic signed [8:0]  cosine_operand;
  logic signed [8:0]  sine_operand;
  logic signed [17:0] i_cosine_product;
  logic signed [17:0] q_sine_product;
  logic signed [17:0] q_cosine_product;
  logic signed [17:0] i_sine_product;
  logic signed [17:0] isi_i_scaled;
  logic signed [17:0] isi_q_scaled;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;

  // Look up magnitudes and fold the signs into the samples
  assign cosine = cosine_magnitude(phase_index[6:0]);
  assign sine = sine_magnitude(phase_index[6:0]);
  assign cosine_negative = phase_index[7] ^ phase_index[6];
  assign sine_negative = phase_index[7];
  assign cosine_operand = {1'b0, cosine};
  assign sine_operand = {1'b0, sine};

  assign i_by_cosine = cosine_negative ? negated_i : 9'(sample_i);
  assign q_by_cosine = cosine_negative ? negated_q : 9'(sample_q);
  assign q_by_sine = sine_negative ? negated_q : 9'(sample_q);
  assign i_by_sine = sine_negative ? 9'(sample_i) : negated_i;

  // Rotate, round and subtract the feedback term in one sum
  assign i_cosine_product = i_by_cosine * cosine_operand;
  assign q_sine_product = q_by_sine * sine_operand;
  assign q_cosine_product = q_by_cosine * cosine_operand;
  assign i_sine_product = i_by_sine * sine_operand;
  assign isi_i_scaled = {{2{isi_i[8]}}, isi_i, 7'd0};
  assign isi_q_scaled = {{2{isi_q[8]}}, isi_q, 7'd0};

  assign sum_i = i_cosine_product + q_sine_product + 18'sd64 - isi_i_scaled;
  assign sum_q = q_cosine_product + i_sine_product + 18'sd64 - isi_q_scaled;

  assign rotated_i = sum_i[16:7];
  assign rotated_q = sum_q[16:7];

endmodule
