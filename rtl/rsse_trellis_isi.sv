// Feedback term of one decided point

module rsse_trellis_isi
  import rsse_engine_pkg::*;
(
  input  logic        [3:0]  label,
  input  logic signed [16:0] tap_i_product [4],
  input  logic signed [16:0] tap_q_product [4],
  output logic signed [8:0]  isi_i,
  output logic signed [8:0]  isi_q
);

  logic               negative_i;
  logic               negative_q;
  logic        [1:0]  code_i;
  logic        [1:0]  code_q;
  logic signed [17:0] tap_i_by_i;
  logic signed [17:0] tap_q_by_q;
  logic signed [17:0] tap_i_by_q;
  logic signed [17:0] tap_q_by_i;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;

  assign {negative_i, code_i, negative_q, code_q} = point_code(label);

  // Select the four products with the coordinate signs
  assign tap_i_by_i = negative_i ? -18'(tap_i_product[code_i]) : 18'(tap_i_product[code_i]);
  assign tap_q_by_q = negative_q ? -18'(tap_q_product[code_q]) : 18'(tap_q_product[code_q]);
  assign tap_i_by_q = negative_q ? -18'(tap_i_product[code_q]) : 18'(tap_i_product[code_q]);
  assign tap_q_by_i = negative_i ? -18'(tap_q_product[code_i]) : 18'(tap_q_product[code_i]);

  // Round both components
  assign sum_i = tap_i_by_i - tap_q_by_q + 18'sd64;
  assign sum_q = tap_i_by_q + tap_q_by_i + 18'sd64;

  assign isi_i = sum_i[15:7];
  assign isi_q = sum_q[15:7];

endmodule
