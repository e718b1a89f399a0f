// Symbol queue of one merge bank

module rsse_engine_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        store [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    output_free;
  logic                    from_store;
  logic                    to_output;
  logic                    to_store;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // The head waits in the output register, the rest in the store behind it
  assign output_free = !valid || pop;
  assign from_store = output_free && count != '0;
  assign to_output = output_free && count == '0 && push;
  assign to_store = push && !to_output;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (from_store) begin
        read_pointer <= advance(read_pointer);
      end
      if (output_free) begin
        valid <= from_store || to_output;
      end
      if (to_store) begin
        write_pointer <= advance(write_pointer);
      end
      count <= count + (POINTER_BITS + 1)'(to_store) - (POINTER_BITS + 1)'(from_store);
    end
  end

  // Gate the output register on a load from either side
  logic data_clk;

  rsse_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (from_store || to_output),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
    end else if (from_store) begin
      data <= store[read_pointer];
    end else begin
      data <= push_data;
    end
  end

  // Gate the store on a write
  // The whole array shares one gate, because sign-off's RTL reader keeps an
  // array as a memory and maps it to registers only on one write clock.
  logic store_clk;

  rsse_clock_gate u_store_gate (
    .clk      (clk),
    .enable   (to_store),
    .scan_en  (scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    store[write_pointer] <= push_data;
  end

endmodule
