// Block distributor

module rsse_distributor #(
  parameter int ENGINES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      fields_valid,

  input  logic                      pf_valid,
  input  logic [15:0]               pf_even,
  input  logic [15:0]               pf_odd,
  input  logic                      pf_block_start,
  input  logic [127:0]              pf_fields,
  output logic                      pf_ready,

  output logic [ENGINES-1:0]        buf_write,
  output logic [ENGINES-1:0][8:0]   buf_addr,
  output logic [15:0]               buf_even,
  output logic [15:0]               buf_odd,
  output logic [ENGINES-1:0]        block_valid,
  output logic [2:0]                block_region,
  output logic [2:0]                block_tag,
  output logic                      block_first,
  output logic [47:0]               block_fields,
  output logic [15:0]               block_extra,
  input  logic [ENGINES-1:0]        block_release
);

  localparam int ENGINE_BITS = (ENGINES > 1) ? $clog2(ENGINES) : 1;
  localparam int FIRST_BLOCKS = 6 * ENGINES;
  localparam int COUNT_BITS = $clog2(FIRST_BLOCKS + 1);
  localparam int REGIONS = 5;
  localparam int REGION_WORDS = 96;
  localparam int ZERO_PAIRS = 16;

  // Fields kept per block: {H1_I, H1_Q, RING_RATIO, PHASE_GAIN, FREQ_GAIN, INITIAL_PHASE}
  typedef struct packed {
    logic [15:0] h1;
    logic [7:0]  ring_ratio;
    logic [7:0]  phase_gain;
    logic [7:0]  freq_gain;
    logic [7:0]  initial_phase;
  } block_fields_t;

  // Start-up sequence
  logic       zeroing;
  logic       running;
  logic [3:0] zero_count;
  logic       first_waiting;

  // Next block to open
  logic [ENGINE_BITS-1:0] next_engine;
  logic [2:0]             next_tag;
  logic [COUNT_BITS-1:0]  opened_count;
  logic                   next_lane;

  // Region bookkeeping per engine
  logic [ENGINES-1:0][2:0] free_regions;
  logic [ENGINES-1:0][2:0] next_region;

  // Two blocks are open at a time, block n in lane n mod 2
  logic [1:0]                        lane_active;
  logic [1:0][ENGINE_BITS-1:0]       lane_engine;
  logic [1:0][2:0]                   lane_region;
  logic [1:0][6:0]                   lane_offset;
  logic [1:0][2:0]                   lane_tag;
  logic [1:0]                        lane_first;
  block_fields_t [1:0]               lane_fields;

  logic                              pair_valid;
  logic                              open_block;
  logic                              fields_arrive;
  logic                              fields_lane;
  block_fields_t                     arriving_fields;
  logic [1:0]                        lane_opens;
  logic [1:0]                        lane_writes;
  logic [1:0]                        lane_closes;
  logic [1:0][ENGINE_BITS-1:0]       write_engine;
  logic [1:0][2:0]                   write_region;
  logic [1:0][6:0]                   write_offset;
  logic [1:0][8:0]                   write_address;
  logic [1:0]                        closed;

  // Zero samples ahead of symbol 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zeroing <= 1'b0;
      running <= 1'b0;
      zero_count <= 4'd0;
    end else if (fields_valid & !zeroing & !running) begin
      zeroing <= 1'b1;
    end else if (zeroing) begin
      zero_count <= zero_count + 4'd1;
      if (zero_count == 4'(ZERO_PAIRS - 1)) begin
        zeroing <= 1'b0;
        running <= 1'b1;
      end
    end
  end

  // Block 0 opens with the zeros and gets its fields with symbol 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_waiting <= 1'b0;
    end else if (zeroing & (zero_count == 4'd0)) begin
      first_waiting <= 1'b1;
    end else if (pf_valid & pf_block_start) begin
      first_waiting <= 1'b0;
    end
  end

  assign pair_valid = zeroing | pf_valid;
  assign open_block = (zeroing & (zero_count == 4'd0)) | (pf_valid & pf_block_start & !first_waiting);
  assign fields_arrive = pf_valid & pf_block_start;
  assign fields_lane = first_waiting ? 1'b0 : next_lane;

  assign arriving_fields.h1 = {pf_fields[87:80], pf_fields[95:88]};
  assign arriving_fields.ring_ratio = pf_fields[103:96];
  assign arriving_fields.phase_gain = pf_fields[111:104];
  assign arriving_fields.freq_gain = pf_fields[119:112];
  assign arriving_fields.initial_phase = pf_fields[127:120];

  // Where each lane writes this pair
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      lane_opens[x] = open_block & (next_lane == 1'(x));
      lane_writes[x] = pair_valid & (lane_active[x] | lane_opens[x]);
      write_engine[x] = lane_opens[x] ? next_engine : lane_engine[x];
      write_region[x] = lane_opens[x] ? next_region[next_engine] : lane_region[x];
      write_offset[x] = lane_opens[x] ? 7'd0 : lane_offset[x];
      write_address[x] = 9'(REGION_WORDS) * 9'(write_region[x]) + 9'(write_offset[x]);
      lane_closes[x] = lane_writes[x] & (write_offset[x] == 7'(REGION_WORDS - 1));
    end
  end

  // Lane state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active <= 2'b00;
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (lane_opens[x]) begin
          lane_active[x] <= 1'b1;
        end else if (lane_closes[x]) begin
          lane_active[x] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (lane_opens[x]) begin
        lane_engine[x] <= next_engine;
        lane_region[x] <= next_region[next_engine];
        lane_tag[x] <= next_tag;
        lane_first[x] <= opened_count < COUNT_BITS'(FIRST_BLOCKS);
      end
      if (lane_writes[x]) begin
        lane_offset[x] <= write_offset[x] + 7'd1;
      end
      if (fields_arrive & (fields_lane == 1'(x))) begin
        lane_fields[x] <= arriving_fields;
      end
    end
  end

  // Next block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_engine <= '0;
      next_tag <= 3'd0;
      opened_count <= '0;
      next_lane <= 1'b0;
    end else if (open_block) begin
      next_engine <= (next_engine == ENGINE_BITS'(ENGINES - 1)) ? '0 : next_engine + 1'b1;
      next_tag <= next_tag + 3'd1;
      next_lane <= !next_lane;
      if (opened_count < COUNT_BITS'(FIRST_BLOCKS)) begin
        opened_count <= opened_count + 1'b1;
      end
    end
  end

  // Regions are taken in order and come back in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        free_regions[e] <= 3'(REGIONS);
        next_region[e] <= 3'd0;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (open_block & (next_engine == ENGINE_BITS'(e))) begin
          free_regions[e] <= free_regions[e] - 3'd1 + 3'(block_release[e]);
          next_region[e] <= (next_region[e] == 3'(REGIONS - 1)) ? 3'd0 : next_region[e] + 3'd1;
        end else if (block_release[e]) begin
          free_regions[e] <= free_regions[e] + 3'd1;
        end
      end
    end
  end

  // The prefilter may start the next block once its engine has a free region
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_ready <= 1'b0;
    end else begin
      pf_ready <= running & (first_waiting | (free_regions[next_engine] != 3'd0));
    end
  end

  // Buffer writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_write <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        buf_write[e] <= (lane_writes[0] & (write_engine[0] == ENGINE_BITS'(e))) | (lane_writes[1] & (write_engine[1] == ENGINE_BITS'(e)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (lane_writes[0] & (write_engine[0] == ENGINE_BITS'(e))) begin
        buf_addr[e] <= write_address[0];
      end else if (lane_writes[1] & (write_engine[1] == ENGINE_BITS'(e))) begin
        buf_addr[e] <= write_address[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      buf_even <= zeroing ? 16'd0 : pf_even;
      buf_odd <= zeroing ? 16'd0 : pf_odd;
    end
  end

  // Hand a block over in the cycle after its last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed <= 2'b00;
    end else begin
      closed <= lane_closes;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        block_valid[e] <= (closed[0] & (lane_engine[0] == ENGINE_BITS'(e))) | (closed[1] & (lane_engine[1] == ENGINE_BITS'(e)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (closed[x]) begin
        block_region <= lane_region[x];
        block_tag <= lane_tag[x];
        block_first <= lane_first[x];
        block_fields <= {lane_fields[x].h1, lane_fields[1-x].h1, lane_fields[x].ring_ratio, lane_fields[x].phase_gain};
        block_extra <= {lane_fields[x].freq_gain, lane_fields[x].initial_phase};
      end
    end
  end

endmodule
