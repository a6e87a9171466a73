// ============================================================================
// pinhel_sgw.sv
// Scatter-gather transaction walker top level
// ============================================================================

module pinhel_sgw #(
  parameter int WRITE_TAGS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  // host command and completion
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,
  // media read
  output logic         mrq_valid,
  input  logic         mrq_ready,
  output logic [57:0]  mrq_addr,
  output logic [5:0]   mrq_tag,
  input  logic         mrs_valid,
  input  logic [5:0]   mrs_tag,
  input  logic [511:0] mrs_data,
  // media write
  output logic         mw_valid,
  input  logic         mw_ready,
  output logic [57:0]  mw_addr,
  output logic [6:0]   mw_tag,
  output logic [511:0] mw_data,
  output logic [63:0]  mw_be,
  // persist
  output logic         pf_flush,
  input  logic         pf_ack_valid,
  input  logic [6:0]   pf_ack_tag,
  // AHB-Lite register slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  localparam int RECORD_SLOTS = 8;
  localparam int RW           = $clog2(RECORD_SLOTS);

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic clk_rst_n;
  logic hclk_rst_n;

  sgw_reset_sync u_rst_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (clk_rst_n)
  );

  sgw_reset_sync u_hrst_sync (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .test_mode   (test_mode),
    .sync_rst_n  (hclk_rst_n)
  );

  // ==========================================================================
  // Input port registers
  // ==========================================================================

  logic         cmd_valid_q;
  logic [127:0] cmd_data_q;
  logic         mrs_valid_q;
  logic [5:0]   mrs_tag_q;
  logic [511:0] mrs_data_q;
  logic         pf_ack_valid_q;
  logic [6:0]   pf_ack_tag_q;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      cmd_valid_q    <= 1'b0;
      mrs_valid_q    <= 1'b0;
      pf_ack_valid_q <= 1'b0;
    end else begin
      cmd_valid_q    <= cmd_valid;
      mrs_valid_q    <= mrs_valid;
      pf_ack_valid_q <= pf_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_data_q   <= cmd_data;
    mrs_tag_q    <= mrs_tag;
    mrs_data_q   <= mrs_data;
    pf_ack_tag_q <= pf_ack_tag;
  end

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // configuration and status
  logic         cfg_enable;
  logic [57:0]  cfg_log_base;
  logic [31:0]  cfg_log_size;
  logic         cfg_log_restart;
  logic         sts_idle;
  logic         sts_log_stall;
  logic         draining;
  logic [31:0]  log_head;
  logic [31:0]  log_tail;
  logic         evt_done;
  logic         evt_error;

  // register handshake
  logic         req_toggle;
  logic [9:0]   req_word;
  logic         req_write;
  logic [31:0]  req_wdata;
  logic         ack_toggle;
  logic [31:0]  ack_rdata;

  // trace
  logic [2:0]          trace_source;
  logic                trace_arm;
  logic [31:0]         trace_mask;
  logic [31:0]         trace_match;
  logic [7:0]          trace_post;
  logic [7:0]          trace_index;
  logic                trace_read;
  logic                trace_armed;
  logic                trace_triggered;
  logic                trace_done;
  logic [7:0]          trace_write_index;
  logic [7:0]          trace_trigger_index;
  logic [127:0]        trace_data;
  logic [7:0][127:0]   source_words;
  logic                trace_ram_en;
  logic                trace_ram_wr_en;
  logic [7:0]          trace_ram_addr;
  logic [127:0]        trace_ram_wr_data;
  logic [127:0]        trace_ram_rd_data;

  // read port
  logic         desc_request;
  logic [57:0]  desc_line;
  logic         desc_grant;
  logic         old_request;
  logic [57:0]  old_line;
  logic         old_grant;
  logic         src_request;
  logic [57:0]  src_line;
  logic         src_grant;
  logic         ret_desc;
  logic         ret_old;
  logic         ret_src;

  // record table
  logic                          alloc_valid;
  logic [57:0]                   alloc_line;
  logic [57:0]                   alloc_end_line;
  logic [6:0]                    alloc_lines;
  logic [15:0]                   alloc_tag;
  logic                          alloc_first;
  logic                          alloc_last;
  logic [5:0]                    alloc_first_byte;
  logic [5:0]                    alloc_last_byte;
  logic                          rec_full;
  logic [RW-1:0]                 alloc_id;
  logic [RW-1:0]                 oldest;
  logic [RECORD_SLOTS-1:0]       rec_valid;
  logic [RECORD_SLOTS-1:0][57:0] rec_line;
  logic [RECORD_SLOTS-1:0][57:0] rec_end_line;
  logic [RECORD_SLOTS-1:0][6:0]  rec_lines;
  logic [RECORD_SLOTS-1:0][15:0] rec_tag;
  logic [RECORD_SLOTS-1:0]       rec_first;
  logic [RECORD_SLOTS-1:0]       rec_last;
  logic [RECORD_SLOTS-1:0][5:0]  rec_first_byte;
  logic [RECORD_SLOTS-1:0][5:0]  rec_last_byte;
  logic [RECORD_SLOTS-1:0][5:0]  rec_next_slot;
  logic [RECORD_SLOTS-1:0][6:0]  rec_issued;
  logic [RECORD_SLOTS-1:0]       data_ready;
  logic                          stage_base_valid;
  logic [RW-1:0]                 stage_base_rec;
  logic [5:0]                    stage_base_slot;
  logic                          staged_valid;
  logic [RW-1:0]                 staged_rec;
  logic [57:0]                   r4_line;
  logic [57:0]                   r4_end_line;
  logic [RW-1:0]                 r4_rec;
  logic                          r4_hazard;
  logic [57:0]                   r4_src_line;
  logic [57:0]                   r4_src_end_line;
  logic [RW-1:0]                 r4_src_rec;
  logic                          r4_src_hazard;

  // write tags and retirement
  logic          tag_valid;
  logic [6:0]    tag_value;
  logic          grant_valid;
  logic [1:0]    grant_kind;
  logic [RW-1:0] grant_rec;
  logic          accept_valid;
  logic [1:0]    accept_kind;
  logic [RW-1:0] accept_rec;
  logic          retire_valid;
  logic [6:0]    retire_lines;
  logic          retire_last;
  logic [15:0]   retire_tag;
  logic          retire_ready;
  logic          commit_acked;

  // aligner parameters
  logic          param_valid;
  logic [RW-1:0] param_rec;
  logic [5:0]    param_rotate;
  logic          param_skip_first;
  logic [6:0]    param_arrivals;
  logic          param_full;

  // log builder
  logic          intake_valid;
  logic [6:0]    intake_lines;
  logic [57:0]   intake_line;
  logic [15:0]   intake_tag;
  logic          intake_last;
  logic          intake_ready;
  logic          space_request;
  logic [7:0]    space_need;
  logic          space_grant;
  logic          logbuf_written;
  logic          header_valid;
  logic [31:0]   header_crc;
  logic          header_pop;
  logic          commit_valid;
  logic [31:0]   commit_position;
  logic [31:0]   commit_records;
  logic [31:0]   commit_txn;
  logic [15:0]   commit_tag;
  logic [31:0]   commit_crc;
  logic          commit_grant;
  logic          logbuf_freed;
  logic          stage_reclaim;

  // open-transaction table
  logic          txn_write;
  logic [15:0]   txn_tag;
  logic [15:0]   txn_command_id;
  logic [1:0]    txn_status;
  logic          txn_end;
  logic          txn_full;
  logic          walker_idle;

  // SRAM ports
  logic             stage_wr_en;
  logic [5:0]       stage_wr_addr;
  logic [511:0]     stage_wr_data;
  logic             stage_rd_en;
  logic [5:0]       stage_rd_addr;
  logic [7:0][63:0] stage_rd_data;
  logic             logbuf_wr_en;
  logic [5:0]       logbuf_wr_addr;
  logic [511:0]     logbuf_wr_data;
  logic             logbuf_rd_en;
  logic [5:0]       logbuf_rd_addr;
  logic [7:0][63:0] logbuf_rd_data;
  logic             pf_wr_en;
  logic [6:0]       pf_wr_addr;
  logic [127:0]     pf_wr_data;
  logic             pf_rd_en;
  logic [6:0]       pf_rd_addr;
  logic [127:0]     pf_rd_data;
  logic             txn_wr_en;
  logic [5:0]       txn_wr_addr;
  logic [63:0]      txn_wr_data;
  logic             txn_rd_en;
  logic [5:0]       txn_rd_addr;
  logic [63:0]      txn_rd_data;

  // ==========================================================================
  // Units
  // ==========================================================================

  sgw_walker #(
    .RECORD_SLOTS (RECORD_SLOTS)
  ) u_walker (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .draining         (draining),
    .cfg_enable       (cfg_enable),
    .cfg_log_size     (cfg_log_size),
    .cmd_valid_q      (cmd_valid_q),
    .cmd_data_q       (cmd_data_q),
    .cmd_ready        (cmd_ready),
    .desc_request     (desc_request),
    .desc_line        (desc_line),
    .desc_grant       (desc_grant),
    .old_request      (old_request),
    .old_line         (old_line),
    .old_grant        (old_grant),
    .src_request      (src_request),
    .src_line         (src_line),
    .src_grant        (src_grant),
    .ret_desc         (ret_desc),
    .ret_data         (mrs_data_q),
    .pf_wr_en         (pf_wr_en),
    .pf_wr_addr       (pf_wr_addr),
    .pf_wr_data       (pf_wr_data),
    .pf_rd_en         (pf_rd_en),
    .pf_rd_addr       (pf_rd_addr),
    .pf_rd_data       (pf_rd_data),
    .alloc_valid      (alloc_valid),
    .alloc_line       (alloc_line),
    .alloc_end_line   (alloc_end_line),
    .alloc_lines      (alloc_lines),
    .alloc_tag        (alloc_tag),
    .alloc_first      (alloc_first),
    .alloc_last       (alloc_last),
    .alloc_first_byte (alloc_first_byte),
    .alloc_last_byte  (alloc_last_byte),
    .rec_full         (rec_full),
    .alloc_id         (alloc_id),
    .rec_line         (rec_line),
    .rec_end_line     (rec_end_line),
    .rec_lines        (rec_lines),
    .rec_first        (rec_first),
    .stage_base_valid (stage_base_valid),
    .stage_base_rec   (stage_base_rec),
    .stage_base_slot  (stage_base_slot),
    .r4_line          (r4_line),
    .r4_end_line      (r4_end_line),
    .r4_rec           (r4_rec),
    .r4_hazard        (r4_hazard),
    .r4_src_line      (r4_src_line),
    .r4_src_end_line  (r4_src_end_line),
    .r4_src_rec       (r4_src_rec),
    .r4_src_hazard    (r4_src_hazard),
    .param_valid      (param_valid),
    .param_rec        (param_rec),
    .param_rotate     (param_rotate),
    .param_skip_first (param_skip_first),
    .param_arrivals   (param_arrivals),
    .param_full       (param_full),
    .intake_valid     (intake_valid),
    .intake_lines     (intake_lines),
    .intake_line      (intake_line),
    .intake_tag       (intake_tag),
    .intake_last      (intake_last),
    .intake_ready     (intake_ready),
    .space_request    (space_request),
    .space_need       (space_need),
    .space_grant      (space_grant),
    .txn_write        (txn_write),
    .txn_tag          (txn_tag),
    .txn_command_id   (txn_command_id),
    .txn_status       (txn_status),
    .txn_end          (txn_end),
    .txn_full         (txn_full),
    .logbuf_freed     (logbuf_freed),
    .stage_reclaim    (stage_reclaim),
    .header_done      (header_pop),
    .walker_idle      (walker_idle),
    .log_stall        (sts_log_stall),
    .trace_word       (source_words[3])
  );

  sgw_read_port u_read_port (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .draining     (draining),
    .desc_request (desc_request),
    .desc_line    (desc_line),
    .desc_grant   (desc_grant),
    .old_request  (old_request),
    .old_line     (old_line),
    .old_grant    (old_grant),
    .src_request  (src_request),
    .src_line     (src_line),
    .src_grant    (src_grant),
    .mrq_ready    (mrq_ready),
    .mrq_valid    (mrq_valid),
    .mrq_addr     (mrq_addr),
    .mrq_tag      (mrq_tag),
    .mrs_valid    (mrs_valid_q),
    .mrs_tag      (mrs_tag_q),
    .ret_desc     (ret_desc),
    .ret_old      (ret_old),
    .ret_src      (ret_src),
    .trace_word   (source_words[1])
  );

  sgw_aligner #(
    .RECORD_SLOTS (RECORD_SLOTS)
  ) u_aligner (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .param_valid      (param_valid),
    .param_rec        (param_rec),
    .param_rotate     (param_rotate),
    .param_skip_first (param_skip_first),
    .param_arrivals   (param_arrivals),
    .param_full       (param_full),
    .src_valid        (ret_src),
    .src_data         (mrs_data_q),
    .stage_wr_en      (stage_wr_en),
    .stage_wr_addr    (stage_wr_addr),
    .stage_wr_data    (stage_wr_data),
    .staged_valid     (staged_valid),
    .staged_rec       (staged_rec)
  );

  sgw_log_builder #(
    .RECORD_SLOTS (RECORD_SLOTS)
  ) u_log_builder (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .cfg_log_size    (cfg_log_size),
    .cfg_log_restart (cfg_log_restart),
    .intake_valid    (intake_valid),
    .intake_lines    (intake_lines),
    .intake_line     (intake_line),
    .intake_tag      (intake_tag),
    .intake_last     (intake_last),
    .intake_ready    (intake_ready),
    .space_request   (space_request),
    .space_need      (space_need),
    .space_grant     (space_grant),
    .log_head        (log_head),
    .log_tail        (log_tail),
    .old_valid       (ret_old),
    .old_data        (mrs_data_q),
    .logbuf_wr_en    (logbuf_wr_en),
    .logbuf_wr_addr  (logbuf_wr_addr),
    .logbuf_wr_data  (logbuf_wr_data),
    .logbuf_written  (logbuf_written),
    .header_valid    (header_valid),
    .header_crc      (header_crc),
    .header_pop      (header_pop),
    .retire_valid    (retire_valid),
    .retire_lines    (retire_lines),
    .retire_last     (retire_last),
    .retire_tag      (retire_tag),
    .retire_ready    (retire_ready),
    .commit_valid    (commit_valid),
    .commit_position (commit_position),
    .commit_records  (commit_records),
    .commit_txn      (commit_txn),
    .commit_tag      (commit_tag),
    .commit_crc      (commit_crc),
    .commit_grant    (commit_grant),
    .commit_acked    (commit_acked)
  );

  sgw_tracker #(
    .WRITE_TAGS   (WRITE_TAGS),
    .RECORD_SLOTS (RECORD_SLOTS)
  ) u_tracker (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .draining         (draining),
    .ack_valid        (pf_ack_valid_q),
    .ack_tag          (pf_ack_tag_q),
    .write_presented  (mw_valid),
    .write_tag        (mw_tag),
    .pf_flush         (pf_flush),
    .alloc_valid      (alloc_valid),
    .alloc_line       (alloc_line),
    .alloc_end_line   (alloc_end_line),
    .alloc_lines      (alloc_lines),
    .alloc_tag        (alloc_tag),
    .alloc_first      (alloc_first),
    .alloc_last       (alloc_last),
    .alloc_first_byte (alloc_first_byte),
    .alloc_last_byte  (alloc_last_byte),
    .rec_full         (rec_full),
    .alloc_id         (alloc_id),
    .oldest           (oldest),
    .stage_base_valid (stage_base_valid),
    .stage_base_rec   (stage_base_rec),
    .stage_base_slot  (stage_base_slot),
    .staged_valid     (staged_valid),
    .staged_rec       (staged_rec),
    .r4_line          (r4_line),
    .r4_end_line      (r4_end_line),
    .r4_rec           (r4_rec),
    .r4_hazard        (r4_hazard),
    .r4_src_line      (r4_src_line),
    .r4_src_end_line  (r4_src_end_line),
    .r4_src_rec       (r4_src_rec),
    .r4_src_hazard    (r4_src_hazard),
    .rec_valid        (rec_valid),
    .rec_line         (rec_line),
    .rec_end_line     (rec_end_line),
    .rec_lines        (rec_lines),
    .rec_tag          (rec_tag),
    .rec_first        (rec_first),
    .rec_last         (rec_last),
    .rec_first_byte   (rec_first_byte),
    .rec_last_byte    (rec_last_byte),
    .rec_next_slot    (rec_next_slot),
    .rec_issued       (rec_issued),
    .data_ready       (data_ready),
    .tag_valid        (tag_valid),
    .tag_value        (tag_value),
    .grant_valid      (grant_valid),
    .grant_kind       (grant_kind),
    .grant_rec        (grant_rec),
    .accept_valid     (accept_valid),
    .accept_kind      (accept_kind),
    .accept_rec       (accept_rec),
    .retire_valid     (retire_valid),
    .retire_lines     (retire_lines),
    .retire_last      (retire_last),
    .retire_tag       (retire_tag),
    .retire_ready     (retire_ready),
    .commit_acked     (commit_acked),
    .trace_word       (source_words[2])
  );

  sgw_write_port #(
    .RECORD_SLOTS (RECORD_SLOTS)
  ) u_write_port (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .cfg_log_base    (cfg_log_base),
    .cfg_log_size    (cfg_log_size),
    .cfg_log_restart (cfg_log_restart),
    .rec_valid       (rec_valid),
    .rec_line        (rec_line),
    .rec_lines       (rec_lines),
    .rec_tag         (rec_tag),
    .rec_last        (rec_last),
    .rec_first_byte  (rec_first_byte),
    .rec_last_byte   (rec_last_byte),
    .rec_next_slot   (rec_next_slot),
    .rec_issued      (rec_issued),
    .data_ready      (data_ready),
    .oldest          (oldest),
    .tag_valid       (tag_valid),
    .tag_value       (tag_value),
    .grant_valid     (grant_valid),
    .grant_kind      (grant_kind),
    .grant_rec       (grant_rec),
    .accept_valid    (accept_valid),
    .accept_kind     (accept_kind),
    .accept_rec      (accept_rec),
    .logbuf_written  (logbuf_written),
    .header_valid    (header_valid),
    .header_crc      (header_crc),
    .header_pop      (header_pop),
    .commit_valid    (commit_valid),
    .commit_position (commit_position),
    .commit_records  (commit_records),
    .commit_txn      (commit_txn),
    .commit_tag      (commit_tag),
    .commit_crc      (commit_crc),
    .commit_grant    (commit_grant),
    .logbuf_freed    (logbuf_freed),
    .stage_reclaim   (stage_reclaim),
    .stage_rd_en     (stage_rd_en),
    .stage_rd_addr   (stage_rd_addr),
    .stage_rd_data   (stage_rd_data),
    .logbuf_rd_en    (logbuf_rd_en),
    .logbuf_rd_addr  (logbuf_rd_addr),
    .logbuf_rd_data  (logbuf_rd_data),
    .mw_ready        (mw_ready),
    .mw_valid        (mw_valid),
    .mw_addr         (mw_addr),
    .mw_tag          (mw_tag),
    .mw_data         (mw_data),
    .mw_be           (mw_be),
    .pf_flush        (pf_flush),
    .pf_ack_valid    (pf_ack_valid_q),
    .pf_ack_tag      (pf_ack_tag_q),
    .trace_word      (source_words[0])
  );

  sgw_completion u_completion (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .txn_write      (txn_write),
    .txn_tag        (txn_tag),
    .txn_command_id (txn_command_id),
    .txn_status     (txn_status),
    .txn_end        (txn_end),
    .txn_full       (txn_full),
    .commit_acked   (commit_acked),
    .walker_idle    (walker_idle),
    .txn_wr_en      (txn_wr_en),
    .txn_wr_addr    (txn_wr_addr),
    .txn_wr_data    (txn_wr_data),
    .txn_rd_en      (txn_rd_en),
    .txn_rd_addr    (txn_rd_addr),
    .txn_rd_data    (txn_rd_data),
    .cpl_ready      (cpl_ready),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .sts_idle       (sts_idle),
    .evt_done       (evt_done),
    .evt_error      (evt_error)
  );

  // ==========================================================================
  // Registers and trace
  // ==========================================================================

  sgw_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hrst_n        (hclk_rst_n),
    .clk_rst_n     (clk_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .req_toggle    (req_toggle),
    .req_word      (req_word),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .scan_en       (scan_en)
  );

  sgw_regs #(
    .WRITE_TAGS (WRITE_TAGS)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .hclk_rst_n          (hclk_rst_n),
    .req_toggle          (req_toggle),
    .req_word            (req_word),
    .req_write           (req_write),
    .req_wdata           (req_wdata),
    .ack_toggle          (ack_toggle),
    .ack_rdata           (ack_rdata),
    .cfg_enable          (cfg_enable),
    .cfg_log_base        (cfg_log_base),
    .cfg_log_size        (cfg_log_size),
    .cfg_log_restart     (cfg_log_restart),
    .sts_idle            (sts_idle),
    .sts_log_stall       (sts_log_stall),
    .sts_drain           (draining),
    .sts_log_head        (log_head),
    .sts_log_tail        (log_tail),
    .evt_done            (evt_done),
    .evt_error           (evt_error),
    .trace_source        (trace_source),
    .trace_arm           (trace_arm),
    .trace_mask          (trace_mask),
    .trace_match         (trace_match),
    .trace_post          (trace_post),
    .trace_index         (trace_index),
    .trace_read          (trace_read),
    .trace_armed         (trace_armed),
    .trace_triggered     (trace_triggered),
    .trace_done          (trace_done),
    .trace_write_index   (trace_write_index),
    .trace_trigger_index (trace_trigger_index),
    .trace_data          (trace_data),
    .scan_en             (scan_en)
  );

  assign source_words[4] = '0;
  assign source_words[5] = '0;
  assign source_words[6] = '0;
  assign source_words[7] = '0;

  sgw_trace u_trace (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .source_words        (source_words),
    .trace_source        (trace_source),
    .trace_arm           (trace_arm),
    .trace_mask          (trace_mask),
    .trace_match         (trace_match),
    .trace_post          (trace_post),
    .trace_index         (trace_index),
    .trace_read          (trace_read),
    .trace_armed         (trace_armed),
    .trace_triggered     (trace_triggered),
    .trace_done          (trace_done),
    .trace_write_index   (trace_write_index),
    .trace_trigger_index (trace_trigger_index),
    .trace_data          (trace_data),
    .ram_en              (trace_ram_en),
    .ram_wr_en           (trace_ram_wr_en),
    .ram_addr            (trace_ram_addr),
    .ram_wr_data         (trace_ram_wr_data),
    .ram_rd_data         (trace_ram_rd_data)
  );

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  sgw_ram_1r1w_64x64 u_stage_ram_0 (.clk (clk), .wr_en (stage_wr_en), .wr_addr (stage_wr_addr), .wr_data (stage_wr_data[63:0]),    .wr_byte_en (8'hFF), .rd_en (stage_rd_en), .rd_addr (stage_rd_addr), .rd_data (stage_rd_data[0]));
  sgw_ram_1r1w_64x64 u_stage_ram_1 (.clk (clk), .wr_en (stage_wr_en), .wr_addr (stage_wr_addr), .wr_data (stage_wr_data[127:64]),  .wr_byte_en (8'hFF), .rd_en (stage_rd_en), .rd_addr (stage_rd_addr), .rd_data (stage_rd_data[1]));
  sgw_ram_1r1w_64x64 u_stage_ram_2 (.clk (clk), .wr_en (stage_wr_en), .wr_addr (stage_wr_addr), .wr_data (stage_wr_data[191:128]), .wr_byte_en (8'hFF), .rd_en (stage_rd_en), .rd_addr (stage_rd_addr), .rd_data (stage_rd_data[2]));
  sgw_ram_1r1w_64x64 u_stage_ram_3 (.clk (clk), .wr_en (stage_wr_en), .wr_addr (stage_wr_addr), .wr_data (stage_wr_data[255:192]), .wr_byte_en (8'hFF), .rd_en (stage_rd_en), .rd_addr (stage_rd_addr), .rd_data (stage_rd_data[3]));
  sgw_ram_1r1w_64x64 u_stage_ram_4 (.clk (clk), .wr_en (stage_wr_en), .wr_addr (stage_wr_addr), .wr_data (stage_wr_data[319:256]), .wr_byte_en (8'hFF), .rd_en (stage_rd_en), .rd_addr (stage_rd_addr), .rd_data (stage_rd_data[4]));
  sgw_ram_1r1w_64x64 u_stage_ram_5 (.clk (clk), .wr_en (stage_wr_en), .wr_addr (stage_wr_addr), .wr_data (stage_wr_data[383:320]), .wr_byte_en (8'hFF), .rd_en (stage_rd_en), .rd_addr (stage_rd_addr), .rd_data (stage_rd_data[5]));
  sgw_ram_1r1w_64x64 u_stage_ram_6 (.clk (clk), .wr_en (stage_wr_en), .wr_addr (stage_wr_addr), .wr_data (stage_wr_data[447:384]), .wr_byte_en (8'hFF), .rd_en (stage_rd_en), .rd_addr (stage_rd_addr), .rd_data (stage_rd_data[6]));
  sgw_ram_1r1w_64x64 u_stage_ram_7 (.clk (clk), .wr_en (stage_wr_en), .wr_addr (stage_wr_addr), .wr_data (stage_wr_data[511:448]), .wr_byte_en (8'hFF), .rd_en (stage_rd_en), .rd_addr (stage_rd_addr), .rd_data (stage_rd_data[7]));

  sgw_ram_1r1w_64x64 u_logbuf_ram_0 (.clk (clk), .wr_en (logbuf_wr_en), .wr_addr (logbuf_wr_addr), .wr_data (logbuf_wr_data[63:0]),    .wr_byte_en (8'hFF), .rd_en (logbuf_rd_en), .rd_addr (logbuf_rd_addr), .rd_data (logbuf_rd_data[0]));
  sgw_ram_1r1w_64x64 u_logbuf_ram_1 (.clk (clk), .wr_en (logbuf_wr_en), .wr_addr (logbuf_wr_addr), .wr_data (logbuf_wr_data[127:64]),  .wr_byte_en (8'hFF), .rd_en (logbuf_rd_en), .rd_addr (logbuf_rd_addr), .rd_data (logbuf_rd_data[1]));
  sgw_ram_1r1w_64x64 u_logbuf_ram_2 (.clk (clk), .wr_en (logbuf_wr_en), .wr_addr (logbuf_wr_addr), .wr_data (logbuf_wr_data[191:128]), .wr_byte_en (8'hFF), .rd_en (logbuf_rd_en), .rd_addr (logbuf_rd_addr), .rd_data (logbuf_rd_data[2]));
  sgw_ram_1r1w_64x64 u_logbuf_ram_3 (.clk (clk), .wr_en (logbuf_wr_en), .wr_addr (logbuf_wr_addr), .wr_data (logbuf_wr_data[255:192]), .wr_byte_en (8'hFF), .rd_en (logbuf_rd_en), .rd_addr (logbuf_rd_addr), .rd_data (logbuf_rd_data[3]));
  sgw_ram_1r1w_64x64 u_logbuf_ram_4 (.clk (clk), .wr_en (logbuf_wr_en), .wr_addr (logbuf_wr_addr), .wr_data (logbuf_wr_data[319:256]), .wr_byte_en (8'hFF), .rd_en (logbuf_rd_en), .rd_addr (logbuf_rd_addr), .rd_data (logbuf_rd_data[4]));
  sgw_ram_1r1w_64x64 u_logbuf_ram_5 (.clk (clk), .wr_en (logbuf_wr_en), .wr_addr (logbuf_wr_addr), .wr_data (logbuf_wr_data[383:320]), .wr_byte_en (8'hFF), .rd_en (logbuf_rd_en), .rd_addr (logbuf_rd_addr), .rd_data (logbuf_rd_data[5]));
  sgw_ram_1r1w_64x64 u_logbuf_ram_6 (.clk (clk), .wr_en (logbuf_wr_en), .wr_addr (logbuf_wr_addr), .wr_data (logbuf_wr_data[447:384]), .wr_byte_en (8'hFF), .rd_en (logbuf_rd_en), .rd_addr (logbuf_rd_addr), .rd_data (logbuf_rd_data[6]));
  sgw_ram_1r1w_64x64 u_logbuf_ram_7 (.clk (clk), .wr_en (logbuf_wr_en), .wr_addr (logbuf_wr_addr), .wr_data (logbuf_wr_data[511:448]), .wr_byte_en (8'hFF), .rd_en (logbuf_rd_en), .rd_addr (logbuf_rd_addr), .rd_data (logbuf_rd_data[7]));

  sgw_ram_1r1w_128x64 u_prefetch_ram_0 (.clk (clk), .wr_en (pf_wr_en), .wr_addr (pf_wr_addr), .wr_data (pf_wr_data[63:0]),   .rd_en (pf_rd_en), .rd_addr (pf_rd_addr), .rd_data (pf_rd_data[63:0]));
  sgw_ram_1r1w_128x64 u_prefetch_ram_1 (.clk (clk), .wr_en (pf_wr_en), .wr_addr (pf_wr_addr), .wr_data (pf_wr_data[127:64]), .rd_en (pf_rd_en), .rd_addr (pf_rd_addr), .rd_data (pf_rd_data[127:64]));

  sgw_ram_1r1w_64x64 u_txn_ram (.clk (clk), .wr_en (txn_wr_en), .wr_addr (txn_wr_addr), .wr_data (txn_wr_data), .wr_byte_en (8'hFF), .rd_en (txn_rd_en), .rd_addr (txn_rd_addr), .rd_data (txn_rd_data));

  sgw_ram_sp_256x64 u_trace_ram_0 (.clk (clk), .en (trace_ram_en), .wr_en (trace_ram_wr_en), .addr (trace_ram_addr), .wr_data (trace_ram_wr_data[63:0]),   .rd_data (trace_ram_rd_data[63:0]));
  sgw_ram_sp_256x64 u_trace_ram_1 (.clk (clk), .en (trace_ram_en), .wr_en (trace_ram_wr_en), .addr (trace_ram_addr), .wr_data (trace_ram_wr_data[127:64]), .rd_data (trace_ram_rd_data[127:64]));

endmodule
