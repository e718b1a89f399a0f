// Phase update of one survivor

module rsse_trellis_update (
  input  logic        [15:0] phase,
  input  logic signed [16:0] error,
  input  logic               negate,
  input  logic signed [8:0]  gain,
  input  logic signed [8:0]  negated_gain,
  output logic        [15:0] phase_out
);

  logic signed [8:0]  signed_gain;
  logic signed [26:0] correction;
  logic        [26:0] sum;

  // Apply the error sign to the gain, so that the error needs no negation
  assign signed_gain = negate ? negated_gain : gain;
  assign correction = error * signed_gain;

  // Round the correction and add it to the phase in one sum
  assign sum = {phase, 11'd0} + correction + 27'd1024;
  assign phase_out = sum[26:11];

endmodule
