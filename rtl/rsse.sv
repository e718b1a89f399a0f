// Sequence estimator top

module rsse #(
  parameter int ENGINES = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       in_valid,
  output logic       in_ready,
  input  logic [7:0] in_i0,
  input  logic [7:0] in_q0,
  input  logic [7:0] in_i1,
  input  logic [7:0] in_q1,

  output logic       out_valid,
  input  logic       out_ready,
  output logic [3:0] out_point0,
  output logic [7:0] out_i0,
  output logic [7:0] out_q0,
  output logic [3:0] out_point1,
  output logic [7:0] out_i1,
  output logic [7:0] out_q1,

  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_in_valid,
  output logic       ring_in_ready,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_load,
  output logic       ring_out_valid,
  input  logic       ring_out_ready,
  output logic [7:0] ring_out_data,
  output logic       ring_out_load,

  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // Output buffer places, enough to cover the read and credit loop
  localparam int OUTPUT_DEPTH = 9;

  // Core and ring resets
  logic core_rst_n;
  logic ring_domain_rst_n;

  // Field transfer between the domains
  logic         copy_ask;
  logic         copy_ack;
  logic         copy_request;
  logic [127:0] copy_fields;
  logic [127:0] fields;
  logic         fields_valid;

  // Prefilter to distributor
  logic         pf_valid;
  logic [15:0]  pf_even;
  logic [15:0]  pf_odd;
  logic         pf_block_start;
  logic [127:0] pf_fields;
  logic         pf_ready;

  // Distributor to engines
  logic [ENGINES-1:0]       buf_write;
  logic [ENGINES-1:0][8:0]  buf_addr;
  logic [15:0]              buf_even;
  logic [15:0]              buf_odd;
  logic [ENGINES-1:0]       block_valid;
  logic [2:0]               block_region;
  logic [2:0]               block_tag;
  logic                     block_first;
  logic [47:0]              block_fields;
  logic [15:0]              block_extra;
  logic [ENGINES-1:0]       block_release;

  // Engines and merge
  logic [ENGINES-1:0]            report_valid;
  logic [ENGINES-1:0]            report_late;
  logic [ENGINES-1:0][2:0]       report_tag;
  logic [ENGINES-1:0][15:0]      report_phase;
  logic                          turn_valid;
  logic [2:0]                    turn_engine;
  logic [1:0]                    turn_value;
  logic [ENGINES-1:0][1:0]       sym_valid;
  logic [ENGINES-1:0][1:0][32:0] sym_data;
  logic [ENGINES-1:0][1:0]       sym_take;

  // Merge to output registers
  logic        pair_valid;
  logic [39:0] pair_data;
  logic        pair_taken;

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  rsse_reset_sync u_core_reset_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n)
  );

  rsse_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .async_rst_n(ring_rst_n),
    .test_mode  (test_mode),
    .rst_n      (ring_domain_rst_n)
  );

  rsse_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_domain_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_load  (ring_in_load),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data (ring_out_data),
    .ring_out_load (ring_out_load),
    .copy_ask      (copy_ask),
    .copy_ack      (copy_ack),
    .copy_request  (copy_request),
    .copy_fields   (copy_fields)
  );

  rsse_field_copy u_field_copy (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .copy_request(copy_request),
    .copy_fields (copy_fields),
    .copy_ask    (copy_ask),
    .copy_ack    (copy_ack),
    .fields      (fields),
    .fields_valid(fields_valid)
  );

  rsse_prefilter u_prefilter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_i0         (in_i0),
    .in_q0         (in_q0),
    .in_i1         (in_i1),
    .in_q1         (in_q1),
    .fields        (fields),
    .pf_valid      (pf_valid),
    .pf_even       (pf_even),
    .pf_odd        (pf_odd),
    .pf_block_start(pf_block_start),
    .pf_fields     (pf_fields),
    .pf_ready      (pf_ready)
  );

  rsse_distributor #(
    .ENGINES(ENGINES)
  ) u_distributor (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .fields_valid  (fields_valid),
    .pf_valid      (pf_valid),
    .pf_even       (pf_even),
    .pf_odd        (pf_odd),
    .pf_block_start(pf_block_start),
    .pf_fields     (pf_fields),
    .pf_ready      (pf_ready),
    .buf_write     (buf_write),
    .buf_addr      (buf_addr),
    .buf_even      (buf_even),
    .buf_odd       (buf_odd),
    .block_valid   (block_valid),
    .block_region  (block_region),
    .block_tag     (block_tag),
    .block_first   (block_first),
    .block_fields  (block_fields),
    .block_extra   (block_extra),
    .block_release (block_release)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    rsse_engine #(
      .ENGINE (e),
      .ENGINES(ENGINES)
    ) u_engine (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .buf_write    (buf_write[e]),
      .buf_addr     (buf_addr[e]),
      .buf_even     (buf_even),
      .buf_odd      (buf_odd),
      .block_valid  (block_valid[e]),
      .block_region (block_region),
      .block_tag    (block_tag),
      .block_first  (block_first),
      .block_fields (block_fields),
      .block_extra  (block_extra),
      .block_release(block_release[e]),
      .report_valid (report_valid[e]),
      .report_late  (report_late[e]),
      .report_tag   (report_tag[e]),
      .report_phase (report_phase[e]),
      .turn_valid   (turn_valid),
      .turn_engine  (turn_engine),
      .turn_value   (turn_value),
      .sym_valid    (sym_valid[e]),
      .sym_data     (sym_data[e]),
      .sym_take     (sym_take[e])
    );
  end

  rsse_merge #(
    .ENGINES     (ENGINES),
    .OUTPUT_DEPTH(OUTPUT_DEPTH)
  ) u_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .sym_valid   (sym_valid),
    .sym_data    (sym_data),
    .sym_take    (sym_take),
    .report_valid(report_valid),
    .report_late (report_late),
    .report_tag  (report_tag),
    .report_phase(report_phase),
    .turn_valid  (turn_valid),
    .turn_engine (turn_engine),
    .turn_value  (turn_value),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data),
    .pair_taken  (pair_taken)
  );

  rsse_merge_output #(
    .DEPTH(OUTPUT_DEPTH)
  ) u_merge_output (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .pair_valid(pair_valid),
    .pair_data (pair_data),
    .pair_taken(pair_taken),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_point0(out_point0),
    .out_i0    (out_i0),
    .out_q0    (out_q0),
    .out_point1(out_point1),
    .out_i1    (out_i1),
    .out_q1    (out_q1)
  );

endmodule
