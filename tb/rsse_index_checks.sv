// Index range checks

// Several region and pointer registers are wider than the arrays and regions
// that they select, and their reads give 0 or a wrapped address past the
// last entry. The registers wrap before that, so an index past the end would
// be a fault. The checks are bound into the RTL modules and find no target
// in a netlist, where they do nothing.
module rsse_index_checks #(
  parameter int    WIDTH = 3,
  parameter int    LIMIT = 5,
  parameter string NAME = "index"
) (
  input logic             clk,
  input logic             rst_n,
  input logic             used,
  input logic [WIDTH-1:0] index
);

  // Stop at the first index past the last entry
  always @(posedge clk) begin
    if (rst_n === 1'b1 && used === 1'b1 && !(32'(index) < LIMIT)) begin
      $display("BENCH FAIL %m: %s is %0d, past the last of %0d entries", NAME, index, LIMIT);
      $finish;
    end
  end

endmodule

// Input buffer regions and survivor regions of an engine
bind rsse_engine rsse_index_checks #(.WIDTH(3), .LIMIT(rsse_engine_pkg::INPUT_REGIONS), .NAME("head"))
  u_head_check (.clk(clk), .rst_n(rst_n), .used(1'b1), .index(head));
bind rsse_engine rsse_index_checks #(.WIDTH(3), .LIMIT(rsse_engine_pkg::INPUT_REGIONS), .NAME("block_region"))
  u_block_region_check (.clk(clk), .rst_n(rst_n), .used(block_valid), .index(block_region));
bind rsse_engine rsse_index_checks #(.WIDTH(2), .LIMIT(rsse_engine_pkg::SURVIVOR_REGIONS), .NAME("survivor_next[0]"))
  u_survivor_next_0_check (.clk(clk), .rst_n(rst_n), .used(1'b1), .index(survivor_next[0]));
bind rsse_engine rsse_index_checks #(.WIDTH(2), .LIMIT(rsse_engine_pkg::SURVIVOR_REGIONS), .NAME("survivor_next[1]"))
  u_survivor_next_1_check (.clk(clk), .rst_n(rst_n), .used(1'b1), .index(survivor_next[1]));

// Region records of the traceback
bind rsse_traceback rsse_index_checks #(.WIDTH(2), .LIMIT(rsse_engine_pkg::SURVIVOR_REGIONS), .NAME("trace_region[0]"))
  u_trace_region_0_check (.clk(clk), .rst_n(rst_n), .used(1'b1), .index(trace_region[0]));
bind rsse_traceback rsse_index_checks #(.WIDTH(2), .LIMIT(rsse_engine_pkg::SURVIVOR_REGIONS), .NAME("trace_region[1]"))
  u_trace_region_1_check (.clk(clk), .rst_n(rst_n), .used(1'b1), .index(trace_region[1]));
bind rsse_traceback rsse_index_checks #(.WIDTH(2), .LIMIT(rsse_engine_pkg::SURVIVOR_REGIONS), .NAME("retrack_region[0]"))
  u_retrack_region_0_check (.clk(clk), .rst_n(rst_n), .used(1'b1), .index(retrack_region[0]));
bind rsse_traceback rsse_index_checks #(.WIDTH(2), .LIMIT(rsse_engine_pkg::SURVIVOR_REGIONS), .NAME("retrack_region[1]"))
  u_retrack_region_1_check (.clk(clk), .rst_n(rst_n), .used(1'b1), .index(retrack_region[1]));
bind rsse_traceback rsse_index_checks #(.WIDTH(2), .LIMIT(rsse_engine_pkg::SURVIVOR_REGIONS), .NAME("start_region"))
  u_start_region_check (.clk(clk), .rst_n(rst_n), .used(start_valid), .index(start_region));
bind rsse_traceback rsse_index_checks #(.WIDTH(2), .LIMIT(rsse_engine_pkg::SURVIVOR_REGIONS), .NAME("entry_region"))
  u_entry_region_check (.clk(clk), .rst_n(rst_n), .used(entry_valid), .index(entry_region));
bind rsse_traceback rsse_index_checks #(.WIDTH(2), .LIMIT(rsse_engine_pkg::SURVIVOR_REGIONS), .NAME("end_region"))
  u_end_region_check (.clk(clk), .rst_n(rst_n), .used(end_valid), .index(end_region));
