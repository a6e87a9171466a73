// ============================================================================
// pinhel_sgw_tb.sv
// Self-checking top-level testbench with media controller model
// ============================================================================

`timescale 1ns/1ps

package sgw_tb_pkg;
  import sgw_ref_pkg::*;

  localparam int WRITE_OLD     = 0;
  localparam int WRITE_HEADER  = 1;
  localparam int WRITE_COMMIT  = 2;
  localparam int WRITE_DATA    = 3;
  localparam int WRITE_UNKNOWN = 4;

  class sgw_write;
    longint    id;
    longint    accepted;
    addr_t     line;
    line_t     data;
    bit [63:0] enables;
    int        tag;
    int        kind;
    int        position;
    int        line_index;
    sgw_record rec;
    sgw_txn    txn;
    bit        acked = 1'b0;
    bit        in_log;
  endclass

  class sgw_read;
    longint accepted;
    longint due;
    addr_t  line;
    int     tag;
    line_t  data;
  endclass
endpackage

module pinhel_sgw_tb;
  import sgw_ref_pkg::*;
  import sgw_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_CTRL         = 12'h004;
  localparam bit [11:0] REG_STATUS       = 12'h008;
  localparam bit [11:0] REG_WRITE_TAGS   = 12'h00C;
  localparam bit [11:0] REG_LOG_BASE_LO  = 12'h010;
  localparam bit [11:0] REG_LOG_BASE_HI  = 12'h014;
  localparam bit [11:0] REG_LOG_SIZE     = 12'h018;
  localparam bit [11:0] REG_LOG_HEAD     = 12'h01C;
  localparam bit [11:0] REG_LOG_TAIL     = 12'h020;
  localparam bit [11:0] REG_DONE_COUNT   = 12'h024;
  localparam bit [11:0] REG_ERROR_COUNT  = 12'h028;
  localparam bit [11:0] REG_TRACE_CTRL   = 12'h030;
  localparam bit [11:0] REG_TRACE_MASK   = 12'h034;
  localparam bit [11:0] REG_TRACE_MATCH  = 12'h038;
  localparam bit [11:0] REG_TRACE_POST   = 12'h03C;
  localparam bit [11:0] REG_TRACE_STATUS = 12'h040;
  localparam bit [11:0] REG_TRACE_INDEX  = 12'h044;
  localparam bit [11:0] REG_TRACE_DATA0  = 12'h048;

  localparam int AHB_OKAY  = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_CUT   = 2;

  localparam addr_t DESCRIPTOR_REGION  = 64'h1000_0000;
  localparam addr_t SOURCE_REGION      = 64'h2000_0000;
  localparam addr_t DESTINATION_REGION = 64'h3000_0000;
  localparam addr_t LOG_BASE_RESET     = 64'h0010_0000;
  localparam int    LOG_SIZE_RESET     = 4096;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;
  logic         mrq_valid;
  logic         mrq_ready;
  logic [57:0]  mrq_addr;
  logic [5:0]   mrq_tag;
  logic         mrs_valid;
  logic [5:0]   mrs_tag;
  logic [511:0] mrs_data;
  logic         mw_valid;
  logic         mw_ready;
  logic [57:0]  mw_addr;
  logic [6:0]   mw_tag;
  logic [511:0] mw_data;
  logic [63:0]  mw_be;
  logic         pf_flush;
  logic         pf_ack_valid;
  logic [6:0]   pf_ack_tag;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic         test_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // ==========================================================================
  // Pins as seen just before each edge
  // ==========================================================================

  // Every pin is sampled on the falling edge and used on the next rising edge.
  // At the rising edge itself the DUT's flip-flops may already show their new
  // values to the bench processes, depending on the simulator's order.
  typedef struct packed {
    logic         cmd_valid;
    logic         cmd_ready;
    logic         cpl_valid;
    logic         cpl_ready;
    logic [63:0]  cpl_data;
    logic         mrq_valid;
    logic         mrq_ready;
    logic [57:0]  mrq_addr;
    logic [5:0]   mrq_tag;
    logic         mrs_valid;
    logic [5:0]   mrs_tag;
    logic         mw_valid;
    logic         mw_ready;
    logic [57:0]  mw_addr;
    logic [6:0]   mw_tag;
    logic [511:0] mw_data;
    logic [63:0]  mw_be;
    logic         pf_flush;
    logic         pf_ack_valid;
    logic [6:0]   pf_ack_tag;
  } clk_pins_t;

  typedef struct packed {
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
  } ahb_pins_t;

  clk_pins_t clk_pins;
  ahb_pins_t ahb_pins;

  pinhel_sgw dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .mrq_valid     (mrq_valid),
    .mrq_ready     (mrq_ready),
    .mrq_addr      (mrq_addr),
    .mrq_tag       (mrq_tag),
    .mrs_valid     (mrs_valid),
    .mrs_tag       (mrs_tag),
    .mrs_data      (mrs_data),
    .mw_valid      (mw_valid),
    .mw_ready      (mw_ready),
    .mw_addr       (mw_addr),
    .mw_tag        (mw_tag),
    .mw_data       (mw_data),
    .mw_be         (mw_be),
    .pf_flush      (pf_flush),
    .pf_ack_valid  (pf_ack_valid),
    .pf_ack_tag    (pf_ack_tag),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string  test_name;
  int     seed;
  real    period_ns;

  // Inputs driven from tasks of the test flow change this long after the edge,
  // because Verilator runs non-blocking assignments in initial blocks as
  // blocking ones, which would race with the DUT's own sampling of the edge.
  localparam real INPUT_HOLD_NS = 0.1;

  // Latest edge, counted from the pin, at which the reset reaches the logic,
  // and the edge at which the logic takes its first transfer after release
  // (interface specification, section 8)
  localparam int RESET_LANDS    = 3;
  localparam int RELEASE_EDGES  = 5;

  // A pin change nearer than this to a clock edge may be taken one edge late
  localparam real EDGE_MARGIN_NS = 0.05;
  localparam real HCLK_PERIOD_NS = 2.5;
  int     hclk_phase_ps;

  int     mw_ready_pct;
  int     mw_low_cycles;
  int     mrq_ready_pct;
  int     cpl_ready_pct;
  int     read_latency_min;
  int     read_latency_max;
  int     round_trip_min;
  int     round_trip_max;
  int     crash_every;
  bit     crash_subset;
  int     stale_ack_pct;
  bit     junk_inputs;
  bit     latency_rule_on;
  int     progress_limit;
  longint cycle_limit;
  int     link_pct;
  bit     ahb_debug;
  bit     plain_descriptors;
  bit     no_links;
  int     noise_mask;
  bit     show_descriptors;
  bit     size_study;

  sgw_rng rng;
  sgw_rng media_rng;
  sgw_rng crash_rng;

  int     errors;
  longint cycle;
  int     write_tags;

  // ==========================================================================
  // Checking state
  // ==========================================================================

  // Media
  sgw_image persist;
  sgw_write window [$];
  longint   window_index [addr_t][$];
  sgw_write writes_by_id [longint];
  sgw_write tag_owner [int];
  sgw_write uncovered [$];
  longint   ack_slot [longint];
  longint   ack_now_id;
  sgw_read  read_queue [$];
  bit       read_tag_busy [int];
  longint   last_due;
  longint   next_write_id;
  longint   first_return [addr_t];
  longint   stale_ack_cycle [int];
  bit       stale_planned;
  longint   last_return [addr_t];

  // Epoch model and log
  sgw_model model;
  addr_t    log_base;
  int       log_size;
  sgw_write fresh_write [int];
  int       live_txn [int];
  bit       live_commit [int];
  bit       log_position_seen [int];
  int       log_positions [$];
  int       last_commit_position;
  bit       have_commit;
  int       log_writes_epoch;
  int       records_registered;
  int       pend_seq [addr_t][$];
  int       pend_index [addr_t][$];
  int       data_accepted [addr_t];
  int       old_reads_seen [addr_t];
  sgw_txn   ok_txns [$];
  int       commit_cursor;
  int       next_completion;
  bit       epoch_valid;
  int       done_count;
  int       error_count;

  // Port state between edges
  sgw_write presented;
  bit       mw_pending;
  bit       mrq_pending;
  bit       cpl_pending;
  logic [57:0]  last_mrq_addr;
  logic [5:0]   last_mrq_tag;
  logic [57:0]  last_mw_addr;
  logic [6:0]   last_mw_tag;
  logic [511:0] last_mw_data;
  logic [63:0]  last_mw_be;
  logic [63:0]  last_cpl_data;
  bit       write_accepted_prev;

  // Transfers taken in the first cycle of a ready pulse, and for rst_n the last
  // edge with an accepted write and the first edge with quiet outputs
  longint     pulse_accepts;
  int         drain_acks;
  bit         mw_ready_prev;
  int         reset_write_edge;
  int         reset_quiet_edge;

  // The log position of a completed transaction's commit record, and when a
  // later log write reused it
  int         reuse_position;
  longint     reuse_cycle;
  bit         reuse_safe;

  // Slow acknowledges: data writes to these lines, and writes of these kinds
  // (bit WRITE_OLD to WRITE_DATA) of these transaction numbers
  bit         slow_line [addr_t];
  bit [4:0]   slow_kinds [int];

  // One line whose reads and data writes are logged by cycle
  addr_t      watch_line;
  longint     watch_reads [$];
  longint     watch_writes [$];

  // Host
  bit [127:0] cmd_queue [$];
  longint     cmd_accept_cycle;

  // Resets
  int     rst_low_edges;
  longint since_release;
  bit     clk_reset_acted;
  bit     drain_flush_seen;
  bit     drain_ready_seen;
  int     hrst_low_edges;
  bit     expect_epoch_switch;

  // Last rst_n release: its phase in the clk cycle, and the first edges,
  // counted from the pin, that show pf_flush and cmd_ready
  realtime release_phase_ns;
  bit      release_clear;
  int      release_flush_edge;
  int      release_ready_edge;

  // Statistics
  longint writes_total;
  longint reads_total;
  longint acks_total;
  longint last_progress;
  longint busy_start_count;
  longint busy_end_count;
  longint busy_start_cycle;
  longint busy_end_cycle;
  longint last_log_accept;
  int     latency_checks;
  int     latency_worst;
  sgw_record latency_rec [$];
  longint    latency_deadline [$];
  int     crash_checks;

  // Writes by kind and completions taken
  longint      kind_writes [5];
  logic [63:0] completions_taken [$];

  // Trace events per cycle
  bit           trace_log_on;
  logic [127:0] trace_events0 [longint];
  logic [127:0] trace_events1 [longint];

  // Allocation of media space
  addr_t  descriptor_next;
  addr_t  source_next;
  addr_t  destination_next;
  int     command_next;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Named checks, so that a log line shows which check covers a case
  string check_name;
  int    check_errors;

  function automatic void check_begin(string name);
    check_name   = name;
    check_errors = errors;
    $display("check %s: start at cycle %0d", name, cycle);
  endfunction

  function automatic void check_end(string detail);
    if (errors == check_errors) $display("check %s: pass, %s", check_name, detail);
    else $display("check %s: FAIL, %s", check_name, detail);
  endfunction

  function automatic bit [511:0] byte_mask(bit [63:0] be);
    bit [511:0] mask;
    for (int k = 0; k < 64; k++) mask[8*k +: 8] = {8{be[k]}};
    return mask;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime clk_rise_ns;
  realtime hclk_rise_ns;
  longint  clk_edges;
  longint  hclk_edges;

  initial begin
    real high_ns;
    clk         = 1'b0;
    clk_rise_ns = 0.0;
    clk_edges   = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk_rise_ns = $realtime;
      clk_edges++;
      clk         = 1'b1;
      #(high_ns)    clk = 1'b0;
    end
  end

  // The phase is set by the main initial block at time 0, so it is read just after
  initial begin
    hclk         = 1'b0;
    hclk_rise_ns = 0.0;
    hclk_edges   = 0;
    #0.005;
    #(hclk_phase_ps / 1000.0 + 0.005);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk_rise_ns = $realtime;
      hclk_edges++;
      hclk         = 1'b1;
      #(HCLK_PERIOD_NS / 2.0) hclk = 1'b0;
    end
  end

  // ==========================================================================
  // Outputs change only at a rising edge of their own clock
  // ==========================================================================

  // A change between edges would be an output flip-flop with an asynchronous
  // reset, or logic after the pin flip-flops, which the port timing forbids.
  always @(cmd_ready, cpl_valid, cpl_data, mrq_valid, mrq_addr, mrq_tag, mw_valid, mw_addr, mw_tag, mw_data,
           mw_be, pf_flush) begin
    if ($realtime > 0.0 && $realtime != clk_rise_ns) begin
      fail($sformatf("clk outputs changed %0.3f ns after the clk edge: mw_valid %b mw_addr %h mw_tag %h cpl_valid %b mrq_valid %b pf_flush %b",
                     $realtime - clk_rise_ns, mw_valid, mw_addr, mw_tag, cpl_valid, mrq_valid, pf_flush));
    end
  end

  always @(ahb_hreadyout, ahb_hresp, ahb_hrdata) begin
    if ($realtime > 0.0 && $realtime != hclk_rise_ns) begin
      fail($sformatf("AHB outputs changed %0.3f ns after the hclk edge: hreadyout %b hresp %b",
                     $realtime - hclk_rise_ns, ahb_hreadyout, ahb_hresp));
    end
  end

  // ==========================================================================
  // Media image access
  // ==========================================================================

  function automatic line_t media_read(addr_t x);
    line_t line;
    line = persist.read(x);
    if (window_index.exists(x)) begin
      longint ids [$];
      ids = window_index[x];
      foreach (ids[i]) line = merge_line(line, writes_by_id[ids[i]].data, writes_by_id[ids[i]].enables);
    end
    return line;
  endfunction

  function automatic void fold_window();
    while (window.size() > 0 && window[0].acked) begin
      sgw_write w;
      w = window.pop_front();
      persist.write(w.line, w.data, w.enables);
      void'(window_index[w.line].pop_front());
      if (window_index[w.line].size() == 0) window_index.delete(w.line);
      writes_by_id.delete(w.id);
    end
  endfunction

  function automatic bit in_log(addr_t x);
    return x >= log_base && x < log_base + 64'(log_size);
  endfunction

  // ==========================================================================
  // Epochs: a new model after rst_n or after the log region changes
  // ==========================================================================

  function automatic void new_epoch(bit restart_numbers);
    sgw_image frozen;
    int       first_number;
    int       first_seq;
    first_number = 0;
    first_seq    = 0;
    if (!restart_numbers && model != null) begin
      first_number = model.next_number;
      first_seq    = model.next_seq;
    end
    frozen       = new();
    frozen.lines = persist.lines;
    model        = new(frozen, log_base, log_size, first_number, first_seq);
    fresh_write.delete();
    live_txn.delete();
    live_commit.delete();
    log_position_seen.delete();
    log_positions.delete();
    have_commit          = 1'b0;
    last_commit_position = 0;
    log_writes_epoch     = 0;
    records_registered   = 0;
    pend_seq.delete();
    pend_index.delete();
    data_accepted.delete();
    old_reads_seen.delete();
    ok_txns.delete();
    commit_cursor   = 0;
    next_completion = 0;
    first_return.delete();
    latency_rec.delete();
    latency_deadline.delete();
    epoch_valid = 1'b1;
  endfunction

  // Recovery after rst_n: every transaction wholly applied or wholly absent
  function automatic void recover_after_reset();
    sgw_image restored;
    int       k;
    if (window.size() != 0 || tag_owner.size() != 0) begin
      fail($sformatf("%0d media writes still unacknowledged late in the drain window", tag_owner.size()));
      return;
    end
    if (read_queue.size() != 0) fail("media reads still outstanding late in the drain window");
    restored = new(persist);
    k = recover(restored, log_base, log_size, log_positions);
    check_recovered(restored, k, "reset");
    foreach (restored.lines[x]) persist.put(x, restored.lines[x]);
    foreach (log_positions[p]) persist.erase(log_base + 64'(log_positions[p]));
    log_base = LOG_BASE_RESET;
    log_size = LOG_SIZE_RESET;
    new_epoch(1'b1);
  endfunction

  int recovery_failures;

  function automatic void check_recovered(sgw_image restored, int k, string when);
    int bad;
    bad = 0;
    if (recovery_failures >= 5) return;
    foreach (model.txns[i]) begin
      if (model.txns[i].completed && model.txns[i].status == STATUS_OK && model.txns[i].number > k) begin
        fail($sformatf("R6 (%s): transaction %0d completed but recovery undid it (K = %0d)",
                       when, model.txns[i].number, k));
        recovery_failures++;
      end
    end
    foreach (model.line_writes[x]) begin
      if (restored.read(x) !== model.expected_line(x, k)) begin
        if (bad < 3) begin
          fail($sformatf("R6 (%s): line %h after recovery is neither applied nor absent for K = %0d",
                         when, x, k));
          recovery_failures++;
        end
        bad++;
      end
    end
  endfunction

  // Power loss now. Acknowledged writes are persistent, and of the others, by
  // mode: none, a random subset, a random subset of the log writes only, all.
  function automatic void crash_check(int mode);
    sgw_image crash;
    sgw_image restored;
    int       k;
    string    when;
    crash = new(persist);
    foreach (window[i]) begin
      bit keep;
      case (mode)
        1:       keep = crash_rng.chance(50);
        2:       keep = window[i].in_log && crash_rng.chance(50);
        3:       keep = 1'b1;
        default: keep = 1'b0;
      endcase
      if (window[i].acked || keep) crash.write(window[i].line, window[i].data, window[i].enables);
    end
    restored = new(crash);
    k = recover(restored, log_base, log_size, log_positions);
    case (mode)
      1:       when = "crash, some unacknowledged writes persistent";
      2:       when = "crash, some unacknowledged log writes persistent";
      3:       when = "crash, every accepted write persistent";
      default: when = "crash";
    endcase
    check_recovered(restored, k, when);
    crash_checks++;
  endfunction

  // ==========================================================================
  // Commands
  // ==========================================================================

  function automatic void register_records();
    while (records_registered < model.records.size()) begin
      sgw_record r;
      r = model.records[records_registered];
      for (int i = 0; i < r.lines; i++) begin
        pend_seq[r.first_line + 64'(i)].push_back(r.seq);
        pend_index[r.first_line + 64'(i)].push_back(i);
      end
      records_registered++;
    end
  endfunction

  function automatic void issue(addr_t chain, bit [15:0] command_id);
    int         first;
    bit [127:0] command;
    first = model.txns.size();
    model.add_command(chain, command_id);
    register_records();
    for (int i = first; i < model.txns.size(); i++) begin
      if (model.txns[i].status == STATUS_OK) ok_txns.push_back(model.txns[i]);
    end
    command          = '0;
    command[63:0]    = chain;
    command[79:64]   = command_id;
    if (junk_inputs) begin
      command[3:0]     = rng.next();
      command[127:80]  = rng.next();
    end
    cmd_queue.push_back(command);
    last_progress = cycle;
  endfunction

  function automatic sgw_chain_writer new_chain();
    sgw_chain_writer c;
    c        = new(model.initial_image, rng, descriptor_next + 64'(16 * rng.range(0, 3)),
                   descriptor_next + 64'h1000, no_links ? 0 : link_pct);
    c.mirror = persist;
    c.noisy  = !plain_descriptors;
    c.noise_mask = 7'(noise_mask);
    c.show       = show_descriptors;
    descriptor_next = descriptor_next + 64'h1_0000;
    return c;
  endfunction

  function automatic addr_t new_source(int bytes, int offset);
    addr_t a;
    a = source_next + 64'(offset);
    source_next = (source_next + 64'(bytes + offset + 256)) & ~64'h3F;
    return a;
  endfunction

  function automatic addr_t new_destination(int bytes, int offset);
    addr_t a;
    a = destination_next + 64'(offset);
    destination_next = (destination_next + 64'(bytes + offset + 256)) & ~64'h3F;
    return a;
  endfunction

  function automatic bit [15:0] next_command_id();
    command_next++;
    return 16'(command_next);
  endfunction

  // ==========================================================================
  // Write port: presentation checks
  // ==========================================================================

  function automatic bit position_in_use(int q);
    return live_txn.exists(q) || live_commit.exists(q) || fresh_write.exists(q);
  endfunction

  function automatic void first_write_of(sgw_txn t, longint at);
    if (t.first_write_cycle >= 0) return;
    t.first_write_cycle = at;
    foreach (t.descriptor_lines[i]) begin
      if (!first_return.exists(t.descriptor_lines[i]) || first_return[t.descriptor_lines[i]] >= at) begin
        fail($sformatf("transaction %0d writes at cycle %0d before its descriptor line %h is read",
                       t.number, at, t.descriptor_lines[i]));
        break;
      end
    end
  endfunction

  function automatic sgw_write classify_write(logic [57:0] addr, logic [6:0] tag, logic [511:0] data,
                                             logic [63:0] be);
    sgw_write w;
    addr_t    x;
    w         = new();
    x         = 64'(addr);
    w.line    = x;
    w.data    = data;
    w.enables = be;
    w.tag     = int'(tag);
    w.kind    = WRITE_UNKNOWN;
    w.in_log  = in_log(x);

    if (int'(tag) >= write_tags) fail($sformatf("write tag %0d outside 0..%0d", tag, write_tags - 1));
    if (tag_owner.exists(int'(tag))) begin
      fail($sformatf("R3: write tag %0d presented again before its acknowledge (accepted at cycle %0d%s)",
                     tag, tag_owner[int'(tag)].accepted,
                     stale_ack_cycle.exists(int'(tag)) ? $sformatf(", a stale acknowledge for it at cycle %0d", stale_ack_cycle[int'(tag)]) : ""));
    end
    if (!is_contiguous(be)) fail($sformatf("write to line %h has byte enables %h, not one contiguous range", x, be));

    if (w.in_log) begin
      int q;
      q          = int'(x - log_base);
      w.position = q;
      if (be != '1) fail($sformatf("log write to position %0d without all byte enables (%h)", q, be));
      if (position_in_use(q)) fail($sformatf("log write to position %0d, which still holds a live line", q));

      if (data[31:0] == MAGIC_HEADER) begin
        w.kind = WRITE_HEADER;
        check_header(w);
      end else if (data[31:0] == MAGIC_COMMIT) begin
        w.kind = WRITE_COMMIT;
        check_commit(w);
      end else begin
        w.kind = WRITE_OLD;
      end
    end else begin
      w.kind = WRITE_DATA;
      check_data(w);
    end
    return w;
  endfunction

  function automatic void check_header(sgw_write w);
    sgw_record r;
    line_t     h;
    line_t     olds [$];
    int        n;
    longint    earliest;
    h = w.data;

    // The line count here is the one the walker handed to the log builder,
    // whose line counter is proved on the assumption of 1 to 64 lines.
    record_size: assert (h[119:112] >= 8'd1 && h[119:112] <= 8'd64)
      else fail($sformatf("record header with %0d lines, outside 1 to 64", h[119:112]));

    r = model.record_by_seq(int'(h[63:32]));
    if (r == null) begin
      fail($sformatf("record header with unknown SEQUENCE %0d", h[63:32]));
      return;
    end
    if (r.header_seen) fail($sformatf("second header for record %0d", r.seq));
    w.rec = r;
    w.txn = r.txn;
    n     = r.lines;
    if (h[95:64] != 32'(r.txn.number) || h[111:96] != r.txn.tag || h[119:112] != 8'(n) ||
        h[127:120] != 0 || h[191:128] != {6'h0, r.first_line[57:0]} || h[479:192] != 0) begin
      fail($sformatf("header of record %0d: fields %h, expected transaction %0d tag %h lines %0d line %h",
                     r.seq, h[191:32], r.txn.number, r.txn.tag, n, r.first_line));
    end

    earliest = cycle;
    for (int i = 0; i < n; i++) begin
      int       p;
      sgw_write o;
      bit       match;
      p = (w.position - n + i + log_size) % log_size;
      if (!fresh_write.exists(p)) begin
        fail($sformatf("header of record %0d at position %0d presented before old line %0d is accepted at position %0d",
                       r.seq, w.position, i, p));
        return;
      end
      o = fresh_write[p];
      if (o.accepted < earliest) earliest = o.accepted;
      olds.push_back(o.data);
      match = 1'b0;
      for (int k = 0; k < r.old_count[i]; k++) begin
        if (o.data === r.old_options[r.old_first[i] + k]) match = 1'b1;
      end
      if (!match) begin
        fail($sformatf("R4: old line %h logged for record %0d does not hold the data before the transaction",
                       r.first_line + 64'(i), r.seq));
      end
    end
    if (record_crc(olds, h) != h[511:480]) begin
      fail($sformatf("header of record %0d: CRC %h, expected %h", r.seq, h[511:480], record_crc(olds, h)));
    end
    first_write_of(r.txn, earliest);
  endfunction

  function automatic void check_commit(sgw_write w);
    sgw_txn t;
    line_t  c;
    c = w.data;
    if (commit_cursor >= ok_txns.size()) begin
      fail($sformatf("commit record for transaction %0d, none expected", c[95:64]));
      return;
    end
    t     = ok_txns[commit_cursor];
    w.txn = t;
    t.commit_presented_cycle = cycle;
    if (c !== commit_line(t.records.size(), t.number, t.tag)) begin
      fail($sformatf("commit record %h, expected %h (transaction %0d in order)", c[127:0],
                     commit_line(t.records.size(), t.number, t.tag), t.number));
    end
    if (t.data_acked != t.data_writes) begin
      fail($sformatf("R2: commit of transaction %0d before %0d of its data writes are acknowledged",
                     t.number, t.data_writes - t.data_acked));
    end
    if (commit_cursor > 0 && !ok_txns[commit_cursor - 1].commit_acked) begin
      fail($sformatf("R2: commit of transaction %0d before the previous commit is acknowledged", t.number));
    end
    first_write_of(t, cycle);
  endfunction

  // A data write must be the oldest pending write to its line: transactions
  // reach a line in transaction order, and segments of one transaction in
  // segment order. An out-of-order write is matched to the entry it carries.
  function automatic void check_data(sgw_write w);
    sgw_record r;
    sgw_record oldest;
    int        i;
    int        slot;
    int        pending [$];
    if (!pend_seq.exists(w.line) || pend_seq[w.line].size() == 0) begin
      fail($sformatf("data write to line %h matches no expected write", w.line));
      return;
    end
    slot    = -1;
    pending = pend_seq[w.line];
    foreach (pending[k]) begin
      sgw_record c;
      int        ci;
      c  = model.record_by_seq(pending[k]);
      ci = pend_index[w.line][k];
      if (w.enables == c.enables[ci] && ((w.data ^ c.data[ci]) & byte_mask(c.enables[ci] & ~c.loose[ci])) == 0) begin
        slot = k;
        break;
      end
    end
    oldest = model.record_by_seq(pend_seq[w.line][0]);
    if (slot < 0) begin
      i = pend_index[w.line][0];
      fail($sformatf("data write to line %h: byte enables %h or data match no pending write (oldest: record %0d, enables %h)",
                     w.line, w.enables, oldest.seq, oldest.enables[i]));
      slot = 0;
    end else if (slot > 0) begin
      r = model.record_by_seq(pend_seq[w.line][slot]);
      if (r.txn == oldest.txn) begin
        fail($sformatf("data write to line %h of segment %0d (record %0d) before that of segment %0d (record %0d): segment order",
                       w.line, r.segment, r.seq, oldest.segment, oldest.seq));
      end else begin
        fail($sformatf("data write to line %h of transaction %0d before that of transaction %0d",
                       w.line, r.txn.number, oldest.txn.number));
      end
    end
    r            = model.record_by_seq(pend_seq[w.line][slot]);
    i            = pend_index[w.line][slot];
    w.rec        = r;
    w.txn        = r.txn;
    w.position   = slot;
    w.line_index = i;
    if (!r.header_seen || r.log_acked != r.lines + 1) begin
      fail($sformatf("R1: data write to line %h of record %0d with %0d of %0d log writes acknowledged",
                     w.line, r.seq, r.log_acked, r.lines + 1));
    end
    first_write_of(r.txn, cycle);
    foreach (latency_rec[k]) begin
      if (latency_rec[k] == r) begin
        if (cycle - r.fence_clear_cycle > latency_worst) latency_worst = int'(cycle - r.fence_clear_cycle);
        latency_rec.delete(k);
        latency_deadline.delete(k);
        break;
      end
    end
  endfunction

  // ==========================================================================
  // Write port: acceptance and acknowledge
  // ==========================================================================

  function automatic void accept_write(sgw_write w);
    w.id       = next_write_id;
    w.accepted = cycle;
    next_write_id++;
    writes_total++;
    kind_writes[w.kind]++;
    last_progress = cycle;
    tag_owner[w.tag] = w;
    window.push_back(w);
    window_index[w.line].push_back(w.id);
    writes_by_id[w.id] = w;
    uncovered.push_back(w);
    if (writes_total == busy_start_count) busy_start_cycle = cycle;
    if (writes_total == busy_end_count)   busy_end_cycle   = cycle;

    if (w.in_log) begin
      log_writes_epoch++;
      last_log_accept = cycle;
      if (w.position == reuse_position && reuse_cycle < 0) begin
        reuse_cycle = cycle;
        reuse_safe  = have_commit && last_commit_position != reuse_position;
      end
      if (!log_position_seen.exists(w.position)) begin
        log_position_seen[w.position] = 1'b1;
        log_positions.push_back(w.position);
      end
    end

    case (w.kind)
      WRITE_OLD: begin
        fresh_write[w.position] = w;
      end
      WRITE_HEADER: begin
        if (w.rec != null) begin
          sgw_record r;
          r = w.rec;
          r.header_seen     = 1'b1;
          r.header_position = w.position;
          r.log_acked       = 0;
          for (int i = 0; i < r.lines; i++) begin
            int p;
            p = (w.position - r.lines + i + log_size) % log_size;
            if (fresh_write.exists(p)) begin
              fresh_write[p].rec = r;
              if (fresh_write[p].acked) r.log_acked++;
              fresh_write.delete(p);
            end
            live_txn[p] = r.txn.index;
          end
          live_txn[w.position] = r.txn.index;
        end
      end
      WRITE_COMMIT: begin
        if (w.txn != null) begin
          w.txn.commit_accepted = 1'b1;
          w.txn.commit_position = w.position;
          commit_cursor++;
        end
        live_commit[w.position] = 1'b1;
      end
      WRITE_DATA: begin
        if (w.rec != null) begin
          pend_seq[w.line].delete(w.position);
          pend_index[w.line].delete(w.position);
          data_accepted[w.line] = data_accepted.exists(w.line) ? data_accepted[w.line] + 1 : 1;
          w.rec.data_written++;
          if (w.rec.loose[w.line_index] != 0) model.adopt(w.rec, w.line_index, w.data);
          if (w.line == watch_line) watch_writes.push_back(cycle);
        end
      end
      default: ;
    endcase
    if (trace_log_on) begin
      trace_events0[cycle][0]    = 1'b1;
      trace_events0[cycle][7:1]  = 7'(w.tag);
      trace_events0[cycle][65:8] = w.line[57:0];
    end
  endfunction

  function automatic void acknowledge(sgw_write w);
    w.acked = 1'b1;
    acks_total++;
    if (tag_owner.exists(w.tag) && tag_owner[w.tag] == w) tag_owner.delete(w.tag);
    case (w.kind)
      WRITE_OLD, WRITE_HEADER: begin
        if (w.rec != null && w.rec.header_seen) begin
          w.rec.log_acked++;
          if (w.rec.log_acked == w.rec.lines + 1) fence_cleared(w.rec);
        end
      end
      WRITE_DATA: begin
        if (w.rec != null) begin
          w.rec.data_acked++;
          w.rec.txn.data_acked++;
          if (w.rec.txn.data_acked == w.rec.txn.data_writes) w.rec.txn.data_acked_cycle = cycle;
        end
      end
      WRITE_COMMIT: begin
        if (w.txn != null) begin
          sgw_txn t;
          t = w.txn;
          t.commit_acked       = 1'b1;
          t.commit_acked_cycle = cycle;
          foreach (t.records[r]) begin
            for (int i = 0; i <= t.records[r].lines; i++) begin
              live_txn.delete((t.records[r].header_position - t.records[r].lines + i + log_size) % log_size);
            end
          end
          if (have_commit && last_commit_position != w.position) live_commit.delete(last_commit_position);
          have_commit          = 1'b1;
          last_commit_position = w.position;
        end
      end
      default: ;
    endcase
  endfunction

  // Latency rule of section 7: with the first data line staged and the port idle,
  // the first data write follows the fence-clearing acknowledge within 6 cycles.
  function automatic void fence_cleared(sgw_record r);
    bit staged;
    bit port_idle;
    r.fence_clear       = 1'b1;
    r.fence_clear_cycle = cycle;
    if (!latency_rule_on) return;
    staged = last_return.exists(r.source_low[0]) && last_return.exists(r.source_high[0]) &&
             last_return[r.source_low[0]] <= cycle - 12 && last_return[r.source_high[0]] <= cycle - 12;
    port_idle = !clk_pins.mw_valid && clk_pins.mw_ready;
    foreach (model.records[k]) begin
      if (model.records[k] != r && model.records[k].fence_clear &&
          model.records[k].data_written < model.records[k].lines) port_idle = 1'b0;
    end
    if (staged && port_idle) begin
      latency_rec.push_back(r);
      latency_deadline.push_back(cycle + 6);
      latency_checks++;
    end
  endfunction

  // ==========================================================================
  // Ready patterns
  // ==========================================================================

  // Runs of ready high for 1 or 2 cycles and low for 1 to 3, so that half of
  // the high runs are one-cycle pulses
  typedef struct {
    bit level;
    int left;
  } pulse_t;

  bit     ready_pulses;
  pulse_t mw_pulse;
  pulse_t mrq_pulse;
  pulse_t cpl_pulse;

  function automatic bit ready_pulse(ref pulse_t p);
    if (p.left <= 0) begin
      p.level = !p.level;
      p.left  = p.level ? int'(media_rng.range(1, 2)) : int'(media_rng.range(1, 3));
    end
    p.left--;
    return p.level;
  endfunction

  // ==========================================================================
  // Acknowledge scheduling (media model's own 60-cycle bound)
  // ==========================================================================

  // Writes that a directed check wants acknowledged at the bound
  function automatic bit slow_write(sgw_write w);
    if (w.kind == WRITE_DATA && slow_line.exists(w.line)) return 1'b1;
    return w.txn != null && slow_kinds.exists(w.txn.number) && slow_kinds[w.txn.number][w.kind];
  endfunction

  function automatic void schedule_ack(sgw_write w, longint flush_cycle);
    longint desired;
    longint deadline;
    longint slot;
    deadline = flush_cycle + ACK_BOUND;
    desired  = flush_cycle + longint'(media_rng.range(round_trip_min, round_trip_max));
    if (slow_write(w)) desired = deadline;
    if (desired > deadline) desired = deadline;
    slot = -1;
    for (longint s = desired; s <= deadline; s++) begin
      if (!ack_slot.exists(s)) begin
        slot = s;
        break;
      end
    end
    if (slot < 0) begin
      for (longint s = desired - 1; s > flush_cycle + 1; s--) begin
        if (!ack_slot.exists(s)) begin
          slot = s;
          break;
        end
      end
    end
    // Media model assertion: it must keep its own acknowledge bound
    assert (slot > flush_cycle && slot <= deadline)
      else fail($sformatf("media model: no acknowledge slot within %0d cycles of the flush", ACK_BOUND));
    if (slot > flush_cycle) ack_slot[slot] = w.id;
  endfunction

  // ==========================================================================
  // Clock edge: sample, check, answer
  // ==========================================================================

  always @(negedge clk) begin
    clk_pins.cmd_valid    = cmd_valid;
    clk_pins.cmd_ready    = cmd_ready;
    clk_pins.cpl_valid    = cpl_valid;
    clk_pins.cpl_ready    = cpl_ready;
    clk_pins.cpl_data     = cpl_data;
    clk_pins.mrq_valid    = mrq_valid;
    clk_pins.mrq_ready    = mrq_ready;
    clk_pins.mrq_addr     = mrq_addr;
    clk_pins.mrq_tag      = mrq_tag;
    clk_pins.mrs_valid    = mrs_valid;
    clk_pins.mrs_tag      = mrs_tag;
    clk_pins.mw_valid     = mw_valid;
    clk_pins.mw_ready     = mw_ready;
    clk_pins.mw_addr      = mw_addr;
    clk_pins.mw_tag       = mw_tag;
    clk_pins.mw_data      = mw_data;
    clk_pins.mw_be        = mw_be;
    clk_pins.pf_flush     = pf_flush;
    clk_pins.pf_ack_valid = pf_ack_valid;
    clk_pins.pf_ack_tag   = pf_ack_tag;

    // Stale acknowledge, for a tag that no accepted or presented write holds
    if (stale_planned) begin
      int t;
      stale_planned = 1'b0;
      t = int'(media_rng.range(0, 127));
      if (!tag_owner.exists(t) && !(clk_pins.mw_valid && int'(clk_pins.mw_tag) == t)) begin
        pf_ack_valid          = 1'b1;
        pf_ack_tag            = 7'(t);
        clk_pins.pf_ack_valid = 1'b1;
        clk_pins.pf_ack_tag   = 7'(t);
        stale_ack_cycle[t]    = cycle + 1;
      end
    end
  end

  // Phase of the rst_n release. At an edge the clock process may or may not
  // have run yet, and either order leaves the release marked as not clear.
  always @(posedge rst_n) begin
    release_phase_ns = $realtime - clk_rise_ns;
    release_clear    = release_phase_ns > EDGE_MARGIN_NS && release_phase_ns < period_ns - EDGE_MARGIN_NS;
  end

  always @(negedge hclk) begin
    ahb_pins.hreadyout = ahb_hreadyout;
    ahb_pins.hresp     = ahb_hresp;
    ahb_pins.hrdata    = ahb_hrdata;
  end

  always @(posedge clk) clk_edge();

  task automatic clk_edge();
    logic         s_rst_n;
    logic         s_cmd_valid;
    logic         s_cmd_ready;
    logic         s_cpl_valid;
    logic         s_cpl_ready;
    logic [63:0]  s_cpl_data;
    logic         s_mrq_valid;
    logic         s_mrq_ready;
    logic [57:0]  s_mrq_addr;
    logic [5:0]   s_mrq_tag;
    logic         s_mrs_valid;
    logic [5:0]   s_mrs_tag;
    logic         s_mw_valid;
    logic         s_mw_ready;
    logic [57:0]  s_mw_addr;
    logic [6:0]   s_mw_tag;
    logic [511:0] s_mw_data;
    logic [63:0]  s_mw_be;
    logic         s_pf_flush;
    logic         s_pf_ack_valid;
    logic [6:0]   s_pf_ack_tag;
    bit           judge;
    bit           landing;
    bit           write_accepted;
    bit           stale_now;
    sgw_read      rd;

    s_rst_n        = rst_n;
    s_cmd_valid    = clk_pins.cmd_valid;
    s_cmd_ready    = clk_pins.cmd_ready;
    s_cpl_valid    = clk_pins.cpl_valid;
    s_cpl_ready    = clk_pins.cpl_ready;
    s_cpl_data     = clk_pins.cpl_data;
    s_mrq_valid    = clk_pins.mrq_valid;
    s_mrq_ready    = clk_pins.mrq_ready;
    s_mrq_addr     = clk_pins.mrq_addr;
    s_mrq_tag      = clk_pins.mrq_tag;
    s_mrs_valid    = clk_pins.mrs_valid;
    s_mrs_tag      = clk_pins.mrs_tag;
    s_mw_valid     = clk_pins.mw_valid;
    s_mw_ready     = clk_pins.mw_ready;
    s_mw_addr      = clk_pins.mw_addr;
    s_mw_tag       = clk_pins.mw_tag;
    s_mw_data      = clk_pins.mw_data;
    s_mw_be        = clk_pins.mw_be;
    s_pf_flush     = clk_pins.pf_flush;
    s_pf_ack_valid = clk_pins.pf_ack_valid;
    s_pf_ack_tag   = clk_pins.pf_ack_tag;
    cycle++;
    if (trace_log_on) begin
      trace_events0[cycle] = '0;
      trace_events1[cycle] = '0;
    end

    // ------------------------------------------------------------------------
    // Reset and drain window
    // ------------------------------------------------------------------------
    // The reset reaches the logic on edge 2 or 3 after the pin falls, so the
    // transfers of edges 1 to 3 are real ones, and only from edge 4 on must the
    // outputs be quiet. At edge 3 the outputs may already show the reset.
    if (!s_rst_n) begin
      rst_low_edges++;
      since_release = 0;
      if (rst_low_edges == 1) cmd_queue.delete();
      if (rst_low_edges == RESET_LANDS + 1 && epoch_valid) begin
        epoch_valid         = 1'b0;
        expect_epoch_switch = 1'b1;
      end
    end else begin
      rst_low_edges = 0;
      if (clk_reset_acted) since_release++;
    end
    judge   = clk_reset_acted;
    landing = judge && rst_low_edges == RESET_LANDS;
    if (rst_low_edges == RESET_LANDS) clk_reset_acted = 1'b1;

    if (judge && rst_low_edges > RESET_LANDS) begin
      if (s_cmd_ready || s_cpl_valid || s_mrq_valid || s_mw_valid || s_pf_flush) begin
        fail($sformatf("outputs active %0d edges into rst_n: cmd_ready %b cpl_valid %b mrq_valid %b mw_valid %b pf_flush %b",
                       rst_low_edges, s_cmd_ready, s_cpl_valid, s_mrq_valid, s_mw_valid, s_pf_flush));
      end
      s_mw_valid  = 1'b0;
      s_mrq_valid = 1'b0;
      s_cpl_valid = 1'b0;
      s_cmd_ready = 1'b0;
      mw_pending  = 1'b0;
      mrq_pending = 1'b0;
      cpl_pending = 1'b0;
    end
    if (!s_rst_n && rst_low_edges == 1) begin
      reset_write_edge   = 0;
      reset_quiet_edge   = 0;
      release_flush_edge = 0;
      release_ready_edge = 0;
    end
    if (judge && since_release >= 1) begin
      if (s_pf_flush && release_flush_edge == 0) release_flush_edge = int'(since_release);
      if (s_cmd_ready && release_ready_edge == 0) release_ready_edge = int'(since_release);
    end
    if (!s_rst_n && reset_quiet_edge == 0 && !s_cmd_ready && !s_cpl_valid && !s_mrq_valid && !s_mw_valid && !s_pf_flush) begin
      reset_quiet_edge = rst_low_edges;
    end
    if (landing && !s_mw_valid)  mw_pending  = 1'b0;
    if (landing && !s_mrq_valid) mrq_pending = 1'b0;
    if (landing && !s_cpl_valid) cpl_pending = 1'b0;
    if (judge && since_release >= 1 && since_release <= DRAIN_CYCLES) begin
      if (since_release == 1) begin
        drain_flush_seen = 1'b0;
        drain_ready_seen = 1'b0;
      end
      if (s_cmd_ready || s_mrq_valid || s_mw_valid) begin
        fail($sformatf("drain window cycle %0d: cmd_ready %b mrq_valid %b mw_valid %b",
                       since_release, s_cmd_ready, s_mrq_valid, s_mw_valid));
      end
      if (s_pf_flush && since_release <= RELEASE_EDGES + 3) drain_flush_seen = 1'b1;
      if (since_release == RELEASE_EDGES + 3 && !drain_flush_seen) fail("no pf_flush at the start of the drain window");
    end
    if (judge && since_release > DRAIN_CYCLES && !drain_ready_seen) begin
      if (s_cmd_ready) drain_ready_seen = 1'b1;
      else if (since_release == DRAIN_CYCLES + RELEASE_EDGES + 4) fail("cmd_ready still 0 after the drain window");
    end
    if (expect_epoch_switch && since_release == 100) begin
      expect_epoch_switch = 1'b0;
      recover_after_reset();
    end

    // ------------------------------------------------------------------------
    // Read requests: presentation (R4 uses the state before this edge's writes)
    // ------------------------------------------------------------------------
    if (judge && s_mrq_valid) begin
      if (mrq_pending && (s_mrq_addr !== last_mrq_addr || s_mrq_tag !== last_mrq_tag)) begin
        fail("mrq_addr or mrq_tag changed while mrq_valid was held");
      end
      if (!mrq_pending) begin
        addr_t x;
        x = 64'(s_mrq_addr);
        if (read_tag_busy.exists(int'(s_mrq_tag))) fail($sformatf("read tag %0d reused before its return", s_mrq_tag));
        if (x == watch_line) watch_reads.push_back(cycle);
        if (epoch_valid && model.line_writes.exists(x) && !model.source_lines.exists(x)) begin
          int k;
          int owner;
          int first;
          k = old_reads_seen.exists(x) ? old_reads_seen[x] : 0;
          if (k >= model.line_writes[x].size()) begin
            fail($sformatf("more old-line reads of line %h than records that cover it", x));
          end else begin
            owner = model.line_writes[x][k].number;
            first = 0;
            while (model.line_writes[x][first].number != owner) first++;
            if ((data_accepted.exists(x) ? data_accepted[x] : 0) < first) begin
              fail($sformatf("R4: old-line read of line %h for transaction %0d before an earlier transaction's write to it is accepted",
                             x, owner));
            end
          end
          old_reads_seen[x] = k + 1;
        end
      end
    end
    if (judge && mrq_pending && !s_mrq_valid) fail("mrq_valid fell before the request was accepted");

    // ------------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------------
    write_accepted = 1'b0;
    if (judge && mw_pending && !s_mw_valid) fail("mw_valid fell before the write was accepted");
    if (judge && s_mw_valid) begin
      if (mw_pending) begin
        if (s_mw_addr !== last_mw_addr || s_mw_tag !== last_mw_tag || s_mw_data !== last_mw_data ||
            s_mw_be !== last_mw_be) fail("mw_* changed while mw_valid was held");
      end else begin
        presented = classify_write(s_mw_addr, s_mw_tag, s_mw_data, s_mw_be);
      end
      if (s_mw_ready && presented != null) begin
        accept_write(presented);
        write_accepted = 1'b1;
        if (!mw_ready_prev) pulse_accepts++;
        if (!s_rst_n) reset_write_edge = rst_low_edges;
      end
    end
    mw_ready_prev = s_mw_ready;
    mw_pending   = judge && s_mw_valid && !s_mw_ready;
    last_mw_addr = s_mw_addr;
    last_mw_tag  = s_mw_tag;
    last_mw_data = s_mw_data;
    last_mw_be   = s_mw_be;

    // ------------------------------------------------------------------------
    // Flush (R3) and acknowledges
    // ------------------------------------------------------------------------
    if (judge && write_accepted_prev && !s_pf_flush && (s_rst_n || rst_low_edges < RESET_LANDS)) begin
      fail("R3: no pf_flush in the cycle after an accepted write");
    end
    write_accepted_prev = write_accepted;
    if (s_pf_flush) begin
      foreach (uncovered[i]) schedule_ack(uncovered[i], cycle);
      uncovered.delete();
    end
    if (trace_log_on) begin
      trace_events0[cycle][66] = s_pf_flush;
      trace_events0[cycle][67] = s_pf_ack_valid;
      if (s_pf_ack_valid) trace_events0[cycle][74:68] = s_pf_ack_tag;
    end
    if (s_pf_ack_valid && judge && since_release >= 1 && since_release <= DRAIN_CYCLES) drain_acks++;
    if (s_pf_ack_valid && ack_now_id >= 0) begin
      if (writes_by_id.exists(ack_now_id)) acknowledge(writes_by_id[ack_now_id]);
    end
    fold_window();

    // ------------------------------------------------------------------------
    // Read requests: acceptance, returns
    // ------------------------------------------------------------------------
    if (judge && s_mrq_valid && s_mrq_ready) begin
      rd          = new();
      rd.accepted = cycle;
      rd.line     = 64'(s_mrq_addr);
      rd.tag      = int'(s_mrq_tag);
      rd.data     = media_read(rd.line);
      rd.due      = cycle + longint'(media_rng.range(read_latency_min, read_latency_max));
      if (rd.due <= last_due) rd.due = last_due + 1;
      assert (rd.due - rd.accepted <= MAX_READ_LATENCY)
        else fail("media model: read return beyond MAX_READ_LATENCY");
      last_due = rd.due;
      read_queue.push_back(rd);
      read_tag_busy[rd.tag] = 1'b1;
      reads_total++;
      last_progress = cycle;
      if (trace_log_on) begin
        trace_events1[cycle][0]    = 1'b1;
        trace_events1[cycle][6:1]  = s_mrq_tag;
        trace_events1[cycle][64:7] = s_mrq_addr;
      end
    end
    mrq_pending   = judge && s_mrq_valid && !s_mrq_ready;
    last_mrq_addr = s_mrq_addr;
    last_mrq_tag  = s_mrq_tag;
    if (trace_log_on) begin
      trace_events1[cycle][65] = s_mrs_valid;
      if (s_mrs_valid) trace_events1[cycle][71:66] = s_mrs_tag;
    end

    // ------------------------------------------------------------------------
    // Host command and completion
    // ------------------------------------------------------------------------
    if (judge && s_cmd_valid && s_cmd_ready && cmd_queue.size() > 0) begin
      void'(cmd_queue.pop_front());
      cmd_accept_cycle = cycle;
    end
    if (judge && s_cpl_valid) begin
      if (cpl_pending && s_cpl_data !== last_cpl_data) fail("cpl_data changed while cpl_valid was held");
      if (!cpl_pending) check_completion(s_cpl_data);
      if (s_cpl_ready) completions_taken.push_back(s_cpl_data);
      if (s_cpl_ready && epoch_valid && next_completion < model.txns.size()) begin
        sgw_txn t;
        t = model.txns[next_completion];
        t.completed = s_cpl_data[35:32] == 4'(STATUS_OK);
        if (t.status == STATUS_OK) done_count++;
        else error_count++;
        next_completion++;
        last_progress = cycle;
      end
    end
    if (judge && cpl_pending && !s_cpl_valid) fail("cpl_valid fell before the completion was accepted");
    cpl_pending   = judge && s_cpl_valid && !s_cpl_ready;
    last_cpl_data = s_cpl_data;

    // ------------------------------------------------------------------------
    // Latency rule, progress and crash checks
    // ------------------------------------------------------------------------
    // The deadline is the last cycle in which the write may be presented.
    // This edge's write was matched above, so a record still listed in its
    // deadline cycle has already missed it.
    for (int k = latency_deadline.size() - 1; k >= 0; k--) begin
      ack_to_write: assert (cycle < latency_deadline[k])
        else fail($sformatf("section 7: record %0d has no data write within 6 cycles of the acknowledge at cycle %0d",
                            latency_rec[k].seq, latency_rec[k].fence_clear_cycle));
      if (cycle >= latency_deadline[k]) begin
        latency_rec.delete(k);
        latency_deadline.delete(k);
      end
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
    if (epoch_valid && judge && progress_limit > 0 && next_completion < model.txns.size() &&
        cycle - last_progress > progress_limit) begin
      fail($sformatf("forward progress: no write, read or completion for %0d cycles", progress_limit));
      show_progress();
      finish_run();
    end
    if (crash_every > 0 && epoch_valid && judge && cycle % crash_every == 0) begin
      crash_check(crash_subset ? int'((cycle / crash_every) % 4) : 0);
    end

    // ------------------------------------------------------------------------
    // Inputs for the next cycle
    // ------------------------------------------------------------------------
    // A stale acknowledge goes out only in a cycle with mw_ready low, so that it
    // never meets the acceptance of a write that takes the same tag.
    stale_now = stale_ack_pct > 0 && !ack_slot.exists(cycle + 1) && media_rng.chance(stale_ack_pct);
    if (mw_low_cycles > 0) begin
      mw_ready <= 1'b0;
      mw_low_cycles--;
    end else if (ready_pulses) begin
      mw_ready <= !stale_now && ready_pulse(mw_pulse);
    end else begin
      mw_ready <= !stale_now && media_rng.chance(mw_ready_pct);
    end
    mrq_ready <= ready_pulses ? ready_pulse(mrq_pulse) : media_rng.chance(mrq_ready_pct);
    cpl_ready <= ready_pulses ? ready_pulse(cpl_pulse) : media_rng.chance(cpl_ready_pct);

    if (read_queue.size() > 0 && read_queue[0].due <= cycle + 1) begin
      rd = read_queue.pop_front();
      read_tag_busy.delete(rd.tag);
      mrs_valid <= 1'b1;
      mrs_tag   <= 6'(rd.tag);
      mrs_data  <= rd.data;
      if (!first_return.exists(rd.line)) first_return[rd.line] = cycle + 1;
      last_return[rd.line] = cycle + 1;
    end else begin
      mrs_valid <= 1'b0;
      if (junk_inputs) begin
        mrs_tag  <= 6'(media_rng.next());
        mrs_data <= {8{media_rng.next()}};
      end
    end

    ack_now_id = -1;
    if (ack_slot.exists(cycle + 1)) begin
      sgw_write w;
      w = writes_by_id[ack_slot[cycle + 1]];
      ack_slot.delete(cycle + 1);
      pf_ack_valid <= 1'b1;
      pf_ack_tag   <= 7'(w.tag);
      ack_now_id   = w.id;
    end else if (stale_now) begin
      pf_ack_valid <= 1'b0;
      stale_planned = 1'b1;
    end else begin
      pf_ack_valid <= 1'b0;
      if (junk_inputs) pf_ack_tag <= 7'(media_rng.next());
    end

    cmd_valid <= cmd_queue.size() > 0;
    if (cmd_queue.size() > 0) cmd_data <= cmd_queue[0];
    else if (junk_inputs) cmd_data <= {2{media_rng.next()}};
  endtask

  // State of the epoch when a run stops making progress
  function automatic void show_progress();
    int open_records;
    open_records = 0;
    foreach (model.records[i]) begin
      if (model.records[i].data_written < model.records[i].lines) open_records++;
    end
    $display("progress: %0d of %0d completions, %0d commands queued, %0d tags held, %0d reads outstanding, %0d records with data left",
             next_completion, model.txns.size(), cmd_queue.size(), tag_owner.size(), read_queue.size(), open_records);
    if (next_completion < model.txns.size()) begin
      sgw_txn t;
      t = model.txns[next_completion];
      $display("progress: next completion is transaction %0d (tag %h, status %0d, %0d records, %0d of %0d data writes acknowledged)",
               t.number, t.tag, t.status, t.records.size(), t.data_acked, t.data_writes);
      foreach (t.records[r]) begin
        $display("progress:   record %0d: %0d lines at %h, header %0d, log acknowledged %0d, data written %0d",
                 t.records[r].seq, t.records[r].lines, t.records[r].first_line, t.records[r].header_seen,
                 t.records[r].log_acked, t.records[r].data_written);
      end
    end
  endfunction

  function automatic void check_completion(logic [63:0] data);
    sgw_txn     t;
    logic [63:0] expected;
    if (!epoch_valid) return;
    if (next_completion >= model.txns.size()) begin
      fail($sformatf("completion %h with no transaction left", data));
      return;
    end
    t = model.txns[next_completion];
    expected        = '0;
    expected[15:0]  = t.tag;
    expected[31:16] = t.command_id;
    expected[35:32] = 4'(t.status);
    expected[36]    = t.end_flag;
    if (data !== expected) begin
      fail($sformatf("completion %h, expected %h (transaction %0d of the epoch)", data, expected, t.index));
    end
    if (t.status == STATUS_OK && !t.commit_acked) begin
      fail($sformatf("R2: completion of transaction %0d before its commit record is acknowledged", t.number));
    end
  endfunction

  // ==========================================================================
  // hclk side: reset behaviour of the slave
  // ==========================================================================

  always @(posedge hclk) begin
    if (ahb_debug && hresetn) begin
      $display("%0t hclk: hsel %b htrans %0d haddr %h hwrite %b hsize %0d hwdata %h | hreadyout %b hresp %b hrdata %h",
               $realtime, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hwdata,
               ahb_pins.hreadyout, ahb_pins.hresp, ahb_pins.hrdata);
    end
    if (!hresetn) begin
      hrst_low_edges++;
      if (hrst_low_edges > RESET_LANDS && (ahb_pins.hreadyout !== 1'b1 || ahb_pins.hresp !== 1'b0)) begin
        fail($sformatf("in hresetn: ahb_hreadyout %b ahb_hresp %b", ahb_pins.hreadyout, ahb_pins.hresp));
      end
    end else begin
      hrst_low_edges = 0;
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  task automatic ahb_idle();
    #(INPUT_HOLD_NS);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // One transfer, driven after the next hclk edge
  task automatic ahb_access(input bit [11:0] address, input bit write, input bit [2:0] size,
                            input bit [31:0] wdata, output bit [31:0] rdata, output int result);
    @(posedge hclk);
    #(INPUT_HOLD_NS);
    ahb_transfer(address, write, size, wdata, rdata, result);
  endtask

  // One transfer, driven at once, so its address phase is taken at the next hclk edge
  task automatic ahb_transfer(input bit [11:0] address, input bit write, input bit [2:0] size,
                              input bit [31:0] wdata, output bit [31:0] rdata, output int result);
    int waits;
    bit prev_resp;
    rdata  = 0;
    result = AHB_OKAY;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    ahb_hwdata = 32'(rng.next());
    do begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_idle();
        result = AHB_CUT;
        return;
      end
    end while (!ahb_pins.hreadyout);
    #(INPUT_HOLD_NS);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 12'(rng.next());
    ahb_hwdata = wdata;
    waits      = 0;
    prev_resp  = 1'b0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_idle();
        result = AHB_CUT;
        return;
      end
      if (ahb_pins.hreadyout) break;
      prev_resp = ahb_pins.hresp;
      waits++;
      if (waits > 1000) begin
        fail($sformatf("AHB access to %h gets no response", address));
        result = AHB_CUT;
        return;
      end
    end
    rdata  = ahb_pins.hrdata;
    result = ahb_pins.hresp ? AHB_ERROR : AHB_OKAY;
    if (ahb_pins.hresp && !(prev_resp && waits >= 1)) fail($sformatf("AHB ERROR to %h without its first cycle", address));
    if (!ahb_pins.hresp && prev_resp) fail($sformatf("AHB access to %h: ERROR cycle followed by OKAY", address));
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    int result;
    ahb_access(address, 1'b0, 3'd2, 32'h0, data, result);
    if (result != AHB_OKAY) fail($sformatf("register read of %h: response %0d", address, result));
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    int        result;
    ahb_access(address, 1'b1, 3'd2, data, unused, result);
    if (result != AHB_OKAY) fail($sformatf("register write of %h: response %0d", address, result));
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] value,
                            input string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask)) fail($sformatf("%s: register %h reads %h, expected %h (mask %h)",
                                                        what, address, data, value, mask));
  endtask

  // Log region, programmed with the block disabled and idle
  task automatic program_log(input addr_t base, input int size);
    reg_write(REG_CTRL, 32'h0);
    wait_quiet(200000);
    reg_write(REG_LOG_BASE_LO, base[31:0]);
    reg_write(REG_LOG_BASE_HI, 32'(base[57:32]));
    reg_write(REG_LOG_SIZE, 32'(size));
    log_base = base;
    log_size = size;
    new_epoch(1'b0);
    reg_expect(REG_LOG_SIZE, 32'hFFFF_FFFF, 32'(size), "LOG_SIZE");
    reg_expect(REG_LOG_HEAD, 32'hFFFF_FFFF, 0, "LOG_HEAD after a log region write");
    reg_expect(REG_LOG_TAIL, 32'hFFFF_FFFF, 0, "LOG_TAIL after a log region write");
    reg_write(REG_CTRL, 32'h1);
  endtask

  // ==========================================================================
  // Test flow helpers
  // ==========================================================================

  function automatic bit quiet();
    return epoch_valid && next_completion == model.txns.size() && cmd_queue.size() == 0 &&
           tag_owner.size() == 0 && read_queue.size() == 0 && !mw_pending && !expect_epoch_switch;
  endfunction

  task automatic wait_quiet(input longint limit);
    longint start;
    start = cycle;
    while (!quiet()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("transactions not finished after %0d cycles (%0d of %0d completions)",
                       limit, next_completion, model.txns.size()));
        finish_run();
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Release both resets after the given time, then wait out the drain window
  task automatic start_run(input real reset_ns);
    bit [31:0] value;
    #(reset_ns);
    #0.13 hresetn = 1'b1;
    #0.29 rst_n   = 1'b1;
    while (since_release < DRAIN_CYCLES + 10) @(posedge clk);
    reg_read(REG_WRITE_TAGS, value);
    write_tags = int'(value);
    if (write_tags < 32 || write_tags > 96) begin
      fail($sformatf("WRITE_TAGS reads %0d", write_tags));
      write_tags = 64;
    end
  endtask

  // Final image and bookkeeping at the end of an epoch
  task automatic check_final();
    int k;
    int bad;
    k   = model.next_number - 1;
    bad = 0;
    foreach (model.line_writes[x]) begin
      if (media_read(x) !== model.expected_line(x, k)) begin
        if (bad < 3) fail($sformatf("final media line %h differs from the reference", x));
        bad++;
      end
    end
    foreach (pend_seq[x]) begin
      if (pend_seq[x].size() != 0) fail($sformatf("line %h: %0d data writes never issued", x, pend_seq[x].size()));
    end
    foreach (model.line_writes[x]) begin
      int seen;
      if (model.source_lines.exists(x)) continue;
      seen = old_reads_seen.exists(x) ? old_reads_seen[x] : 0;
      if (seen != model.line_writes[x].size()) begin
        fail($sformatf("line %h: %0d old-line reads, expected %0d", x, seen, model.line_writes[x].size()));
      end
    end
    if (fresh_write.size() != 0) fail($sformatf("%0d log lines written that no record header claims", fresh_write.size()));
    foreach (ok_txns[i]) begin
      if (!ok_txns[i].commit_acked) fail($sformatf("transaction %0d has no acknowledged commit", ok_txns[i].number));
    end
  endtask

  // Log head and tail at idle, from the writes seen
  task automatic check_log_pointers();
    reg_expect(REG_LOG_HEAD, 32'hFFFF_FFFF, 32'(log_writes_epoch % log_size), "LOG_HEAD at idle");
    reg_expect(REG_LOG_TAIL, 32'hFFFF_FFFF, 32'(have_commit ? last_commit_position : 0), "LOG_TAIL at idle");
    reg_expect(REG_STATUS, 32'h7, 32'h1, "STATUS at idle");
  endtask

  task automatic set_traffic(input int mw_pct, input int mrq_pct, input int cpl_pct, input int lat_min,
                             input int lat_max, input int rt_min, input int rt_max);
    mw_ready_pct     = mw_pct;
    mrq_ready_pct    = mrq_pct;
    cpl_ready_pct    = cpl_pct;
    read_latency_min = lat_min;
    read_latency_max = lat_max;
    round_trip_min   = rt_min;
    round_trip_max   = rt_max;
  endtask

  // Random transaction of 1 to max_segments segments inside a window of destinations
  function automatic void random_txn(sgw_chain_writer c, addr_t window_base, int window_bytes,
                                     int max_segments, int max_bytes, bit last);
    addr_t       dsts [$];
    int unsigned lens [$];
    int          n;
    int          total;
    n     = int'(rng.range(1, max_segments));
    total = 0;
    for (int j = 0; j < n; j++) begin
      int len;
      len = int'(rng.range(1, max_bytes));
      dsts.push_back(window_base + 64'(rng.range(0, window_bytes - len)));
      lens.push_back(len);
      total += len;
    end
    c.transaction(new_source(total, int'(rng.range(0, 63))), 16'(rng.next()), dsts, lens, last);
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "pinhel_sgw_tests.svh"

  initial begin
    bit [63:0] seed_mix;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    ahb_debug = $test$plusargs("ahb_debug");
    plain_descriptors = $test$plusargs("plain_descriptors");
    no_links = $test$plusargs("no_links");
    show_descriptors = $test$plusargs("show_descriptors");
    size_study = $test$plusargs("size_study");
    if (!$value$plusargs("noise_mask=%d", noise_mask)) noise_mask = 127;
    seed_mix = mix64(64'(seed));
    foreach (test_name[i]) seed_mix = mix64(seed_mix ^ 64'(test_name[i]));
    hclk_phase_ps = int'(seed_mix % 2500);
    rng       = new(seed_mix);
    media_rng = new(mix64(seed_mix ^ 64'h1));
    crash_rng = new(mix64(seed_mix ^ 64'h2));

    // The resets fall just after time 0, before the first clock edge. A pin
    // that is simply low from the start gives the synchronizers' asynchronous
    // reset no edge, so their random start value would last until a clock edge.
    rst_n        = 1'b1;
    hresetn      = 1'b1;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    cmd_valid    = 1'b0;
    cmd_data     = '0;
    cpl_ready    = 1'b0;
    mrq_ready    = 1'b0;
    mrs_valid    = 1'b0;
    mrs_tag      = '0;
    mrs_data     = '0;
    mw_ready     = 1'b0;
    pf_ack_valid = 1'b0;
    pf_ack_tag   = '0;
    ahb_hsel     = 1'b0;
    ahb_haddr    = '0;
    ahb_htrans   = '0;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'd2;
    ahb_hwdata   = '0;

    errors              = 0;
    recovery_failures   = 0;
    cycle               = 0;
    write_tags          = 64;
    mw_low_cycles       = 0;
    crash_every         = 0;
    crash_subset        = 1'b0;
    stale_ack_pct       = 0;
    junk_inputs         = 1'b1;
    latency_rule_on     = 1'b0;
    progress_limit      = 2000;
    cycle_limit         = 200000;
    link_pct            = 20;
    ack_now_id          = -1;
    stale_planned       = 1'b0;
    last_due            = 0;
    next_write_id       = 0;
    mw_pending          = 1'b0;
    mrq_pending         = 1'b0;
    cpl_pending         = 1'b0;
    presented           = null;
    write_accepted_prev = 1'b0;
    cmd_accept_cycle    = -1;
    rst_low_edges       = 0;
    since_release       = 0;
    clk_reset_acted     = 1'b0;
    drain_flush_seen    = 1'b0;
    drain_ready_seen    = 1'b0;
    release_phase_ns    = 0.0;
    release_clear       = 1'b0;
    release_flush_edge  = 0;
    release_ready_edge  = 0;
    hrst_low_edges      = 0;
    expect_epoch_switch = 1'b0;
    writes_total        = 0;
    reads_total         = 0;
    acks_total          = 0;
    last_progress       = 0;
    busy_start_count    = -1;
    busy_end_count      = -1;
    busy_start_cycle    = -1;
    busy_end_cycle      = -1;
    last_log_accept     = -1;
    latency_checks      = 0;
    latency_worst       = 0;
    crash_checks        = 0;
    trace_log_on        = 1'b0;
    done_count          = 0;
    error_count         = 0;
    watch_line          = '1;
    ready_pulses        = 1'b0;
    mw_pulse            = '{1'b1, 0};
    mrq_pulse           = '{1'b1, 0};
    cpl_pulse           = '{1'b1, 0};
    pulse_accepts       = 0;
    drain_acks          = 0;
    mw_ready_prev       = 1'b0;
    reset_write_edge    = 0;
    reset_quiet_edge    = 0;
    reuse_position      = -1;
    reuse_cycle         = -1;
    reuse_safe          = 1'b0;
    descriptor_next     = DESCRIPTOR_REGION;
    source_next         = SOURCE_REGION;
    destination_next    = DESTINATION_REGION;
    command_next        = 0;
    log_base            = LOG_BASE_RESET;
    log_size            = LOG_SIZE_RESET;
    persist             = new();
    model               = null;
    new_epoch(1'b1);
    epoch_valid         = 1'b0;
    expect_epoch_switch = 1'b1;
    set_traffic(100, 100, 100, 4, 32, 4, 60);

    #0.05;
    rst_n   = 1'b0;
    hresetn = 1'b0;

    if (self_test() != 0) fail("reference model self-test");
    $display("test %s seed %0d period %0.3f ns hclk phase %0d ps", test_name, seed, period_ns, hclk_phase_ps);

    case (test_name)
      "workload":   test_workload();
      "unaligned":  test_unaligned();
      "overlap":    test_overlap();
      "errors":     test_errors();
      "latency":    test_latency();
      "tags":       test_tags();
      "reset_clk":  test_reset_clk();
      "reset_hclk": test_reset_hclk();
      "reset_min":  test_reset_min();
      "registers":  test_registers();
      "random":     test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
