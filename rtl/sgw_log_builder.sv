// ============================================================================
// sgw_log_builder.sv
// Undo-log capture, CRC-32C, commit records and log space
// ============================================================================

module sgw_log_builder #(
  parameter int RECORD_SLOTS = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  // configuration
  input  logic [31:0]                       cfg_log_size,
  input  logic                              cfg_log_restart,
  // record intake at allocation
  input  logic                              intake_valid,
  input  logic [6:0]                        intake_lines,
  input  logic [57:0]                       intake_line,
  input  logic [15:0]                       intake_tag,
  input  logic                              intake_last,
  output logic                              intake_ready,
  // log space
  input  logic                              space_request,
  input  logic [7:0]                        space_need,
  output logic                              space_grant,
  output logic [31:0]                       log_head,
  output logic [31:0]                       log_tail,
  // old lines returned from media
  input  logic                              old_valid,
  input  logic [511:0]                      old_data,
  // log buffer write port
  output logic                              logbuf_wr_en,
  output logic [5:0]                        logbuf_wr_addr,
  output logic [511:0]                      logbuf_wr_data,
  output logic                              logbuf_written,
  // header CRC to the write port
  output logic                              header_valid,
  output logic [31:0]                       header_crc,
  input  logic                              header_pop,
  // retirement from the tracker
  input  logic                              retire_valid,
  input  logic [6:0]                        retire_lines,
  input  logic                              retire_last,
  input  logic [15:0]                       retire_tag,
  output logic                              retire_ready,
  // commit record to the write port
  output logic                              commit_valid,
  output logic [31:0]                       commit_position,
  output logic [31:0]                       commit_records,
  output logic [31:0]                       commit_txn,
  output logic [15:0]                       commit_tag,
  output logic [31:0]                       commit_crc,
  input  logic                              commit_grant,
  input  logic                              commit_acked
);

  localparam int RS = RECORD_SLOTS;
  localparam int RW = $clog2(RECORD_SLOTS);

  localparam logic [31:0] POLY         = 32'h82F63B78;
  localparam logic [31:0] CRC_INIT     = 32'hFFFFFFFF;
  localparam logic [31:0] HEADER_MAGIC = 32'h5347574C;
  localparam logic [31:0] COMMIT_MAGIC = 32'h5347574D;

  // ==========================================================================
  // CRC-32C matrices
  // ==========================================================================

  // Column i is the state change that bit i of a 512-bit line causes after
  // the whole line, from a zero state. An incoming state acts as if it were
  // XORed into the first 32 bits of the line.
  function automatic logic [511:0][31:0] crc_columns();
    logic [511:0][31:0] columns;
    logic [31:0]        column;
    column = POLY;
    for (int i = 511; i >= 0; i--) begin
      columns[i] = column;
      column     = column[0] ? ((column >> 1) ^ POLY) : (column >> 1);
    end
    return columns;
  endfunction

  localparam logic [511:0][31:0] CRC_COLUMNS = crc_columns();

  function automatic logic [63:0] lane_mask(input int lane, input int out_bit);
    logic [63:0] mask;
    for (int b = 0; b < 64; b++) begin
      mask[b] = CRC_COLUMNS[64*lane + b][out_bit];
    end
    return mask;
  endfunction

  function automatic logic [31:0] init_effect();
    logic [31:0] effect;
    effect = '0;
    for (int m = 0; m < 32; m++) begin
      if (CRC_INIT[m]) begin
        effect = effect ^ CRC_COLUMNS[m];
      end
    end
    return effect;
  endfunction

  localparam logic [31:0] INIT_EFFECT = init_effect();

  // ==========================================================================
  // Log buffer write
  // ==========================================================================

  logic [5:0] logbuf_wr_ptr;

  assign logbuf_wr_en   = old_valid;
  assign logbuf_wr_addr = logbuf_wr_ptr;
  assign logbuf_wr_data = old_data;
  assign logbuf_written = old_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      logbuf_wr_ptr <= '0;
    end else if (old_valid) begin
      logbuf_wr_ptr <= logbuf_wr_ptr + 1'b1;
    end
  end

  // ==========================================================================
  // Pending records
  // ==========================================================================

  logic [RS-1:0][6:0]  pending_lines;
  logic [RS-1:0][31:0] pending_partial;
  logic [RW-1:0]       pending_tail;
  logic [RW-1:0]       pending_head;
  logic [RW:0]         pending_fill;
  logic [RW-1:0]       old_ptr;
  logic [6:0]          old_count;
  logic                old_first;
  logic                old_last;
  logic [31:0]         header_sequence;
  logic [31:0]         header_txn;

  assign old_first = (old_count == '0);
  assign old_last  = (old_count == pending_lines[old_ptr] - 7'd1);

  // ==========================================================================
  // Commit engine
  // ==========================================================================

  typedef enum logic [2:0] {
    C_IDLE,
    C_WRAP,
    C_WAIT,
    C_CRC,
    C_CRC_WAIT,
    C_OFFER,
    C_STEP,
    C_STEP_WRAP
  } commit_state_t;

  commit_state_t commit_state;
  logic [31:0]   position;
  logic [32:0]   position_sum;
  logic          retire_was_last;
  logic [31:0]   records;
  logic [31:0]   txn_lines;
  logic          commit_pending;
  logic [31:0]   pending_position;
  logic [31:0]   pending_freed;
  logic          has_commit;
  logic          commit_crc_valid;
  logic          take_commit_slot;

  assign retire_ready = (commit_state == C_IDLE);
  assign commit_valid = (commit_state == C_OFFER);
  assign commit_position = position;

  // ==========================================================================
  // CRC stage 1: lane partials
  // ==========================================================================

  logic             take_header_slot;
  logic [2:0][63:0] small_lanes;
  logic             s1_valid;
  logic [1:0]       s1_op;
  logic             s1_first;
  logic             s1_last;
  logic [RW-1:0]    s1_index;
  logic [7:0][31:0] s1_old_partial;
  logic [2:0][31:0] s1_small_partial;
  logic [7:0][31:0] old_partial;
  logic [2:0][31:0] small_partial;
  logic             s1_clk;
  logic             s1_old_clk;
  logic             s1_small_clk;

  localparam logic [1:0] OP_OLD    = 2'd0;
  localparam logic [1:0] OP_HEADER = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;

  // The old line has the slot whenever it arrives. Commit and header
  // partials take the cycles in between.
  assign take_commit_slot = !old_valid && (commit_state == C_CRC);
  assign take_header_slot = !old_valid && !take_commit_slot && intake_valid &&
                            (pending_fill != (RW+1)'(RS));
  assign intake_ready     = take_header_slot;

  always_comb begin
    small_lanes[0] = take_commit_slot ? {records, COMMIT_MAGIC} : {header_sequence, HEADER_MAGIC};
    small_lanes[1] = take_commit_slot ? {16'd0, commit_tag, commit_txn} :
                                        {8'd0, 1'b0, intake_lines, intake_tag, header_txn};
    small_lanes[2] = take_commit_slot ? 64'd0 : {6'd0, intake_line};
  end

  // Partials of the returned line and of the header or commit lanes are
  // formed and registered apart. The late return valid then reaches only the
  // two clock gate enables and the few control flops, never the 256 partial
  // bits (the placed timing reports of the frozen RTL showed the return valid
  // driving a 256-bit select across the die).
  for (genvar k = 0; k < 8; k++) begin : g_lane
    for (genvar j = 0; j < 32; j++) begin : g_bit
      localparam logic [63:0] MASK = lane_mask(k, j);
      assign old_partial[k][j] = ^(old_data[64*k +: 64] & MASK);
      if (k < 3) begin : g_small
        assign small_partial[k][j] = ^(small_lanes[k] & MASK);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= old_valid || take_commit_slot || take_header_slot;
    end
  end

  sgw_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (old_valid || take_commit_slot || take_header_slot),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  sgw_clock_gate u_s1_old_gate (
    .clk       (clk),
    .enable    (old_valid),
    .scan_en   (scan_en),
    .gated_clk (s1_old_clk)
  );

  always_ff @(posedge s1_old_clk) begin
    s1_old_partial <= old_partial;
  end

  sgw_clock_gate u_s1_small_gate (
    .clk       (clk),
    .enable    (take_commit_slot || take_header_slot),
    .scan_en   (scan_en),
    .gated_clk (s1_small_clk)
  );

  always_ff @(posedge s1_small_clk) begin
    s1_small_partial <= small_partial;
  end

  always_ff @(posedge s1_clk) begin
    s1_op      <= old_valid ? OP_OLD : (take_commit_slot ? OP_COMMIT : OP_HEADER);
    s1_first   <= old_first;
    s1_last    <= old_last;
    s1_index   <= old_valid ? old_ptr : pending_tail;
  end

  logic intake_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_tail <= '0;
      old_ptr      <= '0;
      old_count    <= '0;
    end else begin
      if (take_header_slot) begin
        pending_tail <= pending_tail + 1'b1;
      end
      if (old_valid && old_last) begin
        old_ptr   <= old_ptr + 1'b1;
        old_count <= '0;
      end else if (old_valid) begin
        old_count <= old_count + 1'b1;
      end
    end
  end

  sgw_clock_gate u_intake_gate (
    .clk       (clk),
    .enable    (!rst_n || take_header_slot),
    .scan_en   (scan_en),
    .gated_clk (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    if (!rst_n) begin
      header_sequence <= '0;
      header_txn      <= '0;
    end else begin
      header_sequence             <= header_sequence + 1'b1;
      header_txn                  <= header_txn + 32'(intake_last);
      pending_lines[pending_tail] <= intake_lines;
    end
  end

  // ==========================================================================
  // CRC stage 2: combine with the running state
  // ==========================================================================

  logic [31:0]   old_sum;
  logic [31:0]   small_sum;
  logic [31:0]   state;
  logic [31:0]   state_in;
  logic [31:0]   state_effect;
  logic          finish_valid;
  logic [31:0]   finish_state;
  logic [RW-1:0] finish_index;
  logic          state_load;
  logic          finish_load;
  logic          commit_load;
  logic          state_clk;
  logic          finish_clk;
  logic          commit_crc_clk;

  // The old line's sum feeds the running state; the header and commit sums
  // feed their own registers, so no select by operation is needed here.
  always_comb begin
    old_sum = '0;
    for (int k = 0; k < 8; k++) begin
      old_sum = old_sum ^ s1_old_partial[k];
    end
    small_sum = '0;
    for (int k = 0; k < 3; k++) begin
      small_sum = small_sum ^ s1_small_partial[k];
    end
  end

  assign state_in    = s1_first ? CRC_INIT : state;
  assign state_load  = s1_valid && (s1_op == OP_OLD);
  assign finish_load = state_load && s1_last;
  assign commit_load = s1_valid && (s1_op == OP_COMMIT);

  for (genvar j = 0; j < 32; j++) begin : g_state
    localparam logic [63:0] MASK = lane_mask(0, j);
    assign state_effect[j] = ^(state_in & MASK[31:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid     <= 1'b0;
      commit_crc_valid <= 1'b0;
    end else begin
      finish_valid <= finish_load;
      if (commit_load) begin
        commit_crc_valid <= 1'b1;
      end else if (commit_grant) begin
        commit_crc_valid <= 1'b0;
      end
    end
  end

  sgw_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_load),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= old_sum ^ state_effect;
  end

  sgw_clock_gate u_finish_gate (
    .clk       (clk),
    .enable    (finish_load),
    .scan_en   (scan_en),
    .gated_clk (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    finish_state <= old_sum ^ state_effect;
    finish_index <= s1_index;
  end

  sgw_clock_gate u_commit_crc_gate (
    .clk       (clk),
    .enable    (commit_load),
    .scan_en   (scan_en),
    .gated_clk (commit_crc_clk)
  );

  always_ff @(posedge commit_crc_clk) begin
    commit_crc <= ~(small_sum ^ INIT_EFFECT);
  end

  for (genvar e = 0; e < RS; e++) begin : g_partial
    logic        partial_clk;
    logic [31:0] partial;

    sgw_clock_gate u_partial_gate (
      .clk       (clk),
      .enable    (s1_valid && (s1_op == OP_HEADER) && (s1_index == RW'(e))),
      .scan_en   (scan_en),
      .gated_clk (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      partial <= small_sum;
    end

    assign pending_partial[e] = partial;
  end

  // ==========================================================================
  // CRC stage 3: header CRC
  // ==========================================================================

  logic [31:0]      finish_effect;
  logic [3:0][31:0] header_queue;
  logic [1:0]       header_head;
  logic [1:0]       header_tail;
  logic [2:0]       header_fill;

  for (genvar j = 0; j < 32; j++) begin : g_finish
    localparam logic [63:0] MASK = lane_mask(0, j);
    assign finish_effect[j] = ^(finish_state & MASK[31:0]);
  end

  for (genvar e = 0; e < 4; e++) begin : g_header
    logic        header_clk;
    logic [31:0] crc;

    sgw_clock_gate u_header_gate (
      .clk       (clk),
      .enable    (finish_valid && (header_tail == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (header_clk)
    );

    always_ff @(posedge header_clk) begin
      crc <= ~(pending_partial[finish_index] ^ finish_effect);
    end

    assign header_queue[e] = crc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_head  <= '0;
      header_tail  <= '0;
      header_fill  <= '0;
      pending_head <= '0;
      pending_fill <= '0;
    end else begin
      if (finish_valid) begin
        header_tail  <= header_tail + 1'b1;
        pending_head <= pending_head + 1'b1;
      end
      if (header_pop) begin
        header_head <= header_head + 1'b1;
      end
      header_fill  <= header_fill + 3'(finish_valid) - 3'(header_pop);
      pending_fill <= pending_fill + (RW+1)'(take_header_slot) - (RW+1)'(finish_valid);
    end
  end

  assign header_valid = (header_fill != '0);
  assign header_crc   = header_queue[header_head];

  // ==========================================================================
  // Commit engine sequencing
  // ==========================================================================

  logic [31:0] free_lines;
  logic        restart_d;
  logic [32:0] head_sum;
  logic        head_wrap_pending;
  logic        count_clk;
  logic        sum_clk;
  logic        position_clk;
  logic        pending_clk;
  logic        txn_clk;
  logic        tail_clk;
  logic        head_clk;
  logic        head_sum_clk;
  logic        retire_take;
  logic        commit_take;

  assign retire_take = (commit_state == C_IDLE) && retire_valid;
  assign commit_take = (commit_state == C_OFFER) && commit_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_state   <= C_IDLE;
      commit_pending <= 1'b0;
    end else begin
      case (commit_state)
        C_IDLE: begin
          if (retire_valid) begin
            commit_state <= C_WRAP;
          end
        end
        C_WRAP: begin
          commit_state <= retire_was_last ? C_WAIT : C_IDLE;
        end
        C_WAIT: begin
          if (!commit_pending) begin
            commit_state <= C_CRC;
          end
        end
        C_CRC: begin
          if (take_commit_slot) begin
            commit_state <= C_CRC_WAIT;
          end
        end
        C_CRC_WAIT: begin
          if (commit_crc_valid) begin
            commit_state <= C_OFFER;
          end
        end
        C_OFFER: begin
          if (commit_grant) begin
            commit_state <= C_STEP;
          end
        end
        default: begin
          commit_state <= C_IDLE;
        end
      endcase
      if (commit_acked) begin
        commit_pending <= 1'b0;
      end else if (commit_take) begin
        commit_pending <= 1'b1;
      end
    end
  end

  // Records and lines of the open transaction
  sgw_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (!rst_n || retire_take || (commit_state == C_STEP)),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || !retire_take) begin
      records   <= '0;
      txn_lines <= '0;
    end else begin
      records   <= records + 1'b1;
      txn_lines <= txn_lines + 32'(retire_lines) + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_was_last <= 1'b0;
      commit_tag      <= '0;
    end else if (retire_take) begin
      retire_was_last <= retire_last;
      commit_tag      <= retire_tag;
    end
  end

  // Log position, stepped through position_sum
  sgw_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (!rst_n || retire_take || commit_take),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      position_sum <= '0;
    end else if (retire_take) begin
      position_sum <= {1'b0, position} + 33'(retire_lines) + 33'd1;
    end else begin
      position_sum <= {1'b0, position} + 33'd1;
    end
  end

  sgw_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (!rst_n || cfg_log_restart || (commit_state == C_WRAP) || (commit_state == C_STEP)),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (!rst_n || cfg_log_restart) begin
      position <= '0;
    end else begin
      position <= (position_sum >= {1'b0, cfg_log_size}) ? 32'(position_sum - {1'b0, cfg_log_size}) :
                                                         position_sum[31:0];
    end
  end

  // Commit record in flight
  sgw_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (!rst_n || commit_take),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      pending_position <= '0;
      pending_freed    <= '0;
    end else begin
      pending_position <= position;
      pending_freed    <= txn_lines + 32'(has_commit);
    end
  end

  sgw_clock_gate u_txn_gate (
    .clk       (clk),
    .enable    (!rst_n || (commit_state == C_STEP)),
    .scan_en   (scan_en),
    .gated_clk (txn_clk)
  );

  always_ff @(posedge txn_clk) begin
    if (!rst_n) begin
      commit_txn <= '0;
    end else begin
      commit_txn <= commit_txn + 1'b1;
    end
  end

  // The tail stays on the newest acknowledged commit record.
  sgw_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (!rst_n || cfg_log_restart || commit_acked),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (!rst_n || cfg_log_restart) begin
      log_tail   <= '0;
      has_commit <= 1'b0;
    end else begin
      log_tail   <= pending_position;
      has_commit <= 1'b1;
    end
  end

  assign commit_records = records;

  // ==========================================================================
  // Log space and head
  // ==========================================================================

  // The acknowledge of a commit record frees the lines of its records and
  // the previous commit record, which is no longer the newest. A grant is
  // taken off the free count one cycle late. The walker asks again no
  // sooner than four cycles after a grant, so it never sees the stale count.
  logic [7:0] space_taken;

  assign space_grant = space_request && ({24'd0, space_need} <= free_lines);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_lines        <= cfg_log_size;
      space_taken       <= '0;
      restart_d         <= 1'b0;
      head_wrap_pending <= 1'b0;
    end else begin
      restart_d   <= cfg_log_restart;
      space_taken <= space_grant ? space_need : 8'd0;
      if (cfg_log_restart || restart_d) begin
        free_lines <= cfg_log_size;
      end else begin
        free_lines <= free_lines - 32'(space_taken) + (commit_acked ? pending_freed : 32'd0);
      end
      head_wrap_pending <= space_grant && !cfg_log_restart;
    end
  end

  sgw_clock_gate u_head_sum_gate (
    .clk       (clk),
    .enable    (!rst_n || space_grant),
    .scan_en   (scan_en),
    .gated_clk (head_sum_clk)
  );

  always_ff @(posedge head_sum_clk) begin
    if (!rst_n) begin
      head_sum <= '0;
    end else begin
      head_sum <= {1'b0, log_head} + 33'(space_need);
    end
  end

  sgw_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (!rst_n || cfg_log_restart || head_wrap_pending),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n || cfg_log_restart) begin
      log_head <= '0;
    end else begin
      log_head <= (head_sum >= {1'b0, cfg_log_size}) ? 32'(head_sum - {1'b0, cfg_log_size}) :
                                                     head_sum[31:0];
    end
  end

endmodule
