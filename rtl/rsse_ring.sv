// Register ring

module rsse_ring (
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_load,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_load,

  input  logic         copy_ask,
  input  logic         copy_ack,
  output logic         copy_request,
  output logic [127:0] copy_fields
);

  // Field reset values, position 0 in the low byte
  localparam logic [127:0] FIELD_RESET = {
    8'd0,  8'd0,  8'd32, 8'd95,
    8'd0,  8'd0,  8'd0,  8'd0,
    8'd0,  8'd0,  8'd0,  8'd0,
    8'd0,  8'd0,  8'd0,  8'd64
  };

  logic [127:0] chain;
  logic [127:0] latest;

  logic         accept;
  logic         beat_load;
  logic [7:0]   beat_data;
  logic         pop;
  logic         head_open;
  logic         beat_to_head;
  logic         spare_valid;
  logic         spare_valid_next;
  logic [7:0]   spare_data;
  logic         spare_load;

  logic         ask_synced;
  logic         ack_synced;
  logic         pending;
  logic         start;

  assign accept = ring_in_valid & ring_in_ready;

  // Form the outgoing beat
  assign beat_load = ring_in_load;
  assign beat_data = ring_in_load ? ring_in_data : chain[127:120];

  // Shift on data beats, load on load beats
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      chain <= FIELD_RESET;
    end else if (accept & !ring_in_load) begin
      chain <= {chain[119:0], ring_in_data};
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      latest <= FIELD_RESET;
    end else if (accept & ring_in_load) begin
      latest <= chain;
    end
  end

  // Two-beat output buffer, head drives the pins
  assign pop = ring_out_valid & ring_out_ready;
  assign head_open = !ring_out_valid | pop;
  assign beat_to_head = head_open & !spare_valid;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else if (head_open) begin
      ring_out_valid <= spare_valid | accept;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'd0;
      ring_out_load <= 1'b0;
    end else if (head_open & spare_valid) begin
      ring_out_data <= spare_data;
      ring_out_load <= spare_load;
    end else if (beat_to_head & accept) begin
      ring_out_data <= beat_data;
      ring_out_load <= beat_load;
    end
  end

  always_comb begin
    if (head_open) begin
      spare_valid_next = spare_valid & accept;
    end else begin
      spare_valid_next = spare_valid | accept;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      spare_valid <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      ring_in_ready <= !spare_valid_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept & !beat_to_head) begin
      spare_data <= beat_data;
      spare_load <= beat_load;
    end
  end

  // Core levels into the ring domain
  rsse_sync u_ask_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (copy_ask),
    .q    (ask_synced)
  );

  // Start from an acknowledge that may be high, so that no transfer begins
  // before the core's real level has come through after a ring reset.
  rsse_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (copy_ack),
    .q    (ack_synced)
  );

  // Remember loads until a transfer carries them
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
    end else if (accept & ring_in_load) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  // Four-phase request
  assign start = !copy_request & !ack_synced & (pending | ask_synced);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      copy_request <= 1'b0;
    end else if (start) begin
      copy_request <= 1'b1;
    end else if (ack_synced) begin
      copy_request <= 1'b0;
    end
  end

  // Held fields keep their value through a ring reset, so that a transfer
  // cut short by the reset can never hand the core a mixed copy.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      copy_fields <= latest;
    end
  end

endmodule
