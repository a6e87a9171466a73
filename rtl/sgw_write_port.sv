// ============================================================================
// sgw_write_port.sv
// Media write arbiter, line gather and output stage
// ============================================================================

module sgw_write_port #(
  parameter int RECORD_SLOTS = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  // configuration
  input  logic [57:0]                       cfg_log_base,
  input  logic [31:0]                       cfg_log_size,
  input  logic                              cfg_log_restart,
  // record table
  input  logic [RECORD_SLOTS-1:0]           rec_valid,
  input  logic [RECORD_SLOTS-1:0][57:0]     rec_line,
  input  logic [RECORD_SLOTS-1:0][6:0]      rec_lines,
  input  logic [RECORD_SLOTS-1:0][15:0]     rec_tag,
  input  logic [RECORD_SLOTS-1:0]           rec_last,
  input  logic [RECORD_SLOTS-1:0][5:0]      rec_first_byte,
  input  logic [RECORD_SLOTS-1:0][5:0]      rec_last_byte,
  input  logic [RECORD_SLOTS-1:0][5:0]      rec_next_slot,
  input  logic [RECORD_SLOTS-1:0][6:0]      rec_issued,
  input  logic [RECORD_SLOTS-1:0]           data_ready,
  input  logic [$clog2(RECORD_SLOTS)-1:0]   oldest,
  // write tags
  input  logic                              tag_valid,
  input  logic [6:0]                        tag_value,
  output logic                              grant_valid,
  output logic [1:0]                        grant_kind,
  output logic [$clog2(RECORD_SLOTS)-1:0]   grant_rec,
  output logic                              accept_valid,
  output logic [1:0]                        accept_kind,
  output logic [$clog2(RECORD_SLOTS)-1:0]   accept_rec,
  // log builder
  input  logic                              logbuf_written,
  input  logic                              header_valid,
  input  logic [31:0]                       header_crc,
  output logic                              header_pop,
  input  logic                              commit_valid,
  input  logic [31:0]                       commit_position,
  input  logic [31:0]                       commit_records,
  input  logic [31:0]                       commit_txn,
  input  logic [15:0]                       commit_tag,
  input  logic [31:0]                       commit_crc,
  output logic                              commit_grant,
  // buffer space returned to the walker
  output logic                              logbuf_freed,
  output logic                              stage_reclaim,
  // staging and log buffer read ports
  output logic                              stage_rd_en,
  output logic [5:0]                        stage_rd_addr,
  input  logic [7:0][63:0]                  stage_rd_data,
  output logic                              logbuf_rd_en,
  output logic [5:0]                        logbuf_rd_addr,
  input  logic [7:0][63:0]                  logbuf_rd_data,
  // media write pins
  input  logic                              mw_ready,
  output logic                              mw_valid,
  output logic [57:0]                       mw_addr,
  output logic [6:0]                        mw_tag,
  output logic [511:0]                      mw_data,
  output logic [63:0]                       mw_be,
  // trace source 0
  input  logic                              pf_flush,
  input  logic                              pf_ack_valid,
  input  logic [6:0]                        pf_ack_tag,
  output logic [127:0]                      trace_word
);

  localparam int RS = RECORD_SLOTS;
  localparam int RW = $clog2(RECORD_SLOTS);

  localparam logic [1:0] KIND_LOG    = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_DATA   = 2'd2;
  localparam logic [1:0] KIND_COMMIT = 2'd3;

  localparam logic [31:0] HEADER_MAGIC = 32'h5347574C;
  localparam logic [31:0] COMMIT_MAGIC = 32'h5347574D;

  // ==========================================================================
  // Log sequencer
  // ==========================================================================

  logic [RW-1:0] log_rec;
  logic [RS-1:0] log_select;
  logic [6:0]    log_index;
  logic [31:0]   log_position;
  logic [31:0]   log_size_m1;
  logic          log_skip;
  logic [6:0]    logbuf_count;
  logic [5:0]    logbuf_rd_ptr;
  logic [31:0]   header_sequence;
  logic [31:0]   header_txn;
  logic          log_valid;
  logic          log_last;
  logic [6:0]    log_lines;
  logic [15:0]   log_tag;
  logic [57:0]   log_line;
  logic          log_line_ready;
  logic          log_header_ready;
  logic          log_ready;
  logic          log_at_end;

  // log_select is a one-hot copy of log_rec. A binary select of these fields
  // fanned out to several hundred mux inputs and was too slow.
  always_comb begin
    log_valid = 1'b0;
    log_last  = 1'b0;
    log_lines = '0;
    log_tag   = '0;
    log_line  = '0;
    for (int r = 0; r < RS; r++) begin
      log_valid = log_valid | (log_select[r] & rec_valid[r]);
      log_last  = log_last  | (log_select[r] & rec_last[r]);
      log_lines = log_lines | ({7{log_select[r]}} & rec_lines[r]);
      log_tag   = log_tag   | ({16{log_select[r]}} & rec_tag[r]);
      log_line  = log_line  | ({58{log_select[r]}} & rec_line[r]);
    end
  end

  assign log_at_end       = (log_position == log_size_m1);
  assign log_line_ready   = log_valid && !log_skip && (log_index != log_lines) && (logbuf_count != '0);
  assign log_header_ready = log_valid && !log_skip && (log_index == log_lines) && header_valid;
  assign log_ready        = log_line_ready || log_header_ready;

  // ==========================================================================
  // Data candidate, oldest record first
  // ==========================================================================

  logic [RS-1:0] from_oldest;
  logic [RS-1:0] ready_upper;
  logic [RS-1:0] data_pick;
  logic          data_any;
  logic [RW-1:0] data_rec;
  logic [57:0]   data_line;
  logic [6:0]    data_lines;
  logic [6:0]    data_issued;
  logic [5:0]    data_slot;
  logic [5:0]    data_first_byte;
  logic [5:0]    data_last_byte;

  // The first ready record at or above the oldest slot, else the first ready
  // one below it, as a one-hot pick.
  always_comb begin
    for (int r = 0; r < RS; r++) begin
      from_oldest[r] = (RW'(r) >= oldest);
    end
  end

  assign ready_upper = data_ready & from_oldest;
  assign data_pick   = (ready_upper != '0) ? (ready_upper & (~ready_upper + 1'b1)) :
                                             (data_ready & (~data_ready + 1'b1));
  assign data_any    = |data_ready;

  always_comb begin
    data_rec        = '0;
    data_line       = '0;
    data_lines      = '0;
    data_issued     = '0;
    data_slot       = '0;
    data_first_byte = '0;
    data_last_byte  = '0;
    for (int r = 0; r < RS; r++) begin
      data_rec        = data_rec        | ({RW{data_pick[r]}} & RW'(r));
      data_line       = data_line       | ({58{data_pick[r]}} & rec_line[r]);
      data_lines      = data_lines      | ({7{data_pick[r]}} & rec_lines[r]);
      data_issued     = data_issued     | ({7{data_pick[r]}} & rec_issued[r]);
      data_slot       = data_slot       | ({6{data_pick[r]}} & rec_next_slot[r]);
      data_first_byte = data_first_byte | ({6{data_pick[r]}} & rec_first_byte[r]);
      data_last_byte  = data_last_byte  | ({6{data_pick[r]}} & rec_last_byte[r]);
    end
  end

  // ==========================================================================
  // Arbitration: commit, then data, then log
  // ==========================================================================

  logic out_space;
  logic can_grant;
  logic take_commit;
  logic take_data;
  logic take_log;

  assign can_grant   = tag_valid && out_space;
  assign take_commit = can_grant && commit_valid;
  assign take_data   = can_grant && !commit_valid && data_any;
  assign take_log    = can_grant && !commit_valid && !data_any && log_ready;

  assign grant_valid  = take_commit || take_data || take_log;
  assign grant_kind   = take_commit ? KIND_COMMIT :
                        take_data   ? KIND_DATA   :
                        log_header_ready ? KIND_HEADER : KIND_LOG;
  assign grant_rec    = take_data ? data_rec : log_rec;
  assign commit_grant = take_commit;
  assign header_pop   = take_log && log_header_ready;
  assign logbuf_freed = take_log && !log_header_ready;

  logic header_take;
  logic position_clk;
  logic header_clk;
  logic header_txn_clk;

  assign header_take = take_log && log_header_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_rec       <= '0;
      log_select    <= RS'(1);
      log_index     <= '0;
      log_skip      <= 1'b0;
      logbuf_count  <= '0;
      logbuf_rd_ptr <= '0;
      log_size_m1   <= '0;
    end else begin
      log_size_m1  <= cfg_log_size - 1'b1;
      logbuf_count <= logbuf_count + 7'(logbuf_written) - 7'(logbuf_freed);
      if (logbuf_freed) begin
        logbuf_rd_ptr <= logbuf_rd_ptr + 1'b1;
      end
      if (header_take) begin
        log_index  <= '0;
        log_rec    <= log_rec + 1'b1;
        log_select <= {log_select[RS-2:0], log_select[RS-1]};
        log_skip   <= log_last;
      end else begin
        log_skip <= 1'b0;
        if (take_log) begin
          log_index <= log_index + 1'b1;
        end
      end
    end
  end

  // Wide counters on gated clocks, opened in reset to take their reset value
  sgw_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (!rst_n || cfg_log_restart || take_log || log_skip),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (!rst_n || cfg_log_restart) begin
      log_position <= '0;
    end else begin
      log_position <= log_at_end ? '0 : log_position + 1'b1;
    end
  end

  sgw_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (!rst_n || header_take),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      header_sequence <= '0;
    end else begin
      header_sequence <= header_sequence + 1'b1;
    end
  end

  // The transaction count advances only on a transaction's last header, so
  // it has a gate of its own rather than a hold select behind the header gate.
  sgw_clock_gate u_header_txn_gate (
    .clk       (clk),
    .enable    (!rst_n || (header_take && log_last)),
    .scan_en   (scan_en),
    .gated_clk (header_txn_clk)
  );

  always_ff @(posedge header_txn_clk) begin
    if (!rst_n) begin
      header_txn <= '0;
    end else begin
      header_txn <= header_txn + 1'b1;
    end
  end

  // ==========================================================================
  // Grant register (staging and log buffer read address)
  // ==========================================================================

  logic          g_valid;
  logic [1:0]    g_kind;
  logic [RW-1:0] g_rec;
  logic [6:0]    g_tag;
  logic [5:0]    g_stage_slot;
  logic [5:0]    g_logbuf_slot;
  logic [57:0]   g_base;
  logic [31:0]   g_offset;
  logic [6:0]    g_index;
  logic [6:0]    g_lines;
  logic [5:0]    g_first_byte;
  logic [5:0]    g_last_byte;
  logic [31:0]   g_word1;
  logic [31:0]   g_word2;
  logic [15:0]   g_txn_tag;
  logic [57:0]   g_dest_line;
  logic [31:0]   g_crc;
  logic          g_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
    end else begin
      g_valid <= grant_valid;
    end
  end

  sgw_clock_gate u_grant_gate (
    .clk       (clk),
    .enable    (grant_valid),
    .scan_en   (scan_en),
    .gated_clk (g_clk)
  );

  always_ff @(posedge g_clk) begin
    g_kind        <= grant_kind;
    g_rec         <= grant_rec;
    g_tag         <= tag_value;
    g_stage_slot  <= data_slot;
    g_logbuf_slot <= logbuf_rd_ptr;
    g_base        <= take_data ? data_line : cfg_log_base;
    g_offset      <= take_data   ? 32'(data_issued) :
                     take_commit ? commit_position : log_position;
    g_index       <= data_issued;
    g_lines       <= take_data ? data_lines : log_lines;
    g_first_byte  <= data_first_byte;
    g_last_byte   <= data_last_byte;
    g_word1       <= take_commit ? commit_records : header_sequence;
    g_word2       <= take_commit ? commit_txn : header_txn;
    g_txn_tag     <= take_commit ? commit_tag : log_tag;
    g_dest_line   <= log_line;
    g_crc         <= take_commit ? commit_crc : header_crc;
  end

  assign stage_rd_en    = g_valid && (g_kind == KIND_DATA);
  assign stage_rd_addr  = g_stage_slot;
  assign logbuf_rd_en   = g_valid && (g_kind == KIND_LOG);
  assign logbuf_rd_addr = g_logbuf_slot;

  // Staging slots are reclaimed in allocation order, so a record written
  // ahead of an older one frees its slots only when the older one is read.
  logic [63:0] slot_read;
  logic [5:0]  reclaim_ptr;
  logic        slot_clk;

  assign stage_reclaim = slot_read[reclaim_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reclaim_ptr <= '0;
    end else if (stage_reclaim) begin
      reclaim_ptr <= reclaim_ptr + 1'b1;
    end
  end

  sgw_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (!rst_n || stage_rd_en || stage_reclaim),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int s = 0; s < 64; s++) begin
      if (!rst_n) begin
        slot_read[s] <= 1'b0;
      end else if (stage_rd_en && (g_stage_slot == 6'(s))) begin
        slot_read[s] <= 1'b1;
      end else if (stage_reclaim && (reclaim_ptr == 6'(s))) begin
        slot_read[s] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Stage 4: address, byte enables and synthesized lines
  // ==========================================================================

  logic           s4_valid;
  logic [1:0]     s4_kind;
  logic [RW-1:0]  s4_rec;
  logic [6:0]     s4_tag;
  logic [57:0]    s4_addr;
  logic [63:0]    s4_be;
  logic [3:0][63:0] s4_synth;
  logic           s4_clk;
  logic [63:0]    first_mask;
  logic [63:0]    last_mask;
  logic           g_first;
  logic           g_final;
  logic [3:0][63:0] synth_lanes;
  logic           g_is_commit;

  assign g_first     = (g_index == 7'd0);
  assign g_final     = (g_index == g_lines - 7'd1);
  assign g_is_commit = (g_kind == KIND_COMMIT);

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      first_mask[b] = !g_first || (6'(b) >= g_first_byte);
      last_mask[b]  = !g_final || (6'(b) <= g_last_byte);
    end
  end

  // Synthesized lanes 0, 1, 2 and 7 of header and commit records
  always_comb begin
    synth_lanes[0] = {g_word1, g_is_commit ? COMMIT_MAGIC : HEADER_MAGIC};
    synth_lanes[1] = {8'd0, g_is_commit ? 8'd0 : {1'b0, g_lines}, g_txn_tag, g_word2};
    synth_lanes[2] = g_is_commit ? 64'd0 : {6'd0, g_dest_line};
    synth_lanes[3] = {g_crc, 32'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= g_valid;
    end
  end

  sgw_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (g_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_kind  <= g_kind;
    s4_rec   <= g_rec;
    s4_tag   <= g_tag;
    s4_addr  <= g_base + 58'(g_offset);
    s4_be    <= (g_kind == KIND_DATA) ? (first_mask & last_mask) : '1;
    s4_synth <= synth_lanes;
  end

  // ==========================================================================
  // Stage 5: lane registers beside each macro pair
  // ==========================================================================

  logic             l5_valid;
  logic [1:0]       l5_kind;
  logic [RW-1:0]    l5_rec;
  logic [6:0]       l5_tag;
  logic [57:0]      l5_addr;
  logic [63:0]      l5_be;
  logic [7:0][63:0] l5_data;
  logic [7:0][63:0] gather;
  logic             l5_clk;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      case (s4_kind)
        KIND_DATA: gather[k] = stage_rd_data[k];
        KIND_LOG:  gather[k] = logbuf_rd_data[k];
        default:   gather[k] = '0;
      endcase
    end
    if (s4_kind[0]) begin
      gather[0] = s4_synth[0];
      gather[1] = s4_synth[1];
      gather[2] = s4_synth[2];
      gather[7] = s4_synth[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l5_valid <= 1'b0;
    end else begin
      l5_valid <= s4_valid;
    end
  end

  sgw_clock_gate u_l5_gate (
    .clk       (clk),
    .enable    (s4_valid),
    .scan_en   (scan_en),
    .gated_clk (l5_clk)
  );

  always_ff @(posedge l5_clk) begin
    l5_kind <= s4_kind;
    l5_rec  <= s4_rec;
    l5_tag  <= s4_tag;
    l5_addr <= s4_addr;
    l5_be   <= s4_be;
    l5_data <= gather;
  end

  // ==========================================================================
  // Output stage at the pins
  // ==========================================================================

  logic [RW+1:0] accepted_side;

  sgw_out_buffer #(
    .WIDTH (58 + 7 + 512 + 64),
    .SIDE  (RW + 2),
    .DEPTH (4)
  ) u_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reserve       (grant_valid),
    .has_space     (out_space),
    .push_valid    (l5_valid),
    .push_data     ({l5_addr, l5_tag, l5_data, l5_be}),
    .push_side     ({l5_kind, l5_rec}),
    .port_ready    (mw_ready),
    .port_valid    (mw_valid),
    .port_data     ({mw_addr, mw_tag, mw_data, mw_be}),
    .accepted      (accept_valid),
    .accepted_side (accepted_side)
  );

  assign accept_kind = accepted_side[RW +: 2];
  assign accept_rec  = accepted_side[RW-1:0];

  // ==========================================================================
  // Trace source 0
  // ==========================================================================

  logic [6:0]  presented_tag;
  logic [57:0] presented_addr;
  logic        flush_d;

  always_ff @(posedge clk) begin
    presented_tag  <= mw_tag;
    presented_addr <= mw_addr;
    flush_d        <= pf_flush;
  end

  always_ff @(posedge clk) begin
    trace_word <= {53'd0, pf_ack_tag, pf_ack_valid, flush_d, presented_addr, presented_tag, accept_valid};
  end

endmodule
