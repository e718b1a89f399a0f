// Subset slicer of one survivor

module rsse_trellis_slice
  import rsse_engine_pkg::*;
(
  input  logic signed [9:0]  rotated_i,
  input  logic signed [9:0]  rotated_q,
  input  logic        [6:0]  inner,
  input  logic signed [13:0] long_margin,
  input  logic signed [13:0] mid_margin,
  output logic        [18:0] energy,
  output logic signed [16:0] projection [4],
  output logic        [1:0]  choice [4],
  output logic signed [16:0] error [4]
);

  logic signed [17:0] zi;
  logic signed [17:0] zq;
  logic signed [17:0] inner_operand;
  logic signed [17:0] sum;
  logic signed [17:0] difference;
  logic signed [17:0] long_i;
  logic signed [17:0] short_i;
  logic signed [17:0] long_q;
  logic signed [17:0] short_q;
  logic signed [17:0] base [1:6];
  logic signed [17:0] inner_sum;
  logic signed [17:0] inner_difference;
  logic signed [19:0] square_i;
  logic signed [19:0] square_q;
  logic signed [20:0] energy_sum;

  assign zi = 18'(rotated_i);
  assign zq = 18'(rotated_q);
  assign inner_operand = {11'd0, inner};
  assign sum = zi + zq;
  assign difference = zq - zi;

  // Project on the six outer points of the upper half plane
  assign long_i = zi * 18'sd93;
  assign short_i = zi * 18'sd25;
  assign long_q = zq * 18'sd93;
  assign short_q = zq * 18'sd25;

  assign base[1] = long_i + short_q;
  assign base[2] = zi * 18'sd68 + zq * 18'sd68;
  assign base[3] = short_i + long_q;
  assign base[4] = long_q - short_i;
  assign base[5] = zq * 18'sd68 - zi * 18'sd68;
  assign base[6] = short_q - long_i;

  assign inner_sum = sum * inner_operand;
  assign inner_difference = difference * inner_operand;

  assign square_i = rotated_i * rotated_i;
  assign square_q = rotated_q * rotated_q;
  assign energy_sum = square_i + square_q;
  assign energy = energy_sum[18:0];

  // Order the outer points of a subset by linear forms. Each form is the
  // difference of two half distances less a constant of 0 or 13, and two of
  // them reduce to the signs of the sum and the difference.
  logic signed [17:0] form_f1;
  logic signed [17:0] form_f3;
  logic signed [17:0] form_g1;
  logic signed [17:0] form_g2;
  logic               beats [4][3];

  assign form_f1 = zi * 18'sd161 - zq * 18'sd43;
  assign form_f3 = zq * 18'sd161 - zi * 18'sd43;
  assign form_g1 = zi * 18'sd161 + zq * 18'sd43;
  assign form_g2 = zq * 18'sd161 + zi * 18'sd43;

  assign beats[0][0] = form_f1 < 18'sd13;
  assign beats[0][1] = sum[17];
  assign beats[0][2] = form_f3 < -18'sd13;
  assign beats[1][0] = form_g1 < -18'sd13;
  assign beats[1][1] = form_g2 < -18'sd13;
  assign beats[1][2] = difference[17];
  assign beats[2][0] = sum[17];
  assign beats[2][1] = form_f3 < 18'sd13;
  assign beats[2][2] = form_f1 > -18'sd13;
  assign beats[3][0] = form_g2 < 18'sd13;
  assign beats[3][1] = difference[17];
  assign beats[3][2] = form_g1 > 18'sd13;

  // Candidate bases per subset and point: projection, phase error
  logic signed [17:0] projection_base [4][4];
  logic signed [17:0] error_base [4][4];

  assign projection_base[0] = '{inner_sum, base[1], base[5], base[3]};
  assign projection_base[1] = '{inner_difference, base[2], base[6], base[4]};
  assign projection_base[2] = '{inner_sum, base[3], base[1], base[5]};
  assign projection_base[3] = '{inner_difference, base[4], base[2], base[6]};

  assign error_base[0] = '{inner_difference, base[4], base[2], base[6]};
  assign error_base[1] = '{inner_sum, base[5], base[3], base[1]};
  assign error_base[2] = '{inner_difference, base[6], base[4], base[2]};
  assign error_base[3] = '{inner_sum, base[1], base[5], base[3]};

  // Pick the nearest outer point, then hold it against the inner point with
  // the lowest x winning a tie at either level
  for (genvar w = 0; w < 4; w++) begin : g_subset
    logic               beats_12;
    logic               beats_13;
    logic               beats_23;
    logic        [3:1]  outer_winner;
    logic        [1:0]  outer_choice;
    logic signed [17:0] outer_base;
    logic signed [17:0] outer_error;
    logic signed [17:0] outer_term;
    logic               outer_negative;
    logic signed [13:0] margin;
    logic signed [17:0] inner_term;
    logic               inner_negative;
    logic signed [19:0] excess;
    logic               inner_wins;

    assign beats_12 = beats[w][0];
    assign beats_13 = beats[w][1];
    assign beats_23 = beats[w][2];

    assign outer_winner[1] = !beats_12 && !beats_13;
    assign outer_winner[2] = beats_12 && !beats_23;
    assign outer_winner[3] = beats_13 && beats_23;
    assign outer_choice = {outer_winner[2] | outer_winner[3], outer_winner[1] | outer_winner[3]};

    // Select the winner's projection already complemented where it counts
    // negative, so that the compare below starts right after the select
    always_comb begin
      outer_base = '0;
      outer_error = '0;
      outer_term = '0;
      outer_negative = 1'b0;
      margin = '0;
      for (int x = 1; x < 4; x++) begin
        outer_base = outer_base | (projection_base[w][x] & {18{outer_winner[x]}});
        outer_error = outer_error | (error_base[w][x] & {18{outer_winner[x]}});
        outer_term = outer_term | ((projection_base[w][x] ^ {18{projection_negated(2'(w), 2'(x))}}) & {18{outer_winner[x]}});
        outer_negative = outer_negative | (projection_negated(2'(w), 2'(x)) & outer_winner[x]);
        margin = margin | ((radius_mid(2'(w), 2'(x)) ? mid_margin : long_margin) & {14{outer_winner[x]}});
      end
    end

    // The inner point wins when the outer projection exceeds the inner one by
    // no more than half the difference of their squared radii
    assign inner_negative = projection_negated(2'(w), 2'd0);
    assign inner_term = projection_base[w][0] ^ {18{!inner_negative}};
    assign excess = 20'(outer_term) + 20'(inner_term) + 20'(outer_negative) - 20'(inner_negative) - 20'(margin);
    assign inner_wins = excess[19];

    assign choice[w] = inner_wins ? 2'd0 : outer_choice;
    assign projection[w] = inner_wins ? projection_base[w][0][16:0] : outer_base[16:0];
    assign error[w] = inner_wins ? error_base[w][0][16:0] : outer_error[16:0];
  end

endmodule
