// Two-port 512x16 SRAM

module rsse_sram_512x16 #(
  parameter bit A_READS = 1'b1,
  parameter bit B_READS = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        a_read,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [15:0] a_write_data,
  output logic [15:0] a_read_data,

  input  logic        b_read,
  input  logic        b_write,
  input  logic [8:0]  b_address,
  input  logic [15:0] b_write_data,
  output logic [15:0] b_read_data
);

  logic        a_enable;
  logic        b_enable;
  logic        a_clk;
  logic        b_clk;
  logic [15:0] a_dout;
  logic [15:0] b_dout;

  assign a_enable = a_read | a_write;
  assign b_enable = b_read | b_write;

  // Clock each port only when it is accessed
  rsse_clock_gate u_a_gate (
    .clk      (clk),
    .enable   (a_enable),
    .scan_en  (scan_en),
    .gated_clk(a_clk)
  );

  rsse_clock_gate u_b_gate (
    .clk      (clk),
    .enable   (b_enable),
    .scan_en  (scan_en),
    .gated_clk(b_clk)
  );

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK      (a_clk),
    .A_MEN      (a_enable),
    .A_WEN      (a_write),
    .A_REN      (a_read),
    .A_ADDR     (a_address),
    .A_DIN      (a_write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (a_dout),
    .A_BM       ({16{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (16'd0),
    .A_BIST_BM  (16'd0),
    .B_CLK      (b_clk),
    .B_MEN      (b_enable),
    .B_WEN      (b_write),
    .B_REN      (b_read),
    .B_ADDR     (b_address),
    .B_DIN      (b_write_data),
    .B_DLY      (1'b1),
    .B_DOUT     (b_dout),
    .B_BM       ({16{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN (16'd0),
    .B_BIST_BM  (16'd0)
  );

  // Capture read data in the cycle after the read, with no logic behind DOUT
  generate
    if (A_READS) begin : g_a_output
      logic a_read_last;
      logic a_capture_clk;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          a_read_last <= 1'b0;
        end else begin
          a_read_last <= a_read;
        end
      end

      rsse_clock_gate u_a_capture_gate (
        .clk      (clk),
        .enable   (a_read_last),
        .scan_en  (scan_en),
        .gated_clk(a_capture_clk)
      );

      always_ff @(posedge a_capture_clk) begin
        a_read_data <= a_dout;
      end
    end else begin : g_a_write_only
      assign a_read_data = '0;
    end

    if (B_READS) begin : g_b_output
      logic b_read_last;
      logic b_capture_clk;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          b_read_last <= 1'b0;
        end else begin
          b_read_last <= b_read;
        end
      end

      rsse_clock_gate u_b_capture_gate (
        .clk      (clk),
        .enable   (b_read_last),
        .scan_en  (scan_en),
        .gated_clk(b_capture_clk)
      );

      always_ff @(posedge b_capture_clk) begin
        b_read_data <= b_dout;
      end
    end else begin : g_b_write_only
      assign b_read_data = '0;
    end
  endgenerate

endmodule
