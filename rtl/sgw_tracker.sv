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
  input  logic                              scan_en,
  output logic                              draining,
  // persist port
  input  logic                              ack_valid,
  input  logic [6:0]                        ack_tag,
  input  logic                              write_presented,
  input  logic [6:0]                        write_tag,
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
  // hazard checks of old-line and source-line reads
  input  logic [57:0]                       r4_line,
  input  logic [57:0]                       r4_end_line,
  input  logic [$clog2(RECORD_SLOTS)-1:0]   r4_rec,
  output logic                              r4_hazard,
  input  logic [57:0]                       r4_src_line,
  input  logic [57:0]                       r4_src_end_line,
  input  logic [$clog2(RECORD_SLOTS)-1:0]   r4_src_rec,
  output logic                              r4_src_hazard,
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

  // The drain flag is a flop of its own, because it gates every read return
  // and acknowledge across the block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
      draining    <= 1'b1;
    end else if (draining) begin
      drain_count <= drain_count + 1'b1;
      draining    <= (drain_count != DRAIN_CYCLES - 8'd1);
    end
  end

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

  localparam int TAG_GROUPS = (WRITE_TAGS + 7) / 8;

  logic [WRITE_TAGS-1:0]         tag_pending;
  logic [WRITE_TAGS-1:0][1:0]    tag_kind;
  logic [WRITE_TAGS-1:0][RW-1:0] tag_rec;
  logic [WRITE_TAGS-1:0]         tag_free;

  logic [WRITE_TAGS-1:0] ack_select;
  logic [WRITE_TAGS-1:0] ack_owned;
  logic [WRITE_TAGS-1:0] tag_is_log;
  logic [WRITE_TAGS-1:0] tag_is_data;
  logic [WRITE_TAGS-1:0] tag_is_commit;
  logic                  ack_live;
  logic                  ack_hit;
  logic [1:0]            ack_kind;
  logic [RW-1:0]         ack_rec;
  logic [RS-1:0]         ack_log_rec;
  logic [RS-1:0]         ack_data_rec;
  logic [RS-1:0]         ack_data_q;
  logic                  ack_commit;

  // Acknowledge decode as one-hot AND-OR terms, so the tag lookup is a flat
  // tree. Everything that depends on the tag table alone is computed from
  // registers beside it.
  assign ack_live = ack_valid && !draining;

  always_comb begin
    ack_kind = '0;
    ack_rec  = '0;
    for (int t = 0; t < WRITE_TAGS; t++) begin
      ack_select[t]    = (ack_tag == TW'(t));
      ack_owned[t]     = ack_select[t] && tag_pending[t];
      tag_is_log[t]    = (tag_kind[t] == KIND_LOG) || (tag_kind[t] == KIND_HEADER);
      tag_is_data[t]   = (tag_kind[t] == KIND_DATA);
      tag_is_commit[t] = (tag_kind[t] == KIND_COMMIT);
      ack_kind         = ack_kind | (ack_select[t] ? tag_kind[t] : 2'd0);
      ack_rec          = ack_rec | (ack_select[t] ? tag_rec[t] : RW'(0));
    end
  end

  assign ack_hit    = ack_live && (|ack_owned);
  assign ack_commit = ack_live && (|(ack_owned & tag_is_commit));

  for (genvar r = 0; r < RS; r++) begin : g_ack
    logic [WRITE_TAGS-1:0] owner;

    for (genvar t = 0; t < WRITE_TAGS; t++) begin : g_owner
      assign owner[t] = (tag_rec[t] == RW'(r));
    end

    assign ack_log_rec[r]  = ack_live && (|(ack_owned & owner & tag_is_log));
    assign ack_data_rec[r] = ack_live && (|(ack_owned & owner & tag_is_data));
  end

  // Data and commit acknowledges take effect one cycle later. Only the log
  // acknowledges are on the fence path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_data_q   <= '0;
      commit_acked <= 1'b0;
    end else begin
      ack_data_q   <= ack_data_rec;
      commit_acked <= ack_commit;
    end
  end

  // Free-tag queue
  // Two tags are taken out of the free set ahead of use, so a grant never
  // waits on the priority encoder.
  logic [1:0][TW-1:0]    queue_tag;
  logic [1:0]            queue_fill;
  logic                  queue_pop;
  logic                  queue_push;
  logic [TW-1:0]         first_free;
  logic                  any_free;
  logic [TAG_GROUPS-1:0] group_free;
  logic [TAG_GROUPS-1:0] group_pick;
  logic [WRITE_TAGS-1:0] free_pick;

  // The lowest free tag is picked in two levels, the first group with a free
  // tag and the first free tag in each group, so the pick is a shallow tree.
  always_comb begin
    for (int g = 0; g < TAG_GROUPS; g++) begin
      group_free[g] = 1'b0;
      for (int t = 8 * g; (t < 8 * g + 8) && (t < WRITE_TAGS); t++) begin
        free_pick[t]  = tag_free[t] && !group_free[g];
        group_free[g] = group_free[g] || tag_free[t];
      end
    end
    for (int g = 0; g < TAG_GROUPS; g++) begin
      group_pick[g] = group_free[g];
      for (int h = 0; h < g; h++) begin
        group_pick[g] = group_pick[g] && !group_free[h];
      end
    end
    any_free   = |group_free;
    first_free = '0;
    for (int t = 0; t < WRITE_TAGS; t++) begin
      free_pick[t] = free_pick[t] && group_pick[t / 8];
      first_free   = first_free | (free_pick[t] ? TW'(t) : TW'(0));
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

  // A tag is held from the acceptance of its write, as seen through the
  // registered ready, so an acknowledge that arrives between the grant and
  // the acceptance is stale and ignored.
  logic [TW-1:0] accepted_tag;

  always_ff @(posedge clk) begin
    accepted_tag <= write_tag;
  end

  // One clock gate per group of eight tags. Its enable is a cheap superset
  // of the tag updates: the tag at the queue head, an accepted write, an
  // acknowledge and a push from the group.
  logic [TAG_GROUPS-1:0] group_clk;

  for (genvar g = 0; g < TAG_GROUPS; g++) begin : g_group
    logic enable;

    assign enable = !rst_n ||
                    (tag_valid && (tag_value[TW-1:3] == (TW-3)'(g))) ||
                    (accept_valid && (accepted_tag[TW-1:3] == (TW-3)'(g))) ||
                    (ack_valid && (ack_tag[TW-1:3] == (TW-3)'(g))) ||
                    (queue_push && group_free[g]);

    sgw_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (group_clk[g])
    );
  end

  for (genvar t = 0; t < WRITE_TAGS; t++) begin : g_tag
    logic          take;
    logic          hold;
    logic          release_tag;
    logic          pending;
    logic          free;
    logic [1:0]    kind;
    logic [RW-1:0] rec;

    assign take        = grant_valid && (tag_value == TW'(t));
    assign hold        = accept_valid && (accepted_tag == TW'(t));
    assign release_tag = ack_live && ack_owned[t];

    always_ff @(posedge group_clk[t / 8]) begin
      if (!rst_n) begin
        pending <= 1'b0;
        free    <= 1'b1;
      end else begin
        if (hold) begin
          pending <= 1'b1;
        end else if (release_tag) begin
          pending <= 1'b0;
        end
        if (queue_push && free_pick[t]) begin
          free <= 1'b0;
        end else if (release_tag) begin
          free <= 1'b1;
        end
      end
    end

    always_ff @(posedge group_clk[t / 8]) begin
      if (take) begin
        kind <= grant_kind;
        rec  <= grant_rec;
      end
    end

    assign tag_pending[t] = pending;
    assign tag_free[t]    = free;
    assign tag_kind[t]    = kind;
    assign tag_rec[t]     = rec;
  end

  // ==========================================================================
  // Record table
  // ==========================================================================

  logic [RW-1:0]         alloc_ptr;
  logic [RW-1:0]         alloc_txn;
  logic [RW-1:0]         txn_count;
  logic [RS-1:0][RW-1:0] rec_txn;
  logic [RS-1:0][6:0]    log_pending;
  logic [RS-1:0]         fence_clear;
  logic [RS-1:0][6:0]    avail;
  logic [RS-1:0]         has_staged;
  logic [RS-1:0][6:0]    data_acked;
  logic [RS-1:0]         data_done;
  logic [RS-1:0][6:0]    accepted;
  logic [RS-1:0]         all_accepted;
  logic [RS-1:0]         order_ok;
  logic                  retire;

  assign alloc_id  = alloc_ptr;
  assign rec_full  = rec_valid[alloc_ptr];
  assign retire    = retire_valid && retire_ready;

  // Records carry a transaction number modulo the table size, which tells
  // the records of one transaction apart from those of earlier ones even
  // after the first record of a transaction has retired.
  assign alloc_txn = alloc_first ? txn_count + 1'b1 : txn_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      oldest    <= '0;
      txn_count <= '0;
    end else begin
      if (alloc_valid) begin
        alloc_ptr <= alloc_ptr + 1'b1;
        txn_count <= alloc_txn;
      end
      if (retire) begin
        oldest <= oldest + 1'b1;
      end
    end
  end

  for (genvar r = 0; r < RS; r++) begin : g_rec
    localparam int PREVIOUS = (r + RS - 1) % RS;

    logic          alloc_here;
    logic          ack_log_here;
    logic          ack_data_here;
    logic          grant_here;
    logic          staged_here;
    logic          accept_here;
    logic          base_here;
    logic          field_clk;
    logic          pending_clk;
    logic          count_clk;
    logic          issue_clk;
    logic          stage_clk;
    logic [6:0]    staged_count;
    logic          staged_any;
    logic [57:0]   line;
    logic [57:0]   end_line;
    logic [6:0]    lines;
    logic [15:0]   tag;
    logic [RW-1:0] txn;
    logic          first;
    logic          last;
    logic [5:0]    first_byte;
    logic [5:0]    last_byte;
    logic [6:0]    pending_count;
    logic [6:0]    acked_count;
    logic [6:0]    accepted_count;
    logic [6:0]    issued;
    logic [5:0]    next_slot;

    assign alloc_here    = alloc_valid && (alloc_ptr == RW'(r));
    assign ack_log_here  = ack_log_rec[r];
    assign ack_data_here = ack_data_q[r];
    assign grant_here    = grant_valid && (grant_kind == KIND_DATA) && (grant_rec == RW'(r));
    assign staged_here   = staged_valid && (staged_rec == RW'(r));
    assign accept_here   = accept_valid && (accept_kind == KIND_DATA) && (accept_rec == RW'(r));
    assign base_here     = stage_base_valid && (stage_base_rec == RW'(r));

    // fixed fields
    sgw_clock_gate u_field_gate (
      .clk       (clk),
      .enable    (alloc_here),
      .scan_en   (scan_en),
      .gated_clk (field_clk)
    );

    always_ff @(posedge field_clk) begin
      line       <= alloc_line;
      end_line   <= alloc_end_line;
      lines      <= alloc_lines;
      tag        <= alloc_tag;
      txn        <= alloc_txn;
      first      <= alloc_first;
      last       <= alloc_last;
      first_byte <= alloc_first_byte;
      last_byte  <= alloc_last_byte;
    end

    assign rec_line[r]       = line;
    assign rec_end_line[r]   = end_line;
    assign rec_lines[r]      = lines;
    assign rec_tag[r]        = tag;
    assign rec_txn[r]        = txn;
    assign rec_first[r]      = first;
    assign rec_last[r]       = last;
    assign rec_first_byte[r] = first_byte;
    assign rec_last_byte[r]  = last_byte;

    // fence, acknowledged and accepted data writes
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rec_valid[r]    <= 1'b0;
        fence_clear[r]  <= 1'b0;
        data_done[r]    <= 1'b0;
        all_accepted[r] <= 1'b1;
      end else if (alloc_here) begin
        rec_valid[r]    <= 1'b1;
        fence_clear[r]  <= 1'b0;
        data_done[r]    <= 1'b0;
        all_accepted[r] <= 1'b0;
      end else begin
        if (retire && (oldest == RW'(r))) begin
          rec_valid[r] <= 1'b0;
        end
        if (ack_log_here && (pending_count == 7'd1)) begin
          fence_clear[r] <= 1'b1;
        end
        if (ack_data_here && (acked_count + 7'd1 == lines)) begin
          data_done[r] <= 1'b1;
        end
        if (accept_here && (accepted_count + 7'd1 == lines)) begin
          all_accepted[r] <= 1'b1;
        end
      end
    end

    // The late events drive only the clock-gate enables, so the counters
    // see them one gate deep.
    sgw_clock_gate u_pending_gate (
      .clk       (clk),
      .enable    (!rst_n || alloc_here || ack_log_here),
      .scan_en   (scan_en),
      .gated_clk (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      if (!rst_n) begin
        pending_count <= '0;
      end else if (alloc_here) begin
        pending_count <= alloc_lines + 7'd1;
      end else begin
        pending_count <= pending_count - 1'b1;
      end
    end

    sgw_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (!rst_n || alloc_here || ack_data_here || accept_here),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n || alloc_here) begin
        acked_count    <= '0;
        accepted_count <= '0;
      end else begin
        acked_count    <= acked_count + 7'(ack_data_here);
        accepted_count <= accepted_count + 7'(accept_here);
      end
    end

    assign log_pending[r] = pending_count;
    assign data_acked[r]  = acked_count;
    assign accepted[r]    = accepted_count;

    // staged and issued data lines
    sgw_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (!rst_n || alloc_here || staged_here || grant_here),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!rst_n || alloc_here) begin
        staged_count <= '0;
        staged_any   <= 1'b0;
      end else if (staged_here && !grant_here) begin
        staged_count <= staged_count + 1'b1;
        staged_any   <= 1'b1;
      end else if (grant_here && !staged_here) begin
        staged_count <= staged_count - 1'b1;
        staged_any   <= (staged_count != 7'd1);
      end
    end

    assign avail[r]      = staged_count;
    assign has_staged[r] = staged_any;

    sgw_clock_gate u_issue_gate (
      .clk       (clk),
      .enable    (!rst_n || alloc_here || grant_here || base_here),
      .scan_en   (scan_en),
      .gated_clk (issue_clk)
    );

    // A record takes its staging base before its first grant, so a base
    // and a grant never meet.
    always_ff @(posedge issue_clk) begin
      if (!rst_n || alloc_here) begin
        issued <= '0;
      end else if (!base_here) begin
        issued <= issued + 1'b1;
      end
      if (!rst_n) begin
        next_slot <= '0;
      end else if (base_here) begin
        next_slot <= stage_base_slot;
      end else if (!alloc_here) begin
        next_slot <= next_slot + 1'b1;
      end
    end

    assign rec_issued[r]    = issued;
    assign rec_next_slot[r] = next_slot;

    // Data of a record waits until every data write of the earlier records
    // of its transaction is accepted. Those records are the ones just
    // before it, and the previous one finishes last, so only it is checked.
    assign order_ok[r]   = first || (oldest == RW'(r)) || all_accepted[PREVIOUS];
    assign data_ready[r] = fence_clear[r] && has_staged[r] && order_ok[r];
  end

  // ==========================================================================
  // Hazard checks of old-line and source-line reads
  // ==========================================================================

  // A record holds a read while it belongs to an earlier transaction than
  // the record being read, has data writes not yet accepted and overlaps
  // the lines still to be read. The range compares are registered first,
  // and both stages work on a range that only shrinks while a record is
  // read, so a clean answer stays clean as the read address advances. The
  // walker lets two cycles pass after it switches records.
  logic [RS-1:0] old_below;
  logic [RS-1:0] old_above;
  logic [RS-1:0] src_below;
  logic [RS-1:0] src_above;
  logic [RS-1:0] old_blocking;
  logic [RS-1:0] src_blocking;
  logic [RW-1:0] old_age;
  logic [RW-1:0] src_age;
  logic [RW-1:0] old_txn;
  logic [RW-1:0] src_txn;

  always_ff @(posedge clk) begin
    for (int r = 0; r < RS; r++) begin
      old_below[r] <= (rec_line[r] < r4_end_line);
      old_above[r] <= (r4_line < rec_end_line[r]);
      src_below[r] <= (rec_line[r] < r4_src_end_line);
      src_above[r] <= (r4_src_line < rec_end_line[r]);
    end
  end

  assign old_age = r4_rec - oldest;
  assign src_age = r4_src_rec - oldest;
  assign old_txn = rec_txn[r4_rec];
  assign src_txn = rec_txn[r4_src_rec];

  for (genvar r = 0; r < RS; r++) begin : g_hazard
    logic [RW-1:0] age;
    logic          open_write;

    assign age             = RW'(r) - oldest;
    assign open_write      = rec_valid[r] && !all_accepted[r];
    assign old_blocking[r] = open_write && (age < old_age) && (rec_txn[r] != old_txn) &&
                             old_below[r] && old_above[r];
    assign src_blocking[r] = open_write && (age < src_age) && (rec_txn[r] != src_txn) &&
                             src_below[r] && src_above[r];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_hazard     <= 1'b1;
      r4_src_hazard <= 1'b1;
    end else begin
      r4_hazard     <= |old_blocking;
      r4_src_hazard <= |src_blocking;
    end
  end

  // ==========================================================================
  // Retirement in allocation order
  // ==========================================================================

  // Registered outputs, so the log builder does not see the oldest-slot
  // selection. A retirement hides the next record for one cycle, which the
  // commit engine needs anyway to step its position.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= !retire && rec_valid[oldest] && data_done[oldest];
    end
    retire_lines <= rec_lines[oldest];
    retire_last  <= rec_last[oldest];
    retire_tag   <= rec_tag[oldest];
  end

  // ==========================================================================
  // Trace source 2
  // ==========================================================================

  logic [RS-1:0] waiting_fence;
  logic [6:0]    free_count;
  logic [127:0]  trace_next;

  assign waiting_fence = rec_valid & ~fence_clear;

  // Free tags counted as they are pushed and released, equal to the number
  // of tag_free bits set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 7'(WRITE_TAGS);
    end else begin
      free_count <= free_count - 7'(queue_push) + 7'(ack_hit);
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
    trace_next[93]     = r4_src_hazard;
  end

  always_ff @(posedge clk) begin
    trace_word <= trace_next;
  end

endmodule
