// Products of a value with the coordinate magnitudes

module rsse_trellis_taps
  import rsse_engine_pkg::*;
(
  input  logic signed [8:0]  value,
  input  logic        [6:0]  inner,
  output logic signed [16:0] product [4]
);

  logic signed [16:0] operand;

  assign operand = 17'(value);

  // Index the products by coordinate code
  assign product[CODE_INNER] = operand * $signed({10'd0, inner});
  assign product[CODE_LONG] = operand * 17'sd93;
  assign product[CODE_MID] = operand * 17'sd68;
  assign product[CODE_SHORT] = operand * 17'sd25;

endmodule
