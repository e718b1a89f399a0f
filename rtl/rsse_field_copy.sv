// Core copy of the ring fields

module rsse_field_copy (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         copy_request,
  input  logic [127:0] copy_fields,
  output logic         copy_ask,
  output logic         copy_ack,

  output logic [127:0] fields,
  output logic         fields_valid
);

  logic request_synced;
  logic rising;

  // Start from a request that may be high, so that a transfer begun before
  // this reset is acknowledged without being copied.
  rsse_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (copy_request),
    .q    (request_synced)
  );

  // The acknowledge follows the request. It is high during reset, which
  // ends a transfer in progress and keeps the ring from starting one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_ack <= 1'b1;
    end else begin
      copy_ack <= request_synced;
    end
  end

  assign rising = request_synced & !copy_ack;

  // Copy on a rising request
  always_ff @(posedge clk) begin
    if (rising) begin
      fields <= copy_fields;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fields_valid <= 1'b0;
    end else if (rising) begin
      fields_valid <= 1'b1;
    end
  end

  // Ask for a copy once after every reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_ask <= 1'b0;
    end else begin
      copy_ask <= !fields_valid & !rising;
    end
  end

endmodule
