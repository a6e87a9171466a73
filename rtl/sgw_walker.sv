// ============================================================================
// sgw_walker.sv
// Descriptor walker, record splitting and read scheduling
// ============================================================================

module sgw_walker #(
  parameter int RECORD_SLOTS = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              draining,
  // configuration
  input  logic                              cfg_enable,
  input  logic [31:0]                       cfg_log_size,
  // host command port registers and ready pin
  input  logic                              cmd_valid_q,
  input  logic [127:0]                      cmd_data_q,
  output logic                              cmd_ready,
  // read requests
  output logic                              desc_request,
  output logic [57:0]                       desc_line,
  input  logic                              desc_grant,
  output logic                              old_request,
  output logic [57:0]                       old_line,
  input  logic                              old_grant,
  output logic                              src_request,
  output logic [57:0]                       src_line,
  input  logic                              src_grant,
  input  logic                              ret_desc,
  input  logic [511:0]                      ret_data,
  // descriptor prefetch SRAM pair
  output logic                              pf_wr_en,
  output logic [6:0]                        pf_wr_addr,
  output logic [127:0]                      pf_wr_data,
  output logic                              pf_rd_en,
  output logic [6:0]                        pf_rd_addr,
  input  logic [127:0]                      pf_rd_data,
  // record allocation
  output logic                              alloc_valid,
  output logic [57:0]                       alloc_line,
  output logic [57:0]                       alloc_end_line,
  output logic [6:0]                        alloc_lines,
  output logic [15:0]                       alloc_tag,
  output logic                              alloc_first,
  output logic                              alloc_last,
  output logic [5:0]                        alloc_first_byte,
  output logic [5:0]                        alloc_last_byte,
  input  logic                              rec_full,
  input  logic [$clog2(RECORD_SLOTS)-1:0]   alloc_id,
  input  logic [RECORD_SLOTS-1:0][57:0]     rec_line,
  input  logic [RECORD_SLOTS-1:0][57:0]     rec_end_line,
  input  logic [RECORD_SLOTS-1:0][6:0]      rec_lines,
  input  logic [RECORD_SLOTS-1:0]           rec_first,
  // staging base and hazard check
  output logic                              stage_base_valid,
  output logic [$clog2(RECORD_SLOTS)-1:0]   stage_base_rec,
  output logic [5:0]                        stage_base_slot,
  output logic [57:0]                       r4_line,
  output logic [57:0]                       r4_end_line,
  output logic [$clog2(RECORD_SLOTS)-1:0]   r4_rec,
  input  logic                              r4_hazard,
  output logic [57:0]                       r4_src_line,
  output logic [57:0]                       r4_src_end_line,
  output logic [$clog2(RECORD_SLOTS)-1:0]   r4_src_rec,
  input  logic                              r4_src_hazard,
  // aligner parameters
  output logic                              param_valid,
  output logic [$clog2(RECORD_SLOTS)-1:0]   param_rec,
  output logic [5:0]                        param_rotate,
  output logic                              param_skip_first,
  output logic [6:0]                        param_arrivals,
  input  logic                              param_full,
  // log builder
  output logic                              intake_valid,
  output logic [6:0]                        intake_lines,
  output logic [57:0]                       intake_line,
  output logic [15:0]                       intake_tag,
  output logic                              intake_last,
  input  logic                              intake_ready,
  output logic                              space_request,
  output logic [7:0]                        space_need,
  input  logic                              space_grant,
  // open-transaction table
  output logic                              txn_write,
  output logic [15:0]                       txn_tag,
  output logic [15:0]                       txn_command_id,
  output logic [1:0]                        txn_status,
  output logic                              txn_end,
  input  logic                              txn_full,
  // buffer space returned by the write port
  input  logic                              logbuf_freed,
  input  logic                              stage_reclaim,
  input  logic                              header_done,
  // status
  output logic                              walker_idle,
  output logic                              log_stall,
  output logic [127:0]                      trace_word
);

  localparam int RS = RECORD_SLOTS;
  localparam int RW = $clog2(RECORD_SLOTS);

  localparam logic [1:0] KIND_HEAD    = 2'd0;
  localparam logic [1:0] KIND_SEGMENT = 2'd1;
  localparam logic [1:0] KIND_LINK    = 2'd2;

  localparam logic [7:0] PREFETCH_LIMIT = 8'd32;

  // ==========================================================================
  // Command queue
  // ==========================================================================

  logic [3:0][59:0] queue_chain;
  logic [3:0][15:0] queue_id;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_fill;
  logic [2:0]       queue_fill_next;
  logic             cmd_ready_d;
  logic             cmd_arrival;
  logic             queue_pop;
  logic             queue_clk;

  assign cmd_arrival     = cmd_valid_q && cmd_ready_d;
  assign queue_fill_next = queue_fill + 3'(cmd_arrival) - 3'(queue_pop);

  sgw_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (cmd_arrival),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_chain[queue_tail] <= cmd_data_q[63:4];
    queue_id[queue_tail]    <= cmd_data_q[79:64];
  end

  // Ready is a register, so one command may still arrive after it falls.
  // The queue keeps room for that one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_fill  <= '0;
      cmd_ready   <= 1'b0;
      cmd_ready_d <= 1'b0;
    end else begin
      if (cmd_arrival) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_fill  <= queue_fill_next;
      cmd_ready   <= cfg_enable && !draining && ((queue_fill_next + 3'(cmd_ready)) < 3'd4);
      cmd_ready_d <= cmd_ready;
    end
  end

  // ==========================================================================
  // Walker states
  // ==========================================================================

  typedef enum logic [4:0] {
    W_IDLE,
    W_DESC_READ,
    W_DESC_WAIT,
    W_DECODE,
    W_CHECK_SUM,
    W_BOUND_1,
    W_BOUND_2,
    W_BOUND_3,
    W_TXN_WRITE,
    W_REC_LOAD,
    W_REC_CALC_1,
    W_REC_CALC_2,
    W_REC_CALC_3,
    W_REC_SPACE,
    W_REC_ALLOC,
    W_CHAIN_END
  } walker_state_t;

  walker_state_t state;

  // ==========================================================================
  // Descriptor fetch into the prefetch SRAM
  // ==========================================================================

  logic        fetch_active;
  logic [57:0] fetch_line;
  logic [1:0]  fetch_skip;
  logic        fetch_outstanding;
  logic        fetch_discard;
  logic [1:0]  issue_skip;
  logic [511:0] line_buffer;
  logic        line_valid;
  logic [1:0]  line_slot;
  logic [6:0]  pf_wr_ptr;
  logic [6:0]  pf_rd_ptr;
  logic [7:0]  pf_count;
  logic        restart;
  logic [63:0] restart_addr;
  logic        fetch_stop;
  logic        fetch_stale;
  logic        fetch_clk;
  logic        line_clk;
  logic        desc_take;

  assign desc_request = fetch_active && !fetch_outstanding && !line_valid &&
                        (pf_count <= PREFETCH_LIMIT - 8'd4);
  assign desc_line    = fetch_line;
  assign pf_wr_en     = line_valid;
  assign pf_wr_addr   = pf_wr_ptr;
  assign pf_wr_data   = line_buffer[128*line_slot +: 128];
  assign desc_take    = (state == W_DESC_READ) && (pf_count != '0);
  assign pf_rd_en     = desc_take;
  assign pf_rd_addr   = pf_rd_ptr;

  sgw_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (ret_desc && !fetch_discard),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_buffer <= ret_data;
  end

  // A read granted in the cycle of a restart belongs to the old chain, so
  // its return is discarded like one already outstanding.
  assign fetch_stale = desc_grant || (fetch_outstanding && !ret_desc);

  sgw_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (!rst_n || restart || fetch_stop || desc_grant),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (!rst_n) begin
      fetch_line <= '0;
    end else if (restart || fetch_stop) begin
      fetch_line <= restart_addr[63:6];
    end else begin
      fetch_line <= fetch_line + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active      <= 1'b0;
      fetch_skip        <= '0;
      fetch_outstanding <= 1'b0;
      fetch_discard     <= 1'b0;
      issue_skip        <= '0;
      line_valid        <= 1'b0;
      line_slot         <= '0;
      pf_wr_ptr         <= '0;
      pf_rd_ptr         <= '0;
      pf_count          <= '0;
    end else if (restart || fetch_stop) begin
      fetch_active      <= restart;
      fetch_skip        <= restart_addr[5:4];
      fetch_discard     <= fetch_stale;
      fetch_outstanding <= fetch_stale;
      line_valid        <= 1'b0;
      pf_wr_ptr         <= '0;
      pf_rd_ptr         <= '0;
      pf_count          <= '0;
    end else begin
      if (desc_grant) begin
        fetch_outstanding <= 1'b1;
        fetch_skip        <= '0;
        issue_skip        <= fetch_skip;
      end
      if (ret_desc) begin
        fetch_outstanding <= 1'b0;
        fetch_discard     <= 1'b0;
        if (!fetch_discard) begin
          line_valid <= 1'b1;
          line_slot  <= issue_skip;
        end
      end
      if (line_valid) begin
        line_slot <= line_slot + 1'b1;
        pf_wr_ptr <= pf_wr_ptr + 1'b1;
        if (line_slot == 2'd3) begin
          line_valid <= 1'b0;
        end
      end
      if (desc_take) begin
        pf_rd_ptr <= pf_rd_ptr + 1'b1;
      end
      pf_count <= pf_count + 8'(line_valid) - 8'(desc_take);
    end
  end

  // ==========================================================================
  // Descriptor decode and checks
  // ==========================================================================

  logic [127:0]       desc;
  logic [63:0]        desc_addr;
  logic [31:0]        desc_length;
  logic [15:0]        desc_tag;
  logic [1:0]         desc_kind;
  logic               desc_last;
  logic [4:0]         desc_count;
  logic               expect_head;
  logic [63:0]        head_source;
  logic [31:0]        head_length;
  logic [15:0]        head_tag;
  logic               head_last;
  logic [4:0]         head_count;
  logic [3:0]         seg_index;
  logic [35:0]        length_sum;      // 16 segments of up to 2^32-1 bytes
  logic [15:0][63:0]  seg_addr;
  logic [15:0][31:0]  seg_length;
  logic [26:0]        bound_lines;
  logic [26:0]        bound;
  logic [1:0]         status;
  logic               chain_ends;
  logic [15:0]        command_id;

  logic               desc_clk;
  logic               head_clk;
  logic               sum_clk;
  logic               head_bad;
  logic               segment_bad;
  logic               head_load;
  logic               segment_load;

  assign desc_addr   = desc[63:0];
  assign desc_length = desc[95:64];
  assign desc_tag    = desc[111:96];
  assign desc_kind   = desc[113:112];
  assign desc_last   = desc[114];
  assign desc_count  = desc[124:120];
  assign command_id  = queue_id[queue_head];

  assign head_bad     = (desc_kind != KIND_HEAD) || (desc_count == '0) || (desc_count > 5'd16) ||
                        (desc_length == '0);
  assign segment_bad  = (desc_kind != KIND_SEGMENT) || (desc_length == '0) ||
                        (desc_last != (5'(seg_index) == head_count - 5'd1));
  assign head_load    = (state == W_DECODE) && (desc_kind != KIND_LINK) && expect_head && !head_bad;
  assign segment_load = (state == W_DECODE) && (desc_kind != KIND_LINK) && !expect_head && !segment_bad;

  sgw_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (state == W_DESC_WAIT),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc <= pf_rd_data;
  end

  sgw_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (!rst_n || head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_source <= '0;
      head_length <= '0;
      head_last   <= 1'b0;
      head_count  <= '0;
    end else begin
      head_source <= desc_addr;
      head_length <= desc_length;
      head_last   <= desc_last;
      head_count  <= desc_count;
    end
  end

  sgw_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (!rst_n || head_load || segment_load),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n || head_load) begin
      length_sum <= '0;
    end else begin
      length_sum <= length_sum + 36'(desc_length);
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_seg
    logic        seg_clk;
    logic [63:0] addr;
    logic [31:0] length;

    sgw_clock_gate u_seg_gate (
      .clk       (clk),
      .enable    ((state == W_DECODE) && !expect_head && (seg_index == 4'(s))),
      .scan_en   (scan_en),
      .gated_clk (seg_clk)
    );

    always_ff @(posedge seg_clk) begin
      addr   <= desc_addr;
      length <= desc_length;
    end

    assign seg_addr[s]   = addr;
    assign seg_length[s] = length;
  end

  // ==========================================================================
  // Record splitting
  // ==========================================================================

  logic [63:0] dest_addr;
  logic [63:0] src_addr;
  logic [31:0] remaining;
  logic [12:0] rec_length;
  logic [6:0]  rec_lines_calc;
  logic [5:0]  rec_last_byte_calc;
  logic [6:0]  rec_src_lines;
  logic        rec_skip_first;
  logic [5:0]  rec_rotate;
  logic        rec_txn_last;
  logic        rec_seg_last;
  logic [57:0] rec_end_line_calc;
  logic        rec_txn_first;
  logic [12:0] dest_span;
  logic [12:0] src_span;
  logic [12:0] rec_cap;

  assign dest_span = 13'(dest_addr[5:0]) + rec_length + 13'd63;
  assign src_span  = 13'(src_addr[5:0]) + rec_length + 13'd63;
  assign rec_cap   = 13'd4096 - 13'(dest_addr[5:0]);

  // source work queue, one entry per record
  localparam int SD = RS;
  localparam int SW = $clog2(RS);

  logic [SD-1:0][RW-1:0] sq_rec;
  logic [SD-1:0][57:0]   sq_line;
  logic [SD-1:0][6:0]    sq_lines;
  logic [SD-1:0][6:0]    sq_arrivals;
  logic [SD-1:0]         sq_skip;
  logic [SD-1:0][5:0]    sq_rotate;
  logic [SW-1:0]         sq_head;
  logic [SW-1:0]         sq_tail;
  logic [SW:0]           sq_fill;
  logic                  sq_full;
  logic                  sq_pop;
  logic                  allocate;

  assign sq_full = (sq_fill == (SW+1)'(SD));

  assign intake_valid   = (state == W_REC_ALLOC) && !rec_full && !sq_full;
  assign allocate       = intake_valid && intake_ready;
  assign alloc_valid    = allocate;
  assign alloc_line     = dest_addr[63:6];
  assign alloc_end_line = rec_end_line_calc;
  assign alloc_lines    = rec_lines_calc;
  assign alloc_tag      = head_tag;
  assign alloc_first    = rec_txn_first;
  assign alloc_last     = rec_txn_last;
  assign alloc_first_byte = dest_addr[5:0];
  assign alloc_last_byte  = rec_last_byte_calc;
  assign intake_lines   = rec_lines_calc;
  assign intake_line    = dest_addr[63:6];
  assign intake_tag     = head_tag;
  assign intake_last    = rec_txn_last;
  assign space_request  = (state == W_REC_SPACE);
  assign space_need     = 8'(rec_lines_calc) + 8'd1 + 8'(rec_txn_last);
  assign log_stall      = (state == W_REC_SPACE) && !space_grant;

  for (genvar e = 0; e < SD; e++) begin : g_sq
    logic          entry_clk;
    logic [RW-1:0] rec;
    logic [57:0]   line;
    logic [6:0]    lines;
    logic [6:0]    arrivals;
    logic          skip;
    logic [5:0]    rotate;

    sgw_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (allocate && (sq_tail == SW'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      rec      <= alloc_id;
      line     <= src_addr[63:6];
      lines    <= rec_src_lines;
      arrivals <= rec_lines_calc + 7'(rec_skip_first);
      skip     <= rec_skip_first;
      rotate   <= rec_rotate;
    end

    assign sq_rec[e]      = rec;
    assign sq_line[e]     = line;
    assign sq_lines[e]    = lines;
    assign sq_arrivals[e] = arrivals;
    assign sq_skip[e]     = skip;
    assign sq_rotate[e]   = rotate;
  end

  // Record position within the segment and the source buffer
  logic position_clk;
  logic source_clk;
  logic end_clk;

  sgw_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (!rst_n || (state == W_REC_LOAD) || allocate),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (!rst_n) begin
      dest_addr <= '0;
      remaining <= '0;
    end else if (state == W_REC_LOAD) begin
      dest_addr <= seg_addr[seg_index];
      remaining <= seg_length[seg_index];
    end else begin
      dest_addr <= dest_addr + 64'(rec_length);
      remaining <= remaining - 32'(rec_length);
    end
  end

  sgw_clock_gate u_source_gate (
    .clk       (clk),
    .enable    (!rst_n || txn_write || allocate),
    .scan_en   (scan_en),
    .gated_clk (source_clk)
  );

  always_ff @(posedge source_clk) begin
    if (!rst_n) begin
      src_addr <= '0;
    end else if (txn_write) begin
      src_addr <= head_source;
    end else begin
      src_addr <= src_addr + 64'(rec_length);
    end
  end

  sgw_clock_gate u_end_gate (
    .clk       (clk),
    .enable    (!rst_n || (state == W_REC_CALC_3)),
    .scan_en   (scan_en),
    .gated_clk (end_clk)
  );

  always_ff @(posedge end_clk) begin
    if (!rst_n) begin
      rec_end_line_calc <= '0;
    end else begin
      rec_end_line_calc <= dest_addr[63:6] + 58'(rec_lines_calc);
    end
  end

  // ==========================================================================
  // Walker sequence
  // ==========================================================================

  assign txn_write      = (state == W_TXN_WRITE) && !txn_full;
  assign txn_tag        = head_tag;
  assign txn_command_id = command_id;
  assign txn_status     = status;
  assign txn_end        = chain_ends;
  assign queue_pop      = (state == W_CHAIN_END);
  assign fetch_stop     = (state == W_CHAIN_END);
  assign walker_idle    = (state == W_IDLE) && (queue_fill == '0);

  always_comb begin
    restart      = 1'b0;
    restart_addr = desc_addr;
    if ((state == W_IDLE) && (queue_fill != '0) && !draining) begin
      restart      = 1'b1;
      restart_addr = {queue_chain[queue_head], 4'd0};
    end else if ((state == W_DECODE) && (desc_kind == KIND_LINK)) begin
      restart = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= W_IDLE;
      expect_head   <= 1'b1;
      head_tag      <= '0;
      seg_index     <= '0;
      bound_lines   <= '0;
      bound         <= '0;
      status        <= '0;
      chain_ends    <= 1'b0;
      rec_length    <= '0;
      rec_lines_calc     <= '0;
      rec_last_byte_calc <= '0;
      rec_src_lines      <= '0;
      rec_skip_first     <= 1'b0;
      rec_rotate         <= '0;
      rec_txn_last       <= 1'b0;
      rec_seg_last       <= 1'b0;
      rec_txn_first      <= 1'b0;
    end else begin
      case (state)
        W_IDLE: begin
          if (restart) begin
            expect_head <= 1'b1;
            state       <= W_DESC_READ;
          end
        end
        W_DESC_READ: begin
          if (desc_take) begin
            state <= W_DESC_WAIT;
          end
        end
        W_DESC_WAIT: begin
          state <= W_DECODE;
        end
        W_DECODE: begin
          state <= W_DESC_READ;
          if (desc_kind == KIND_LINK) begin
            state <= W_DESC_READ;
          end else if (expect_head) begin
            head_tag <= (desc_kind == KIND_HEAD) ? desc_tag : 16'd0;
            if (head_bad) begin
              status     <= 2'd1;
              chain_ends <= 1'b1;
              state      <= W_TXN_WRITE;
            end else begin
              seg_index   <= '0;
              expect_head <= 1'b0;
            end
          end else begin
            if (segment_bad) begin
              status     <= 2'd1;
              chain_ends <= 1'b1;
              state      <= W_TXN_WRITE;
            end else begin
              if (5'(seg_index) == head_count - 5'd1) begin
                state <= W_CHECK_SUM;
              end else begin
                seg_index <= seg_index + 1'b1;
              end
            end
          end
        end
        W_CHECK_SUM: begin
          expect_head <= 1'b1;
          if (length_sum != 36'(head_length)) begin
            status     <= 2'd1;
            chain_ends <= 1'b1;
            state      <= W_TXN_WRITE;
          end else begin
            bound_lines <= 27'(head_length[31:6]) + 27'({head_count, 1'b0});
            state       <= W_BOUND_1;
          end
        end
        W_BOUND_1: begin
          bound <= bound_lines + 27'(bound_lines[26:6]) + 27'(head_count) + 27'd1;
          state <= W_BOUND_2;
        end
        W_BOUND_2: begin
          status     <= ({5'd0, bound} >= cfg_log_size) ? 2'd2 : 2'd0;
          chain_ends <= head_last;
          state      <= W_BOUND_3;
        end
        W_BOUND_3: begin
          state <= W_TXN_WRITE;
        end
        W_TXN_WRITE: begin
          if (!txn_full) begin
            seg_index     <= '0;
            rec_txn_first <= 1'b1;
            if (status == 2'd0) begin
              state <= W_REC_LOAD;
            end else if (chain_ends) begin
              state <= W_CHAIN_END;
            end else begin
              state <= W_DESC_READ;
            end
          end
        end
        W_REC_LOAD: begin
          state <= W_REC_CALC_1;
        end
        W_REC_CALC_1: begin
          rec_length <= (remaining < 32'(rec_cap)) ? remaining[12:0] : rec_cap;
          state      <= W_REC_CALC_2;
        end
        W_REC_CALC_2: begin
          rec_lines_calc     <= dest_span[12:6];
          rec_last_byte_calc <= 6'(13'(dest_addr[5:0]) + rec_length - 13'd1);
          rec_src_lines      <= src_span[12:6];
          rec_skip_first     <= (src_addr[5:0] > dest_addr[5:0]);
          rec_rotate         <= src_addr[5:0] - dest_addr[5:0];
          rec_seg_last       <= (remaining == 32'(rec_length));
          rec_txn_last       <= (remaining == 32'(rec_length)) && (5'(seg_index) == head_count - 5'd1);
          state              <= W_REC_CALC_3;
        end
        W_REC_CALC_3: begin
          state <= W_REC_SPACE;
        end
        W_REC_SPACE: begin
          if (space_grant) begin
            state <= W_REC_ALLOC;
          end
        end
        W_REC_ALLOC: begin
          if (allocate) begin
            rec_txn_first <= 1'b0;
            if (rec_txn_last) begin
              state <= chain_ends ? W_CHAIN_END : W_DESC_READ;
            end else if (rec_seg_last) begin
              seg_index <= seg_index + 1'b1;
              state     <= W_REC_LOAD;
            end else begin
              state <= W_REC_CALC_1;
            end
          end
        end
        W_CHAIN_END: begin
          chain_ends  <= 1'b0;
          expect_head <= 1'b1;
          state       <= W_IDLE;
        end
        default: begin
          state <= W_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Old-line read stream
  // ==========================================================================

  logic [RW-1:0] old_ptr;
  logic [RW:0]   old_pending;
  logic          old_active;
  logic [1:0]    old_settle;
  logic [57:0]   old_addr;
  logic [57:0]   old_end;
  logic [6:0]    old_remaining;
  logic [2:0]    log_open;
  logic [6:0]    logbuf_free;
  logic          old_start;
  logic          old_clk;
  logic          old_end_clk;

  // The hazard answer takes two registered stages, so the first two cycles
  // of a record only settle it. The check covers the record's remaining
  // lines, so an answer for an earlier address still holds after a grant.
  assign old_start   = !old_active && (old_pending != '0) && (log_open != 3'd4);
  assign old_request = old_active && (old_settle == '0) && !r4_hazard && (logbuf_free != '0);
  assign old_line    = old_addr;
  assign r4_line     = old_addr;
  assign r4_end_line = old_end;
  assign r4_rec      = old_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_ptr       <= '0;
      old_pending   <= '0;
      old_active    <= 1'b0;
      old_settle    <= '0;
      old_remaining <= '0;
      log_open      <= '0;
      logbuf_free   <= 7'd64;
    end else begin
      old_pending <= old_pending + (RW+1)'(allocate) - (RW+1)'(old_start);
      log_open    <= log_open + 3'(old_start) - 3'(header_done);
      logbuf_free <= logbuf_free - 7'(old_grant) + 7'(logbuf_freed);
      old_settle  <= {old_settle[0], old_start};
      if (old_start) begin
        old_active    <= 1'b1;
        old_remaining <= rec_lines[old_ptr];
      end else if (old_grant) begin
        old_remaining <= old_remaining - 1'b1;
        if (old_remaining == 7'd1) begin
          old_active <= 1'b0;
          old_ptr    <= old_ptr + 1'b1;
        end
      end
    end
  end

  sgw_clock_gate u_old_gate (
    .clk       (clk),
    .enable    (!rst_n || old_start || old_grant),
    .scan_en   (scan_en),
    .gated_clk (old_clk)
  );

  always_ff @(posedge old_clk) begin
    if (!rst_n) begin
      old_addr <= '0;
    end else if (old_start) begin
      old_addr <= rec_line[old_ptr];
    end else begin
      old_addr <= old_addr + 1'b1;
    end
  end

  sgw_clock_gate u_old_end_gate (
    .clk       (clk),
    .enable    (!rst_n || old_start),
    .scan_en   (scan_en),
    .gated_clk (old_end_clk)
  );

  always_ff @(posedge old_end_clk) begin
    if (!rst_n) begin
      old_end <= '0;
    end else begin
      old_end <= rec_end_line[old_ptr];
    end
  end

  // ==========================================================================
  // Source-line read stream
  // ==========================================================================

  logic          src_active;
  logic [1:0]    src_settle;
  logic [RW-1:0] src_rec;
  logic [57:0]   src_addr_line;
  logic [57:0]   src_end;
  logic [6:0]    src_lines_left;
  logic [6:0]    src_arrivals_left;
  logic          src_skip;
  logic [6:0]    stage_free;
  logic [5:0]    reserve_ptr;
  logic          src_start;
  logic          src_reserve;
  logic          src_clk;
  logic          src_end_clk;
  logic [127:0]  trace_next;

  // Records take staging entries one after another in allocation order, so
  // a younger record never holds entries that an older one waits for. The
  // source lines get the same registered hazard check as the old lines.
  assign src_start   = !src_active && (sq_fill != '0) && !param_full;
  assign sq_pop      = src_start;
  assign src_reserve = !src_skip;
  assign src_request = src_active && (src_settle == '0) && !r4_src_hazard && ((stage_free != '0) || src_skip);
  assign src_line    = src_addr_line;

  assign r4_src_line     = src_addr_line;
  assign r4_src_end_line = src_end;
  assign r4_src_rec      = src_rec;

  assign param_valid      = src_start;
  assign param_rec        = sq_rec[sq_head];
  assign param_rotate     = sq_rotate[sq_head];
  assign param_skip_first = sq_skip[sq_head];
  assign param_arrivals   = sq_arrivals[sq_head];
  assign stage_base_valid = src_start;
  assign stage_base_rec   = sq_rec[sq_head];
  assign stage_base_slot  = reserve_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_head           <= '0;
      sq_tail           <= '0;
      sq_fill           <= '0;
      src_active        <= 1'b0;
      src_settle        <= '0;
      src_rec           <= '0;
      src_lines_left    <= '0;
      src_arrivals_left <= '0;
      src_skip          <= 1'b0;
      stage_free        <= 7'd64;
      reserve_ptr       <= '0;
    end else begin
      if (allocate) begin
        sq_tail <= sq_tail + 1'b1;
      end
      if (sq_pop) begin
        sq_head <= sq_head + 1'b1;
      end
      sq_fill    <= sq_fill + (SW+1)'(allocate) - (SW+1)'(sq_pop);
      stage_free <= stage_free - 7'(src_grant && src_reserve) + 7'(stage_reclaim);
      src_settle <= {src_settle[0], src_start};
      if (src_grant && src_reserve) begin
        reserve_ptr <= reserve_ptr + 1'b1;
      end
      if (src_start) begin
        src_active        <= 1'b1;
        src_rec           <= sq_rec[sq_head];
        src_lines_left    <= sq_lines[sq_head];
        src_arrivals_left <= sq_arrivals[sq_head];
        src_skip          <= sq_skip[sq_head];
      end else if (src_grant) begin
        src_skip          <= 1'b0;
        src_arrivals_left <= src_arrivals_left - 1'b1;
        if (src_lines_left != 7'd1) begin
          src_lines_left <= src_lines_left - 1'b1;
        end
        if (src_arrivals_left == 7'd1) begin
          src_active <= 1'b0;
        end
      end
    end
  end

  // The last source line is read again when the record needs one more
  // arrival than it has source lines, so every staged line has one.
  sgw_clock_gate u_src_gate (
    .clk       (clk),
    .enable    (!rst_n || src_start || (src_grant && (src_lines_left != 7'd1))),
    .scan_en   (scan_en),
    .gated_clk (src_clk)
  );

  always_ff @(posedge src_clk) begin
    if (!rst_n) begin
      src_addr_line <= '0;
    end else if (src_start) begin
      src_addr_line <= sq_line[sq_head];
    end else begin
      src_addr_line <= src_addr_line + 1'b1;
    end
  end

  sgw_clock_gate u_src_end_gate (
    .clk       (clk),
    .enable    (!rst_n || src_start),
    .scan_en   (scan_en),
    .gated_clk (src_end_clk)
  );

  always_ff @(posedge src_end_clk) begin
    if (!rst_n) begin
      src_end <= '0;
    end else begin
      src_end <= sq_line[sq_head] + 58'(sq_lines[sq_head]);
    end
  end

  // ==========================================================================
  // Trace source 3
  // ==========================================================================

  always_comb begin
    trace_next          = '0;
    trace_next[4:0]     = state;
    trace_next[5]       = (state == W_DECODE);
    trace_next[7:6]     = desc_kind;
    trace_next[8]       = txn_write && (status == 2'd1);
    trace_next[9]       = (state == W_DECODE) && (desc_kind == KIND_LINK);
    trace_next[13:10]   = seg_index;
    trace_next[16:14]   = queue_fill;
    trace_next[17]      = log_stall;
    trace_next[18]      = fetch_outstanding;
    trace_next[19]      = old_active;
    trace_next[20]      = src_active;
    trace_next[23:21]   = log_open;
    trace_next[31:24]   = pf_count;
    trace_next[47:32]   = head_tag;
    trace_next[79:48]   = desc_addr[31:0];
    trace_next[86:80]   = logbuf_free;
    trace_next[93:87]   = stage_free;
    trace_next[97:94]   = 4'(old_ptr);
    trace_next[101:98]  = 4'(src_rec);
  end

  always_ff @(posedge clk) begin
    trace_word <= trace_next;
  end

endmodule
