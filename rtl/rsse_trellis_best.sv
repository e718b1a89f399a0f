// Best survivor of a set

module rsse_trellis_best (
  input  logic [15:0] metric [4],
  output logic [1:0]  best
);

  logic [15:0] difference [6];
  logic        beats_01;
  logic        beats_02;
  logic        beats_03;
  logic        beats_12;
  logic        beats_13;
  logic        beats_23;
  logic        winner_1;
  logic        winner_2;
  logic        winner_3;

  // Compare wrapped differences, the lowest index on a tie
  assign difference[0] = metric[1] - metric[0];
  assign difference[1] = metric[2] - metric[0];
  assign difference[2] = metric[3] - metric[0];
  assign difference[3] = metric[2] - metric[1];
  assign difference[4] = metric[3] - metric[1];
  assign difference[5] = metric[3] - metric[2];

  assign beats_01 = difference[0][15];
  assign beats_02 = difference[1][15];
  assign beats_03 = difference[2][15];
  assign beats_12 = difference[3][15];
  assign beats_13 = difference[4][15];
  assign beats_23 = difference[5][15];

  assign winner_1 = beats_01 && !beats_12 && !beats_13;
  assign winner_2 = beats_02 && beats_12 && !beats_23;
  assign winner_3 = beats_03 && beats_13 && beats_23;

  assign best = {winner_2 | winner_3, winner_1 | winner_3};

endmodule
