// Add-compare-select of one state

module rsse_trellis_acs
  import rsse_engine_pkg::*;
#(
  parameter logic [1:0] STATE = 2'd0
) (
  input  logic        [15:0] metric [4],
  input  logic        [18:0] energy [4],
  input  logic        [12:0] inner_energy,
  input  logic signed [16:0] projection [4],
  input  logic        [1:0]  choice [4],
  input  logic signed [16:0] error [4],
  input  logic        [15:0] phase [4],
  output logic        [15:0] metric_out,
  output logic        [1:0]  choice_out,
  output logic signed [16:0] error_out,
  output logic        [15:0] phase_out,
  output logic        [1:0]  predecessor
);

  logic [15:0] candidate [4];
  logic        beats_01;
  logic        beats_02;
  logic        beats_03;
  logic        beats_12;
  logic        beats_13;
  logic        beats_23;
  logic [3:0]  winner;

  // Finish each squared distance, saturate the branch metric and add it
  // modulo 2^16
  for (genvar v = 0; v < 4; v++) begin : g_branch
    logic               negated;
    logic        [20:0] radius;
    logic        [20:0] twice;
    logic        [20:0] distance;
    logic        [11:0] branch_metric;

    assign negated = projection_negated(STATE, choice[v]);
    assign radius = (choice[v] == 2'd0) ? {7'd0, inner_energy, 1'b0}
                  : radius_mid(STATE, choice[v]) ? 21'd9248 : 21'd9274;
    assign twice = {{3{projection[v][16]}}, projection[v], 1'b0} ^ {21{!negated}};
    assign distance = {2'd0, energy[v]} + radius + twice + {20'd0, !negated};
    assign branch_metric = (distance[20:16] != 5'd0) ? 12'hfff : distance[15:4];
    assign candidate[v] = metric[v] + {4'd0, branch_metric};
  end

  // Compare by the sign of the wrapped difference, the lowest v on a tie
  assign beats_01 = 16'(candidate[1] - candidate[0]) >= 16'h8000;
  assign beats_02 = 16'(candidate[2] - candidate[0]) >= 16'h8000;
  assign beats_03 = 16'(candidate[3] - candidate[0]) >= 16'h8000;
  assign beats_12 = 16'(candidate[2] - candidate[1]) >= 16'h8000;
  assign beats_13 = 16'(candidate[3] - candidate[1]) >= 16'h8000;
  assign beats_23 = 16'(candidate[3] - candidate[2]) >= 16'h8000;

  assign winner[0] = !beats_01 && !beats_02 && !beats_03;
  assign winner[1] = beats_01 && !beats_12 && !beats_13;
  assign winner[2] = beats_02 && beats_12 && !beats_23;
  assign winner[3] = beats_03 && beats_13 && beats_23;

  assign predecessor = {winner[2] | winner[3], winner[1] | winner[3]};

  // Exchange the survivor
  always_comb begin
    metric_out = '0;
    choice_out = '0;
    error_out = '0;
    phase_out = '0;
    for (int v = 0; v < 4; v++) begin
      metric_out = metric_out | (candidate[v] & {16{winner[v]}});
      choice_out = choice_out | (choice[v] & {2{winner[v]}});
      error_out = error_out | (error[v] & {17{winner[v]}});
      phase_out = phase_out | (phase[v] & {16{winner[v]}});
    end
  end

endmodule
