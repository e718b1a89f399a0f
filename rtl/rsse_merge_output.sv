// Output buffer and registers

module rsse_merge_output #(
  parameter int DEPTH = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pair_valid,
  input  logic [39:0] pair_data,
  output logic        pair_taken,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [3:0]  out_point0,
  output logic [7:0]  out_i0,
  output logic [7:0]  out_q0,
  output logic [3:0]  out_point1,
  output logic [7:0]  out_i1,
  output logic [7:0]  out_q1
);

  // The output registers hold one pair and the store the rest
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_BITS = $clog2(STORE + 1);

  logic [39:0]             store [STORE];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic                    pop;
  logic                    head_open;
  logic                    from_store;
  logic                    to_head;
  logic                    to_store;

  assign pop = out_valid & out_ready;
  assign head_open = !out_valid | pop;
  assign from_store = head_open & (stored != '0);
  assign to_head = head_open & (stored == '0) & pair_valid;
  assign to_store = pair_valid & !to_head;

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      {out_point0, out_i0, out_q0, out_point1, out_i1, out_q1} <= 40'd0;
    end else begin
      if (head_open) begin
        out_valid <= from_store | pair_valid;
      end
      if (from_store) begin
        {out_point0, out_i0, out_q0, out_point1, out_i1, out_q1} <= store[read_pointer];
      end else if (to_head) begin
        {out_point0, out_i0, out_q0, out_point1, out_i1, out_q1} <= pair_data;
      end
    end
  end

  // Store behind the output registers. The free place at the write pointer
  // takes every incoming pair, so that out_ready only moves the pointer and
  // stays out of the store's gate enable. The whole array shares one gate,
  // because sign-off's RTL reader keeps an array as a memory and maps it to
  // registers only on one write clock.
  logic store_clk;

  rsse_clock_gate u_store_gate (
    .clk      (clk),
    .enable   (pair_valid),
    .scan_en  (scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    store[write_pointer] <= pair_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (to_store) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_store) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_BITS'(to_store) - COUNT_BITS'(from_store);
    end
  end

  // Return a credit for every pair that leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_taken <= 1'b0;
    end else begin
      pair_taken <= pop;
    end
  end

  // The merge sends a pair only against a credit
  always_ff @(posedge clk) begin
    if (rst_n) begin
      store_kept: assert (!to_store | (stored != COUNT_BITS'(STORE)) | from_store);
    end
  end

endmodule
