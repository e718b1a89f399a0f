// Four-state run with both resets held from power-up

`timescale 1ns / 1ps

module rsse_reset_hold_tb;

  localparam int HOLD_CYCLES = 40;
  localparam int TRAFFIC_CYCLES = 3000;
  localparam int CYCLE_LIMIT = 20000;
  localparam logic [127:0] FIELDS = 128'h0000_205f_0000_0000_0000_0000_0000_0040;

  // Both resets start low and never fall, and both clocks run from time zero
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [7:0] in_i0 = 8'd0;
  logic [7:0] in_q0 = 8'd0;
  logic [7:0] in_i1 = 8'd0;
  logic [7:0] in_q1 = 8'd0;
  wire in_ready;
  wire out_valid;
  logic out_ready = 1'b0;
  wire [3:0] out_point0;
  wire [7:0] out_i0;
  wire [7:0] out_q0;
  wire [3:0] out_point1;
  wire [7:0] out_i1;
  wire [7:0] out_q1;
  logic ring_in_valid = 1'b0;
  wire ring_in_ready;
  logic [7:0] ring_in_data = 8'd0;
  logic ring_in_load = 1'b0;
  wire ring_out_valid;
  logic ring_out_ready = 1'b1;
  wire [7:0] ring_out_data;
  wire ring_out_load;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  rsse dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_i0(in_i0),
    .in_q0(in_q0),
    .in_i1(in_i1),
    .in_q1(in_q1),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_point0(out_point0),
    .out_i0(out_i0),
    .out_q0(out_q0),
    .out_point1(out_point1),
    .out_i1(out_i1),
    .out_q1(out_q1),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_in_load(ring_in_load),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .ring_out_load(ring_out_load),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #4.0 clk = ~clk;

  always #25.0 ring_clk = ~ring_clk;

  bit checking = 1'b0;
  bit finished = 1'b0;
  int cycle = 0;
  int unknowns = 0;
  int output_cycles = 0;
  int unsigned draws = 32'h1234_5679;

  function automatic void report_unknown(string name, logic value);
    if (unknowns < 10)
      $display("rsse_reset_hold_tb: [%0d] %s is %b", cycle, name, value);
    unknowns++;
  endfunction

  function automatic int unsigned draw(int unsigned range);
    draws ^= draws << 13;
    draws ^= draws >> 17;
    draws ^= draws << 5;
    return draws % range;
  endfunction

  function automatic void finish_fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("RESET HOLD FAIL %s", reason);
      $fatal(1, "reset hold run failed");
    end
  endfunction

  // Check the control outputs once the resets have reached the registers
  always @(posedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT)
      finish_fail($sformatf("watchdog after %0d cycles", cycle));
    if (checking) begin
      if ($isunknown(in_ready))
        report_unknown("in_ready", in_ready);
      if ($isunknown(out_valid))
        report_unknown("out_valid", out_valid);
      if (out_valid === 1'b1)
        output_cycles++;
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_in_ready))
        report_unknown("ring_in_ready", ring_in_ready);
      if ($isunknown(ring_out_valid))
        report_unknown("ring_out_valid", ring_out_valid);
      if ($isunknown(ring_out_load))
        report_unknown("ring_out_load", ring_out_load);
    end
  end

  // Send one ring beat and wait until it is taken
  task automatic ring_beat(logic load, logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_load = load;
    ring_in_data = data;
    do
      @(posedge ring_clk);
    while (ring_in_ready !== 1'b1);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic load_fields(logic [127:0] fields);
    for (int p = 15; p >= 0; p--)
      ring_beat(1'b0, fields[8*p +: 8]);
    ring_beat(1'b1, 8'h00);
  endtask

  // Offer random pairs and stall the output now and then
  bit in_taken = 1'b0;

  always @(posedge clk)
    if (in_valid && in_ready === 1'b1)
      in_taken = 1'b1;

  always @(negedge clk) begin
    if (rst_n) begin
      if (!in_valid || in_taken) begin
        in_valid <= draw(4) != 0;
        in_i0 <= 8'(draw(256));
        in_q0 <= 8'(draw(256));
        in_i1 <= 8'(draw(256));
        in_q1 <= 8'(draw(256));
      end
      in_taken = 1'b0;
      out_ready <= draw(8) != 0;
    end
  end

  // Force each merge check to fail at one edge, in an instance whose other
  // checks the forced values leave true. The make rule requires exactly
  // these failures from the simulator, so a check that acts in reset or
  // never acts is seen. The run ends before the forces can spread.
  string broken [5] = '{
    "rsse_reset_hold_tb.dut.u_merge.turn_table_kept",
    "rsse_reset_hold_tb.dut.u_merge.g_link[0].u_link.one_side",
    "rsse_reset_hold_tb.dut.u_merge.g_link[1].u_link.u_quarter.queue_kept",
    "rsse_reset_hold_tb.dut.u_merge.g_link[2].u_link.u_quarter.queue_read",
    "rsse_reset_hold_tb.dut.u_merge_output.store_kept"
  };

  task automatic break_checks();
    @(negedge clk);
    force dut.u_merge.turn_block = dut.u_merge.out_block + 7'd64;
    force dut.u_merge.g_link[0].u_link.push_early = 1'b1;
    force dut.u_merge.g_link[0].u_link.push_late = 1'b1;
    force dut.u_merge.g_link[1].u_link.u_quarter.push = 1'b1;
    force dut.u_merge.g_link[1].u_link.u_quarter.pop = 1'b0;
    force dut.u_merge.g_link[1].u_link.u_quarter.count = 4'd8;
    force dut.u_merge.g_link[2].u_link.u_quarter.pop = 1'b1;
    force dut.u_merge.g_link[2].u_link.u_quarter.count = 4'd0;
    force dut.u_merge_output.to_store = 1'b1;
    force dut.u_merge_output.from_store = 1'b0;
    force dut.u_merge_output.stored = 4'd8;
    foreach (broken[k])
      $display("rsse_reset_hold_tb: [%0d] expecting one failure of %s", cycle, broken[k]);
    @(posedge clk);
    #1.0;
  endtask

  initial begin
    $display("rsse_reset_hold_tb: both resets low from time zero, clocks running");
    repeat (4) @(posedge ring_clk);
    checking = 1'b1;
    $display("rsse_reset_hold_tb: [%0d] checking in_ready, out_valid, ring_in_ready, ring_out_valid and ring_out_load",
             cycle);

    // Hold both resets
    while (cycle < HOLD_CYCLES)
      @(posedge clk);

    // Release the ring, load the fields, then release the core
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("rsse_reset_hold_tb: [%0d] ring reset released", cycle);
    load_fields(FIELDS);
    @(negedge clk);
    rst_n = 1'b1;
    $display("rsse_reset_hold_tb: [%0d] fields loaded, core reset released", cycle);
    while (in_ready !== 1'b1 && !finished)
      @(posedge clk);
    $display("rsse_reset_hold_tb: [%0d] in_ready high, sending traffic", cycle);
    repeat (TRAFFIC_CYCLES) @(posedge clk);

    $display("rsse_reset_hold_tb: [%0d] out_valid high in %0d cycles", cycle, output_cycles);
    if (unknowns > 0)
      finish_fail($sformatf("%0d unknown values on the control outputs", unknowns));
    if (output_cycles == 0)
      finish_fail("out_valid never rose, so the output side went unchecked");
    break_checks();
    if (!finished) begin
      $display("RESET HOLD PASS");
      $finish;
    end
  end

endmodule
