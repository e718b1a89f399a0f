// Phase pairing of neighbouring blocks

module rsse_merge_link #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        early_valid,
  input  logic [15:0] early_phase,
  input  logic        late_valid,
  input  logic [15:0] late_phase,

  input  logic        quarter_pop,
  output logic        quarter_filled,
  output logic [1:0]  quarter
);

  logic        waiting_filled;
  logic [15:0] waiting_phase;
  logic        waiting_late;
  logic        early_meets_waiting;
  logic        late_meets_waiting;
  logic        both_meet;
  logic        pair;
  logic [15:0] pair_late;
  logic [15:0] pair_early;
  logic [15:0] phase_step;
  logic        push_early;
  logic        push_late;

  // A report waits here until its partner arrives. Reports of one side wait
  // at a time, because the two sides pair in block order.
  assign early_meets_waiting = early_valid & waiting_filled & waiting_late;
  assign late_meets_waiting = late_valid & waiting_filled & !waiting_late;
  assign both_meet = early_valid & late_valid & !waiting_filled;
  assign pair = early_meets_waiting | late_meets_waiting | both_meet;
  assign push_early = early_valid & !early_meets_waiting & !both_meet;
  assign push_late = late_valid & !late_meets_waiting & !both_meet;

  rsse_merge_queue #(
    .DEPTH(DEPTH),
    .WIDTH(16)
  ) u_waiting (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (push_early | push_late),
    .push_data(push_early ? early_phase : late_phase),
    .pop      (early_meets_waiting | late_meets_waiting),
    .filled   (waiting_filled),
    .head     (waiting_phase)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_late <= 1'b0;
    end else if (push_early | push_late) begin
      waiting_late <= push_late;
    end
  end

  // Quarter turns between P160(n - 1) and P32(n), rounded to the nearest
  assign pair_late = early_meets_waiting ? waiting_phase : late_phase;
  assign pair_early = late_meets_waiting ? waiting_phase : early_phase;
  assign phase_step = pair_late - pair_early + 16'h2000;

  rsse_merge_queue #(
    .DEPTH(DEPTH),
    .WIDTH(2)
  ) u_quarter (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (pair),
    .push_data(phase_step[15:14]),
    .pop      (quarter_pop),
    .filled   (quarter_filled),
    .head     (quarter)
  );

  // Both sides never wait at once
  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_side: assert (!(push_early & push_late));
    end
  end

endmodule
