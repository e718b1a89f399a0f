// Engine constants and tables

package rsse_engine_pkg;

  localparam int LAST_STEP = 191;
  localparam int FIRST_KEPT_STEP = 31;
  localparam int FIRST_DECIDED_STEP = 32;
  localparam int LAST_DECIDED_STEP = 159;
  localparam int NEXT_TAP_STEP = 128;
  localparam int INPUT_REGION_WORDS = 96;
  localparam int SURVIVOR_REGION_WORDS = 161;
  localparam int INPUT_REGIONS = 5;
  localparam int SURVIVOR_REGIONS = 3;

  // Coordinate magnitude codes
  localparam logic [1:0] CODE_INNER = 2'd0;
  localparam logic [1:0] CODE_LONG = 2'd1;
  localparam logic [1:0] CODE_MID = 2'd2;
  localparam logic [1:0] CODE_SHORT = 2'd3;

  // Sine of the first quarter, steps 0 to 63 of 256. Step 64 (128) is given
  // apart, so that every index of the table names an entry.
  localparam logic [7:0] SINE_QUARTER [64] = '{
    8'd0,   8'd3,   8'd6,   8'd9,   8'd13,  8'd16,  8'd19,  8'd22,
    8'd25,  8'd28,  8'd31,  8'd34,  8'd37,  8'd40,  8'd43,  8'd46,
    8'd49,  8'd52,  8'd55,  8'd58,  8'd60,  8'd63,  8'd66,  8'd68,
    8'd71,  8'd74,  8'd76,  8'd79,  8'd81,  8'd84,  8'd86,  8'd88,
    8'd91,  8'd93,  8'd95,  8'd97,  8'd99,  8'd101, 8'd103, 8'd105,
    8'd106, 8'd108, 8'd110, 8'd111, 8'd113, 8'd114, 8'd116, 8'd117,
    8'd118, 8'd119, 8'd121, 8'd122, 8'd122, 8'd123, 8'd124, 8'd125,
    8'd126, 8'd126, 8'd127, 8'd127, 8'd127, 8'd128, 8'd128, 8'd128
  };

  localparam logic [7:0] SINE_PEAK = 8'd128;

  // Fold a seven-bit phase index onto the quarter table
  function automatic logic [7:0] sine_magnitude(input logic [6:0] index);
    logic [5:0] folded;
    folded = index[6] ? 6'd0 - index[5:0] : index[5:0];
    return index == 7'd64 ? SINE_PEAK : SINE_QUARTER[folded];
  endfunction

  function automatic logic [7:0] cosine_magnitude(input logic [6:0] index);
    return sine_magnitude({~index[6], index[5:0]});
  endfunction

  // Point coordinates of a label as {sign_i, code_i, sign_q, code_q}
  function automatic logic [5:0] point_code(input logic [3:0] label);
    case (label)
      4'd0:  return {1'b0, CODE_INNER, 1'b0, CODE_INNER};
      4'd1:  return {1'b0, CODE_LONG,  1'b0, CODE_SHORT};
      4'd2:  return {1'b1, CODE_MID,   1'b0, CODE_MID};
      4'd3:  return {1'b1, CODE_SHORT, 1'b1, CODE_LONG};
      4'd4:  return {1'b0, CODE_INNER, 1'b1, CODE_INNER};
      4'd5:  return {1'b0, CODE_MID,   1'b0, CODE_MID};
      4'd6:  return {1'b1, CODE_LONG,  1'b0, CODE_SHORT};
      4'd7:  return {1'b0, CODE_SHORT, 1'b1, CODE_LONG};
      4'd8:  return {1'b1, CODE_INNER, 1'b1, CODE_INNER};
      4'd9:  return {1'b0, CODE_SHORT, 1'b0, CODE_LONG};
      4'd10: return {1'b1, CODE_LONG,  1'b1, CODE_SHORT};
      4'd11: return {1'b0, CODE_MID,   1'b1, CODE_MID};
      4'd12: return {1'b1, CODE_INNER, 1'b0, CODE_INNER};
      4'd13: return {1'b1, CODE_SHORT, 1'b0, CODE_LONG};
      4'd14: return {1'b1, CODE_MID,   1'b1, CODE_MID};
      default: return {1'b0, CODE_LONG, 1'b1, CODE_SHORT};
    endcase
  endfunction

  // Sign of the phase error of point x of subset w against its base projection
  function automatic logic error_negated(input logic [1:0] state, input logic [1:0] choice);
    case ({state, choice})
      4'd2, 4'd3: return 1'b1;
      4'd6: return 1'b1;
      4'd8, 4'd10: return 1'b1;
      4'd12, 4'd13, 4'd14: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Sign of the projection of point x of subset w against its base
  function automatic logic projection_negated(input logic [1:0] state, input logic [1:0] choice);
    case ({state, choice})
      4'd3, 4'd4, 4'd7, 4'd8, 4'd10, 4'd11, 4'd14, 4'd15: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Outer points at (68, 68) and its quarter turns
  function automatic logic radius_mid(input logic [1:0] state, input logic [1:0] choice);
    case ({state, choice})
      4'd2, 4'd5, 4'd11, 4'd14: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

endpackage
