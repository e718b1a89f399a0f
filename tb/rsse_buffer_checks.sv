// Input buffer read checks

// Every word that the trellis reads must have been written since its last
// read, because an occupied slot reads each word of its block's region once.
// The checker is bound to the macro, which a netlist keeps while it flattens
// the wrapper, and sees the macro's pins alone. Sign-off refuses a bench that
// reaches inside the design, so only the make runs compile this file.
module rsse_input_read_check (
  input logic       A_CLK,
  input logic       A_MEN,
  input logic       A_WEN,
  input logic [8:0] A_ADDR,
  input logic       B_CLK,
  input logic       B_MEN,
  input logic       B_REN,
  input logic [8:0] B_ADDR
);

  bit [511:0] unread = '0;

  // Mark each written word
  always @(posedge A_CLK) begin
    if (A_MEN === 1'b1 && A_WEN === 1'b1 && !$isunknown(A_ADDR))
      unread[A_ADDR] = 1'b1;
  end

  // Take each read word, and stop on one that holds no sample
  always @(posedge B_CLK) begin
    if (B_MEN === 1'b1 && B_REN === 1'b1) begin
      if ($isunknown(B_ADDR)) begin
        $display("BENCH FAIL %m: input buffer read at an unknown address");
        $error("input buffer read at an unknown address");
        $finish;
      end else if (!unread[B_ADDR]) begin
        $display("BENCH FAIL %m: input buffer word %0d read with no sample written since its last read", B_ADDR);
        $error("input buffer read for an empty slot");
        $finish;
      end else begin
        unread[B_ADDR] = 1'b0;
      end
    end
  end

endmodule

bind RM_IHPSG13_2P_512x16_c2_bm_bist rsse_input_read_check u_input_read_check (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_WEN (A_WEN),
  .A_ADDR(A_ADDR),
  .B_CLK (B_CLK),
  .B_MEN (B_MEN),
  .B_REN (B_REN),
  .B_ADDR(B_ADDR)
);
