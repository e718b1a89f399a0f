// Merge queue

module rsse_merge_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             filled,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // Gate the entries on a write, where they are wide enough to pay for a gate
  // The whole array shares one gate, because sign-off's RTL reader keeps an
  // array as a memory and maps it to registers only on one write clock.
  if (WIDTH >= 8) begin : g_gated
    logic entry_clk;

    rsse_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (push),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[write_pointer] <= push_data;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (push) begin
        entries[write_pointer] <= push_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  assign filled = count != '0;
  assign head = entries[read_pointer];

  // Reports have no back-pressure, and the queue is sized never to fill
  always_ff @(posedge clk) begin
    if (rst_n) begin
      queue_kept: assert (!push | pop | (count != (POINTER_BITS + 1)'(DEPTH)));
      queue_read: assert (!pop | filled);
    end
  end

endmodule
