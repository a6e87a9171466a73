// ============================================================================
// sgw_regs.sv
// Register storage, decode and clk side of the handshake
// ============================================================================

module sgw_regs #(
  parameter int WRITE_TAGS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk_rst_n,
  input  logic         req_toggle,
  input  logic [9:0]   req_word,
  input  logic         req_write,
  input  logic [31:0]  req_wdata,
  output logic         ack_toggle,
  output logic [31:0]  ack_rdata,
  output logic         cfg_enable,
  output logic [57:0]  cfg_log_base,
  output logic [31:0]  cfg_log_size,
  output logic         cfg_log_restart,
  input  logic         sts_idle,
  input  logic         sts_log_stall,
  input  logic         sts_drain,
  input  logic [31:0]  sts_log_head,
  input  logic [31:0]  sts_log_tail,
  input  logic         evt_done,
  input  logic         evt_error,
  output logic [2:0]   trace_source,
  output logic         trace_arm,
  output logic [31:0]  trace_mask,
  output logic [31:0]  trace_match,
  output logic [7:0]   trace_post,
  output logic [7:0]   trace_index,
  output logic         trace_read,
  input  logic         trace_armed,
  input  logic         trace_triggered,
  input  logic         trace_done,
  input  logic [7:0]   trace_write_index,
  input  logic [7:0]   trace_trigger_index,
  input  logic [127:0] trace_data,
  input  logic         scan_en
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0]  WORD_ID            = 10'h000;
  localparam logic [9:0]  WORD_CTRL          = 10'h001;
  localparam logic [9:0]  WORD_STATUS        = 10'h002;
  localparam logic [9:0]  WORD_WRITE_TAGS    = 10'h003;
  localparam logic [9:0]  WORD_LOG_BASE_LO   = 10'h004;
  localparam logic [9:0]  WORD_LOG_BASE_HI   = 10'h005;
  localparam logic [9:0]  WORD_LOG_SIZE      = 10'h006;
  localparam logic [9:0]  WORD_LOG_HEAD      = 10'h007;
  localparam logic [9:0]  WORD_LOG_TAIL      = 10'h008;
  localparam logic [9:0]  WORD_DONE_COUNT    = 10'h009;
  localparam logic [9:0]  WORD_ERROR_COUNT   = 10'h00A;
  localparam logic [9:0]  WORD_TRACE_CTRL    = 10'h00C;
  localparam logic [9:0]  WORD_TRACE_MASK    = 10'h00D;
  localparam logic [9:0]  WORD_TRACE_MATCH   = 10'h00E;
  localparam logic [9:0]  WORD_TRACE_POST    = 10'h00F;
  localparam logic [9:0]  WORD_TRACE_STATUS  = 10'h010;
  localparam logic [9:0]  WORD_TRACE_INDEX   = 10'h011;
  localparam logic [9:0]  WORD_TRACE_DATA0   = 10'h012;
  localparam logic [9:0]  WORD_TRACE_DATA1   = 10'h013;
  localparam logic [9:0]  WORD_TRACE_DATA2   = 10'h014;
  localparam logic [9:0]  WORD_TRACE_DATA3   = 10'h015;

  localparam logic [31:0] BLOCK_ID           = 32'h5347_5701;
  localparam logic [31:0] LOG_BASE_LO_RESET  = 32'h0010_0000;
  localparam logic [25:0] LOG_BASE_HI_RESET  = 26'h0;
  localparam logic [31:0] LOG_SIZE_RESET     = 32'h0000_1000;

  logic        hclk_ready;
  logic        req_sync;
  logic        req_delayed;
  logic        req_seen;
  logic        access;
  logic        read_access;
  logic        write_access;
  logic        log_write;
  logic        log_base_lo_load;
  logic        log_base_hi_load;
  logic        log_size_load;
  logic        trace_mask_load;
  logic        trace_match_load;
  logic        done_count_load;
  logic        error_count_load;
  logic        ack_clk;
  logic        log_base_lo_clk;
  logic        log_base_hi_clk;
  logic        log_size_clk;
  logic        trace_mask_clk;
  logic        trace_match_clk;
  logic        done_count_clk;
  logic        error_count_clk;
  logic [31:0] log_base_lo;
  logic [25:0] log_base_hi;
  logic [31:0] done_count;
  logic [31:0] error_count;
  logic [31:0] read_data;

  // ==========================================================================
  // Crossings from the hclk domain
  // ==========================================================================

  sgw_sync #(
    .WIDTH (1)
  ) u_hclk_reset_sync (
    .clk      (clk),
    .async_in (hclk_rst_n),
    .sync_out (hclk_ready)
  );

  sgw_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .async_in (req_toggle),
    .sync_out (req_sync)
  );

  // The hclk side clears req_toggle one hclk edge after hclk_rst_n falls, and a
  // metastable first stage can show that change one clk cycle before hclk_ready
  // falls. The extra req_delayed stage puts the request event one cycle later,
  // so hclk_ready is already low and the change is dropped instead of being run
  // again with the held fields of the previous access. After release, the
  // first new toggle comes at least one hclk cycle after hclk_rst_n rises, which
  // is no shorter than a clk cycle, so hclk_ready is high before that event.
  // req_seen has no reset, so it always holds the peer's synchronized toggle.
  always_ff @(posedge clk) begin
    req_delayed <= req_sync;
    req_seen    <= req_delayed;
  end

  // A request cut by either reset is settled well inside the reset. Assertion
  // reaches the logic 2 or 3 edges after the pin and release 4 or 5 edges
  // after it. The latest toggle that the hclk side can issue before it sees a
  // clk reset lands in req_delayed about 7 clk plus 3 hclk cycles after the
  // pin falls (14 ns), well before the clk side leaves a reset of the minimum
  // 20 ns. After an hclk reset pin falls, the slave can toggle for 2 more hclk
  // edges, and that acknowledge is back within 6 hclk plus 4 clk cycles
  // (19 ns), before the slave leaves a reset of the minimum length.
  assign access       = rst_n && hclk_ready && (req_delayed ^ req_seen);
  assign read_access  = access && !req_write;
  assign write_access = access && req_write;

  // ==========================================================================
  // Write decode
  // ==========================================================================

  // LOG_BASE and LOG_SIZE change only while the walk is stopped and idle.
  assign log_write        = write_access && sts_idle && !cfg_enable;
  assign log_base_lo_load = log_write && req_word == WORD_LOG_BASE_LO;
  assign log_base_hi_load = log_write && req_word == WORD_LOG_BASE_HI;
  assign log_size_load    = log_write && req_word == WORD_LOG_SIZE;
  assign trace_mask_load  = write_access && req_word == WORD_TRACE_MASK;
  assign trace_match_load = write_access && req_word == WORD_TRACE_MATCH;
  assign done_count_load  = evt_done;
  assign error_count_load = evt_error;

  // ==========================================================================
  // Narrow registers and pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_toggle      <= 1'b0;
      cfg_enable      <= 1'b1;
      cfg_log_restart <= 1'b0;
      trace_source    <= '0;
      trace_arm       <= 1'b0;
      trace_post      <= '0;
      trace_index     <= '0;
      trace_read      <= 1'b0;
    end else begin
      cfg_log_restart <= log_base_lo_load || log_base_hi_load || log_size_load;
      trace_arm       <= write_access && req_word == WORD_TRACE_CTRL && req_wdata[4];
      trace_read      <= write_access && req_word == WORD_TRACE_INDEX;

      if (access) begin
        ack_toggle <= ~ack_toggle;
      end

      if (write_access && req_word == WORD_CTRL) begin
        cfg_enable <= req_wdata[0];
      end

      if (write_access && req_word == WORD_TRACE_CTRL) begin
        trace_source <= req_wdata[2:0];
      end

      if (write_access && req_word == WORD_TRACE_POST) begin
        trace_post <= req_wdata[7:0];
      end

      if (write_access && req_word == WORD_TRACE_INDEX) begin
        trace_index <= req_wdata[7:0];
      end
    end
  end

  // ==========================================================================
  // Wide registers on gated clocks
  // ==========================================================================

  // The reset needs a clock edge, so each gate also opens while rst_n is low.
  sgw_clock_gate u_log_base_lo_gate (
    .clk       (clk),
    .enable    (log_base_lo_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (log_base_lo_clk)
  );

  always_ff @(posedge log_base_lo_clk) begin
    log_base_lo <= rst_n ? req_wdata : LOG_BASE_LO_RESET;
  end

  // Upper part of the 58-bit LOG_BASE, gated like the lower word
  sgw_clock_gate u_log_base_hi_gate (
    .clk       (clk),
    .enable    (log_base_hi_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (log_base_hi_clk)
  );

  always_ff @(posedge log_base_hi_clk) begin
    log_base_hi <= rst_n ? req_wdata[25:0] : LOG_BASE_HI_RESET;
  end

  sgw_clock_gate u_log_size_gate (
    .clk       (clk),
    .enable    (log_size_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (log_size_clk)
  );

  always_ff @(posedge log_size_clk) begin
    cfg_log_size <= rst_n ? req_wdata : LOG_SIZE_RESET;
  end

  sgw_clock_gate u_trace_mask_gate (
    .clk       (clk),
    .enable    (trace_mask_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (trace_mask_clk)
  );

  always_ff @(posedge trace_mask_clk) begin
    trace_mask <= rst_n ? req_wdata : '0;
  end

  sgw_clock_gate u_trace_match_gate (
    .clk       (clk),
    .enable    (trace_match_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (trace_match_clk)
  );

  always_ff @(posedge trace_match_clk) begin
    trace_match <= rst_n ? req_wdata : '0;
  end

  sgw_clock_gate u_done_count_gate (
    .clk       (clk),
    .enable    (done_count_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (done_count_clk)
  );

  always_ff @(posedge done_count_clk) begin
    done_count <= rst_n ? done_count + 32'd1 : '0;
  end

  sgw_clock_gate u_error_count_gate (
    .clk       (clk),
    .enable    (error_count_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (error_count_clk)
  );

  always_ff @(posedge error_count_clk) begin
    error_count <= rst_n ? error_count + 32'd1 : '0;
  end

  assign cfg_log_base = {log_base_hi, log_base_lo};

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (req_word)
      WORD_ID:           read_data = BLOCK_ID;
      WORD_CTRL:         read_data = {31'd0, cfg_enable};
      WORD_STATUS:       read_data = {29'd0, sts_drain, sts_log_stall, sts_idle};
      WORD_WRITE_TAGS:   read_data = 32'(WRITE_TAGS);
      WORD_LOG_BASE_LO:  read_data = log_base_lo;
      WORD_LOG_BASE_HI:  read_data = {6'd0, log_base_hi};
      WORD_LOG_SIZE:     read_data = cfg_log_size;
      WORD_LOG_HEAD:     read_data = sts_log_head;
      WORD_LOG_TAIL:     read_data = sts_log_tail;
      WORD_DONE_COUNT:   read_data = done_count;
      WORD_ERROR_COUNT:  read_data = error_count;
      WORD_TRACE_CTRL:   read_data = {27'd0, trace_armed, 1'b0, trace_source};
      WORD_TRACE_MASK:   read_data = trace_mask;
      WORD_TRACE_MATCH:  read_data = trace_match;
      WORD_TRACE_POST:   read_data = {24'd0, trace_post};
      WORD_TRACE_STATUS: read_data = {8'd0, trace_trigger_index, trace_write_index,
                                      5'd0, trace_done, trace_triggered, trace_armed};
      WORD_TRACE_INDEX:  read_data = {24'd0, trace_index};
      WORD_TRACE_DATA0:  read_data = trace_data[31:0];
      WORD_TRACE_DATA1:  read_data = trace_data[63:32];
      WORD_TRACE_DATA2:  read_data = trace_data[95:64];
      WORD_TRACE_DATA3:  read_data = trace_data[127:96];
      default:           read_data = '0;
    endcase
  end

  // Held until the next access, so the hclk side can sample it after the
  // acknowledge toggle has crossed.
  sgw_clock_gate u_ack_gate (
    .clk       (clk),
    .enable    (read_access),
    .scan_en   (scan_en),
    .gated_clk (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    ack_rdata <= read_data;
  end

endmodule
