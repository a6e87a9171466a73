// ============================================================================
// sgw_aligner.sv
// Byte rotator and merge into line staging
// ============================================================================

module sgw_aligner #(
  parameter int RECORD_SLOTS = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  // record parameters, one entry per record in source order
  input  logic                              param_valid,
  input  logic [$clog2(RECORD_SLOTS)-1:0]   param_rec,
  input  logic [5:0]                        param_rotate,
  input  logic                              param_skip_first,
  input  logic [6:0]                        param_arrivals,
  output logic                              param_full,
  // source line returns
  input  logic                              src_valid,
  input  logic [511:0]                      src_data,
  // staging write
  output logic                              stage_wr_en,
  output logic [5:0]                        stage_wr_addr,
  output logic [511:0]                      stage_wr_data,
  // staged line
  output logic                              staged_valid,
  output logic [$clog2(RECORD_SLOTS)-1:0]   staged_rec
);

  localparam int RW = $clog2(RECORD_SLOTS);
  localparam int PD = 4;

  // ==========================================================================
  // Parameter queue
  // ==========================================================================

  logic [PD-1:0][RW-1:0] queue_rec;
  logic [PD-1:0][5:0]    queue_rotate;
  logic [PD-1:0]         queue_skip;
  logic [PD-1:0][6:0]    queue_arrivals;
  logic [1:0]            queue_head;
  logic [1:0]            queue_tail;
  logic [2:0]            queue_fill;
  logic [6:0]            arrival;
  logic                  last_arrival;

  assign param_full   = (queue_fill == 3'(PD));
  assign last_arrival = (arrival == queue_arrivals[queue_head] - 7'd1);

  always_ff @(posedge clk) begin
    if (param_valid) begin
      queue_rec[queue_tail]      <= param_rec;
      queue_rotate[queue_tail]   <= param_rotate;
      queue_skip[queue_tail]     <= param_skip_first;
      queue_arrivals[queue_tail] <= param_arrivals;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_fill <= '0;
      arrival    <= '0;
    end else begin
      if (param_valid) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (src_valid && last_arrival) begin
        queue_head <= queue_head + 1'b1;
        arrival    <= '0;
      end else if (src_valid) begin
        arrival <= arrival + 1'b1;
      end
      queue_fill <= queue_fill + 3'(param_valid) - 3'(src_valid && last_arrival);
    end
  end

  // ==========================================================================
  // Stage 1: rotate by whole lanes
  // ==========================================================================

  logic             s1_valid;
  logic             s1_emit;
  logic [RW-1:0]    s1_rec;
  logic [5:0]       s1_rotate;
  logic [7:0][63:0] s1_data;
  logic [7:0][63:0] src_lanes;
  logic [7:0][63:0] lane_rotated;
  logic [2:0]       lane_shift;
  logic             s1_clk;

  assign src_lanes  = src_data;
  assign lane_shift = queue_rotate[queue_head][5:3];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lane_rotated[k] = src_lanes[3'(k) + lane_shift];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= src_valid;
    end
  end

  sgw_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (src_valid),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data   <= lane_rotated;
    s1_rec    <= queue_rec[queue_head];
    s1_rotate <= queue_rotate[queue_head];
    s1_emit   <= !(queue_skip[queue_head] && (arrival == '0));
  end

  // ==========================================================================
  // Stage 2: rotate by bytes within the line
  // ==========================================================================

  logic             s2_valid;
  logic             s2_emit;
  logic [RW-1:0]    s2_rec;
  logic [5:0]       s2_split;
  logic [63:0][7:0] s2_data;
  logic [63:0][7:0] s1_bytes;
  logic [63:0][7:0] byte_rotated;
  logic             s2_clk;

  assign s1_bytes = s1_data;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      byte_rotated[b] = s1_bytes[6'(b) + {3'd0, s1_rotate[2:0]}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  sgw_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  // Bytes below the split come from the previous source line. A rotation of
  // 0 takes the whole line from the current one.
  always_ff @(posedge s2_clk) begin
    s2_data  <= byte_rotated;
    s2_rec   <= s1_rec;
    s2_emit  <= s1_emit;
    s2_split <= 6'd0 - s1_rotate;
  end

  // ==========================================================================
  // Stage 3: merge with the previous source line and write staging
  // ==========================================================================

  logic [63:0][7:0] previous;
  logic [63:0][7:0] merged;
  logic [63:0][7:0] s3_data;
  logic             s3_valid;
  logic [RW-1:0]    s3_rec;
  logic [5:0]       write_ptr;
  logic             s3_clk;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      merged[b] = (6'(b) < s2_split) ? previous[b] : s2_data[b];
    end
  end

  always_ff @(posedge s2_clk) begin
    previous <= s2_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid  <= 1'b0;
      write_ptr <= '0;
    end else begin
      s3_valid <= s2_valid && s2_emit;
      if (s3_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
    end
  end

  sgw_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (s2_valid && s2_emit),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_data <= merged;
    s3_rec  <= s2_rec;
  end

  assign stage_wr_en   = s3_valid;
  assign stage_wr_addr = write_ptr;
  assign stage_wr_data = s3_data;
  assign staged_valid  = s3_valid;
  assign staged_rec    = s3_rec;

endmodule
