// Reset synchronizer

module rsse_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic released;

  // Assert at once, release after two edges
  rsse_sync u_sync (
    .clk  (clk),
    .rst_n(async_rst_n),
    .d    (1'b1),
    .q    (released)
  );

  // Hand the pin straight through in test modes
  assign rst_n = test_mode ? async_rst_n : released;

endmodule
