// ============================================================================
// sgw_tracker.sv
// Ordering and flush tracker for media writes
// ============================================================================

module sgw_tracker #(
  parameter int WRITE_TAGS   = 64,
  parameter int RECORD_SLOTS = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  output logic                              draining,
  // persist port
  input  logic                              ack_valid,
  input  logic [6:0]                        ack_tag,
  input  logic                              write_presented,
  output logic                              pf_flush,
  // record allocation
  input  logic                              alloc_valid,
  input  logic [57:0]                       alloc_line,
  input  logic [57:0]                       alloc_end_line,
  input  logic [6:0]                        alloc_lines,
  input  logic [15:0]                       alloc_tag,
  input  logic                              alloc_first,
  input  logic                              alloc_last,
  input  logic [5:0]                        alloc_first_byte,
  input  logic [5:0]                        alloc_last_byte,
  output logic                              rec_full,
  output logic [$clog2(RECORD_SLOTS)-1:0]   alloc_id,
  output logic [$clog2(RECORD_SLOTS)-1:0]   oldest,
  // staging progress
  input  logic                              stage_base_valid,
  input  logic [$clog2(RECORD_SLOTS)-1:0]   stage_base_rec,
  input  logic [5:0]                        stage_base_slot,
  input  logic                              staged_valid,
  input  logic [$clog2(RECORD_SLOTS)-1:0]   staged_rec,
  // hazard check of old-line reads
  input  logic [57:0]                       r4_line,
  input  logic [57:0]                       r4_end_line,
  input  logic [$clog2(RECORD_SLOTS)-1:0]   r4_txn_first,
  output logic                              r4_hazard,
  // record table
  output logic [RECORD_SLOTS-1:0]           rec_valid,
  output logic [RECORD_SLOTS-1:0][57:0]     rec_line,
  output logic [RECORD_SLOTS-1:0][57:0]     rec_end_line,
  output logic [RECORD_SLOTS-1:0][6:0]      rec_lines,
  output logic [RECORD_SLOTS-1:0][15:0]     rec_tag,
  output logic [RECORD_SLOTS-1:0]           rec_first,
  output logic [RECORD_SLOTS-1:0]           rec_last,
  output logic [RECORD_SLOTS-1:0][5:0]      rec_first_byte,
  output logic [RECORD_SLOTS-1:0][5:0]      rec_last_byte,
  output logic [RECORD_SLOTS-1:0][5:0]      rec_next_slot,
  output logic [RECORD_SLOTS-1:0][6:0]      rec_issued,
  output logic [RECORD_SLOTS-1:0]           data_ready,
  // write tags
  output logic                              tag_valid,
  output logic [6:0]                        tag_value,
  input  logic                              grant_valid,
  input  logic [1:0]                        grant_kind,
  input  logic [$clog2(RECORD_SLOTS)-1:0]   grant_rec,
  input  logic                              accept_valid,
  input  logic [1:0]                        accept_kind,
  input  logic [$clog2(RECORD_SLOTS)-1:0]   accept_rec,
  // retirement and commit
  output logic                              retire_valid,
  output logic [6:0]                        retire_lines,
  output logic                              retire_last,
  output logic [15:0]                       retire_tag,
  input  logic                              retire_ready,
  output logic                              commit_acked,
  // trace source 2
  output logic [127:0]                      trace_word
);

  localparam int RS = RECORD_SLOTS;
  localparam int RW = $clog2(RECORD_SLOTS);
  localparam int TW = 7;

  localparam logic [1:0] KIND_LOG    = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_DATA   = 2'd2;
  localparam logic [1:0] KIND_COMMIT = 2'd3;

  localparam logic [7:0] DRAIN_CYCLES = 8'd128;

  // ==========================================================================
  // Drain window and flush
  // ==========================================================================

  logic [7:0] drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (drain_count != DRAIN_CYCLES) begin
      drain_count <= drain_count + 1'b1;
    end
  end

  assign draining = (drain_count != DRAIN_CYCLES);

  // Flush in the first drain cycle, then after every cycle in which a write
  // was on the pins. That covers every accepted write without waiting for
  // the registered ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_flush <= 1'b0;
    end else begin
      pf_flush <= (drain_count == '0) || write_presented;
    end
  end

  // ==========================================================================
  // Tag table
  // ==========================================================================

  logic [WRITE_TAGS-1:0]         tag_pending;
  logic [WRITE_TAGS-1:0][1:0]    tag_kind;
  logic [WRITE_TAGS-1:0][RW-1:0] tag_rec;
  logic [WRITE_TAGS-1:0]         tag_free;

  logic          ack_hit;
  logic [1:0]    ack_kind;
  logic [RW-1:0] ack_rec;
  logic          ack_log;
  logic          ack_data;

  always_comb begin
    ack_hit  = 1'b0;
    ack_kind = '0;
    ack_rec  = '0;
    for (int t = 0; t < WRITE_TAGS; t++) begin
      if (ack_tag == TW'(t)) begin
        ack_hit  = ack_valid && !draining && tag_pending[t];
        ack_kind = tag_kind[t];
        ack_rec  = tag_rec[t];
      end
    end
  end

  assign ack_log      = ack_hit && ((ack_kind == KIND_LOG) || (ack_kind == KIND_HEADER));
  assign ack_data     = ack_hit && (ack_kind == KIND_DATA);
  assign commit_acked = ack_hit && (ack_kind == KIND_COMMIT);

  // Free-tag queue
  // Two tags are taken out of the free set ahead of use, so a grant never
  // waits on the priority encoder.
  logic [1:0][TW-1:0] queue_tag;
  logic [1:0]         queue_fill;
  logic               queue_pop;
  logic               queue_push;
  logic [TW-1:0]      first_free;
  logic               any_free;

  always_comb begin
    any_free   = 1'b0;
    first_free = '0;
    for (int t = WRITE_TAGS - 1; t >= 0; t--) begin
      if (tag_free[t]) begin
        any_free   = 1'b1;
        first_free = TW'(t);
      end
    end
  end

  assign tag_valid  = (queue_fill != 2'd0);
  assign tag_value  = queue_tag[0];
  assign queue_pop  = grant_valid;
  assign queue_push = any_free && (queue_fill != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_fill <= '0;
      queue_tag  <= '0;
    end else begin
      queue_fill <= queue_fill + 2'(queue_push) - 2'(queue_pop);
      if (queue_pop) begin
        queue_tag[0] <= queue_tag[1];
      end
      if (queue_push) begin
        if (queue_pop) begin
          queue_tag[queue_fill == 2'd2 ? 1 : 0] <= first_free;
        end else begin
          queue_tag[queue_fill[0]] <= first_free;
        end
      end
    end
  end

  for (genvar t = 0; t < WRITE_TAGS; t++) begin : g_tag
    logic take;
    logic release_tag;

    assign take        = grant_valid && (tag_value == TW'(t));
    assign release_tag = ack_hit && (ack_tag == TW'(t));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_pending[t] <= 1'b0;
        tag_free[t]    <= 1'b1;
      end else begin
        if (take) begin
          tag_pending[t] <= 1'b1;
        end else if (release_tag) begin
          tag_pending[t] <= 1'b0;
        end
        if (queue_push && (first_free == TW'(t))) begin
          tag_free[t] <= 1'b0;
        end else if (release_tag) begin
          tag_free[t] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        tag_kind[t] <= grant_kind;
        tag_rec[t]  <= grant_rec;
      end
    end
  end

  // ==========================================================================
  // Record table
  // ==========================================================================

  logic [RW-1:0]         alloc_ptr;
  logic [RS-1:0][6:0]    log_pending;
  logic [RS-1:0]         fence_clear;
  logic [RS-1:0][6:0]    avail;
  logic [RS-1:0]         has_staged;
  logic [RS-1:0][6:0]    data_acked;
  logic [RS-1:0]         data_done;
  logic [RS-1:0][6:0]    accepted;
  logic [RS-1:0]         all_accepted;
  logic                  retire;

  assign alloc_id  = alloc_ptr;
  assign rec_full  = rec_valid[alloc_ptr];
  assign retire    = retire_valid && retire_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      oldest    <= '0;
    end else begin
      if (alloc_valid) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (retire) begin
        oldest <= oldest + 1'b1;
      end
    end
  end

  for (genvar r = 0; r < RS; r++) begin : g_rec
    logic alloc_here;
    logic ack_log_here;
    logic ack_data_here;
    logic grant_here;
    logic staged_here;
    logic accept_here;

    assign alloc_here    = alloc_valid && (alloc_ptr == RW'(r));
    assign ack_log_here  = ack_log && (ack_rec == RW'(r));
    assign ack_data_here = ack_data && (ack_rec == RW'(r));
    assign grant_here    = grant_valid && (grant_kind == KIND_DATA) && (grant_rec == RW'(r));
    assign staged_here   = staged_valid && (staged_rec == RW'(r));
    assign accept_here   = accept_valid && (accept_kind == KIND_DATA) && (accept_rec == RW'(r));

    // fixed fields
    always_ff @(posedge clk) begin
      if (alloc_here) begin
        rec_line[r]       <= alloc_line;
        rec_end_line[r]   <= alloc_end_line;
        rec_lines[r]      <= alloc_lines;
        rec_tag[r]        <= alloc_tag;
        rec_first[r]      <= alloc_first;
        rec_last[r]       <= alloc_last;
        rec_first_byte[r] <= alloc_first_byte;
        rec_last_byte[r]  <= alloc_last_byte;
      end
    end

    // fence
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rec_valid[r]   <= 1'b0;
        log_pending[r] <= '0;
        fence_clear[r] <= 1'b0;
      end else if (alloc_here) begin
        rec_valid[r]   <= 1'b1;
        log_pending[r] <= alloc_lines + 7'd1;
        fence_clear[r] <= 1'b0;
      end else begin
        if (retire && (oldest == RW'(r))) begin
          rec_valid[r] <= 1'b0;
        end
        if (ack_log_here) begin
          log_pending[r] <= log_pending[r] - 1'b1;
          if (log_pending[r] == 7'd1) begin
            fence_clear[r] <= 1'b1;
          end
        end
      end
    end

    // staged and issued data lines
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        avail[r]         <= '0;
        has_staged[r]    <= 1'b0;
        rec_issued[r]    <= '0;
        rec_next_slot[r] <= '0;
      end else if (alloc_here) begin
        avail[r]         <= '0;
        has_staged[r]    <= 1'b0;
        rec_issued[r]    <= '0;
      end else begin
        avail[r] <= avail[r] + 7'(staged_here) - 7'(grant_here);
        if (staged_here && !grant_here) begin
          has_staged[r] <= 1'b1;
        end else if (grant_here && !staged_here) begin
          has_staged[r] <= (avail[r] != 7'd1);
        end
        if (grant_here) begin
          rec_issued[r] <= rec_issued[r] + 1'b1;
        end
        if (stage_base_valid && (stage_base_rec == RW'(r))) begin
          rec_next_slot[r] <= stage_base_slot;
        end else if (grant_here) begin
          rec_next_slot[r] <= rec_next_slot[r] + 1'b1;
        end
      end
    end

    // acknowledged and accepted data writes
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_acked[r]   <= '0;
        data_done[r]    <= 1'b0;
        accepted[r]     <= '0;
        all_accepted[r] <= 1'b1;
      end else if (alloc_here) begin
        data_acked[r]   <= '0;
        data_done[r]    <= 1'b0;
        accepted[r]     <= '0;
        all_accepted[r] <= 1'b0;
      end else begin
        if (ack_data_here) begin
          data_acked[r] <= data_acked[r] + 1'b1;
          if (data_acked[r] + 7'd1 == rec_lines[r]) begin
            data_done[r] <= 1'b1;
          end
        end
        if (accept_here) begin
          accepted[r] <= accepted[r] + 1'b1;
          if (accepted[r] + 7'd1 == rec_lines[r]) begin
            all_accepted[r] <= 1'b1;
          end
        end
      end
    end

    assign data_ready[r] = fence_clear[r] && has_staged[r];
  end

  // ==========================================================================
  // Old-line hazard check
  // ==========================================================================

  // A record blocks the read while it belongs to an earlier transaction, has
  // data writes not yet accepted and overlaps the lines still to be read. The
  // range test is conservative, so a clean result stays clean as the read
  // address advances.
  logic [RS-1:0] blocking;
  logic [RW-1:0] first_age;

  assign first_age = r4_txn_first - oldest;

  for (genvar r = 0; r < RS; r++) begin : g_hazard
    logic [RW-1:0] age;

    assign age         = RW'(r) - oldest;
    assign blocking[r] = rec_valid[r] && !all_accepted[r] && (age < first_age) &&
                         (rec_line[r] < r4_end_line) && (r4_line < rec_end_line[r]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_hazard <= 1'b1;
    end else begin
      r4_hazard <= |blocking;
    end
  end

  // ==========================================================================
  // Retirement in allocation order
  // ==========================================================================

  assign retire_valid = rec_valid[oldest] && data_done[oldest];
  assign retire_lines = rec_lines[oldest];
  assign retire_last  = rec_last[oldest];
  assign retire_tag   = rec_tag[oldest];

  // ==========================================================================
  // Trace source 2
  // ==========================================================================

  logic [RS-1:0] waiting_fence;
  logic [6:0]    free_count;
  logic [127:0]  trace_next;

  assign waiting_fence = rec_valid & ~fence_clear;

  always_comb begin
    free_count = '0;
    for (int t = 0; t < WRITE_TAGS; t++) begin
      free_count = free_count + 7'(tag_free[t]);
    end
  end

  always_comb begin
    trace_next         = '0;
    trace_next[0]      = ack_hit;
    trace_next[7:1]    = ack_tag;
    trace_next[9:8]    = ack_kind;
    trace_next[13:10]  = 4'(ack_rec);
    trace_next[14]     = grant_valid;
    trace_next[16:15]  = grant_kind;
    trace_next[20:17]  = 4'(grant_rec);
    trace_next[27:21]  = tag_value;
    trace_next[28]     = pf_flush;
    trace_next[29]     = retire;
    trace_next[30]     = commit_acked;
    trace_next[31]     = r4_hazard;
    trace_next[39:32]  = 8'(waiting_fence);
    trace_next[47:40]  = 8'(fence_clear & rec_valid);
    trace_next[55:48]  = 8'(data_ready);
    trace_next[63:56]  = 8'(rec_valid);
    trace_next[70:64]  = free_count;
    trace_next[74:71]  = 4'(oldest);
    trace_next[78:75]  = 4'(alloc_ptr);
    trace_next[85:79]  = log_pending[oldest];
    trace_next[92:86]  = data_acked[oldest];
  end

  always_ff @(posedge clk) begin
    trace_word <= trace_next;
  end

endmodule
