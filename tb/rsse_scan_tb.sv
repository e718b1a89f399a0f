// Scan shift testbench

`timescale 1ns/1ps

module rsse_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam real TESTER_PERIOD_NS = 40.0;

  logic tester_clock = 1'b0;
  logic [7:0] scan_in = 'x;
  wire [7:0] scan_out;

  wire in_ready;
  wire out_valid;
  wire [3:0] out_point0;
  wire [7:0] out_i0;
  wire [7:0] out_q0;
  wire [3:0] out_point1;
  wire [7:0] out_i1;
  wire [7:0] out_q1;
  wire ring_in_ready;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire ring_out_load;

  rsse dut (
    .clk(tester_clock),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_i0(8'd0),
    .in_q0(8'd0),
    .in_i1(8'd0),
    .in_q1(8'd0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_point0(out_point0),
    .out_i0(out_i0),
    .out_q0(out_q0),
    .out_point1(out_point1),
    .out_i1(out_i1),
    .out_q1(out_q1),
    .ring_clk(tester_clock),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(8'd0),
    .ring_in_load(1'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_load(ring_out_load),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Tester clock on both clock ports
  always #(TESTER_PERIOD_NS / 2) tester_clock = ~tester_clock;

  int chain_length[CHAINS];
  int cycles;
  logic sent[CHAINS][MAX_CYCLES];
  logic seen[CHAINS][MAX_CYCLES];

  // Next bit of a chain's own xorshift sequence
  function automatic logic next_bit(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // Find the chain and delay whose pattern a scan output carries
  function automatic bit find_source(int chain, output int source, output int delay);
    for (int candidate = 0; candidate < CHAINS; candidate++) begin
      for (int offset = 1; offset <= cycles - 64; offset++) begin
        bit match = 1'b1;
        for (int cycle = offset; cycle <= cycles && match; cycle++) begin
          match = seen[chain][cycle] === sent[candidate][cycle - offset];
        end
        if (match) begin
          source = candidate;
          delay = offset;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  initial begin
    int longest;
    int extra_bits;
    int failures;
    logic [31:0] state[CHAINS];

    // Read the expected chain lengths
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), chain_length[chain])) begin
        $display("SCAN FAIL: no +chain_length%0d given", chain);
        $fatal(1);
      end
      if (chain_length[chain] < 1) begin
        $display("SCAN FAIL: chain %0d has length %0d", chain, chain_length[chain]);
        $fatal(1);
      end
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end

    // Shift at least one chain length beyond the longest chain
    if (!$value$plusargs("extra_bits=%d", extra_bits)) extra_bits = longest + 64;
    if (extra_bits < longest) begin
      $display("SCAN FAIL: +extra_bits=%0d is shorter than the longest chain", extra_bits);
      $fatal(1);
    end
    cycles = longest + extra_bits;
    if (cycles >= MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end

    // Make a different pseudo-random pattern for every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h6a09e667 ^ (32'h9e3779b9 * (chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) sent[chain][cycle] = next_bit(state[chain]);
    end
    $display("scan: shifting %0d bits into each of %0d chains, longest chain %0d", cycles, CHAINS, longest);

    // Shift, with inputs 10 ns after each edge and the strobe 10 ns before the next
    #5;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge tester_clock);
      #10;
      if (cycle < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][cycle];
      end
      #20;
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
      if (cycle % 500 == 0) $display("scan: %0d of %0d clocks at %0t", cycle, cycles, $time);
    end

    // Compare every chain bit for bit
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      int first_mismatch;
      int first_known;
      int source;
      int delay;

      length = chain_length[chain];
      mismatches = 0;
      first_mismatch = -1;
      first_known = -1;

      for (int cycle = 1; cycle <= cycles; cycle++) begin
        if (first_known < 0 && !$isunknown(seen[chain][cycle])) first_known = cycle;
      end
      for (int cycle = length; cycle <= cycles; cycle++) begin
        if (seen[chain][cycle] !== sent[chain][cycle - length]) begin
          mismatches++;
          if (first_mismatch < 0) first_mismatch = cycle;
        end
      end

      if (mismatches == 0) begin
        $display("scan: chain %0d PASS, %0d bits out after %0d clocks, first known output after %0d clocks",
                 chain, cycles - length + 1, length, first_known);
        continue;
      end
      failures++;
      $display("scan: chain %0d FAIL, %0d of %0d bits wrong, first after clock %0d (scan_out %b, expected %b)",
               chain, mismatches, cycles - length + 1, first_mismatch, seen[chain][first_mismatch],
               sent[chain][first_mismatch - length]);
      if (find_source(chain, source, delay)) begin
        $display("scan: chain %0d carries the pattern of scan_in[%0d] after %0d clocks, expected scan_in[%0d] after %0d",
                 chain, source, delay, chain, length);
      end else begin
        $display("scan: chain %0d carries no input pattern at any delay", chain);
      end
    end

    if (failures > 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
