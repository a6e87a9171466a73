// ============================================================================
// pinhel_sgw_tests.svh
// Test scenarios of the top-level testbench
// ============================================================================

  // ==========================================================================
  // workload: sustained independent aligned 4 KiB transactions
  // ==========================================================================

  task automatic test_workload();
    sgw_chain_writer c;
    addr_t           chains [$];
    int              commands;
    int              per_command;
    longint          total_writes;
    longint          start;
    real             busy;

    commands    = 4;
    per_command = 12;
    junk_inputs = 1'b0;
    link_pct    = 10;
    set_traffic(100, 100, 100, 24, 32, ACK_BOUND, ACK_BOUND);
    start_run(30.0);

    for (int m = 0; m < commands; m++) begin
      c = new_chain();
      chains.push_back(c.position);
      for (int t = 0; t < per_command; t++) begin
        addr_t       dsts [$];
        int unsigned lens [$];
        dsts.push_back(new_destination(4096, 0));
        lens.push_back(4096);
        c.transaction(new_source(4096, 0), 16'(rng.next()), dsts, lens, t == per_command - 1);
      end
    end

    total_writes     = 130 * commands * per_command;
    busy_start_count = writes_total + total_writes / 5;
    busy_end_count   = writes_total + total_writes * 4 / 5;
    start            = cycle;
    check_begin("B2_tag_hold_ack_bound");

    // Sizing rule of the specification, section 3.4. A study of another
    // size (tests/tag_sizes.sh) passes +size_study and is not judged here.
    if (write_tags < 64 || write_tags > 96) begin
      if (size_study) $display("size study: WRITE_TAGS %0d, outside 64 to 96", write_tags);
      else fail($sformatf("B2: WRITE_TAGS %0d, outside the 64 to 96 of the sizing rule", write_tags));
    end

    foreach (chains[m]) issue(chains[m], next_command_id());
    wait_quiet(100000);
    check_final();
    check_log_pointers();
    check_end($sformatf("WRITE_TAGS %0d, every acknowledge %0d cycles after its covering flush, %0d writes",
                        write_tags, ACK_BOUND, writes_total));

    // Steady state: the middle three fifths of the writes
    if (busy_start_cycle < 0 || busy_end_cycle <= busy_start_cycle) begin
      fail("workload: no steady-state window");
    end else begin
      busy = 100.0 * real'(busy_end_count - busy_start_count) / real'(busy_end_cycle - busy_start_cycle);
      $display("FIGURE write_port_busy_pct %0.1f", busy);
      $display("FIGURE cycles %0d", cycle - start);
      // The 90% holds from the planned 64 tags on. Below that a tag held for the
      // 61 cycles from acceptance to acknowledge bounds the rate instead.
      check_begin("O2_header_last_busy");
      if (write_tags >= 64 && busy < 90.0) fail($sformatf("write port busy %0.1f%%, below 90%% (section 7)", busy));
      if (busy > 100.0 * real'(write_tags) / 61.0 + 0.5) begin
        fail($sformatf("write port busy %0.1f%% above what %0d tags held 61 cycles allow", busy, write_tags));
      end
      check_end($sformatf("write port busy %0.1f%% over cycles %0d to %0d at WRITE_TAGS %0d, headers after their old lines",
                          busy, busy_start_cycle, busy_end_cycle, write_tags));
      check_begin("B3_source_reads_busy");
      if (write_tags >= 64 && busy < 90.0) fail($sformatf("write port busy %0.1f%% with reads of up to 32 cycles", busy));
      check_end($sformatf("read latency %0d to %0d cycles, persist round trip %0d", read_latency_min,
                          read_latency_max, ACK_BOUND));
    end
  endtask

  // ==========================================================================
  // unaligned: segments sharing lines, links anywhere, overlapping segments
  // ==========================================================================

  task automatic test_unaligned();
    sgw_chain_writer c;
    addr_t           first;
    addr_t           base;
    addr_t           source;
    addr_t           dsts [$];
    int unsigned     lens [$];

    link_pct      = 40;
    crash_every   = 3;
    crash_subset  = 1'b1;
    set_traffic(80, 70, 70, 1, 32, 4, 60);
    start_run(30.0);

    // The chain starts with a link
    c     = new_chain();
    first = c.position;
    c.link_to(c.new_block());

    // Segments of 100, 30 and 200 bytes sharing lines, destination mid-line
    check_begin("O4_shared_line_segments");
    base = new_destination(512, 0);
    dsts = '{base + 64'h10, base + 64'h74, base + 64'h92};
    lens = '{100, 30, 200};
    c.transaction(new_source(330, 43), 16'h0A01, dsts, lens, 1'b0);

    // Links between a head and its segments, one of them pointing at another link
    base   = new_destination(256, 0);
    source = new_source(96, 7);
    c.put(make_head(source, 96, 16'h0A02, 2, 1'b0));
    c.link_to(c.new_block());
    c.link_to(c.new_block());
    c.put(make_segment(base + 64'h21, 40, 1'b0));
    c.link_to(c.new_block());
    c.put(make_segment(base + 64'h9, 56, 1'b1));

    // Overlapping segments: the later segment's bytes win
    base = new_destination(640, 0);
    dsts = '{base + 64'h5, base + 64'h40, base + 64'h100, base + 64'h20};
    lens = '{300, 50, 10, 200};
    c.transaction(new_source(560, 19), 16'h0A03, dsts, lens, 1'b0);

    // A long unaligned segment cut into two records
    base = new_destination(5200, 63);
    dsts = '{base};
    lens = '{5000};
    c.transaction(new_source(5000, 1), 16'h0A04, dsts, lens, 1'b0);

    // Sixteen segments in one window
    base = new_destination(2048, 0);
    dsts.delete();
    lens.delete();
    for (int j = 0; j < MAX_SEGMENTS; j++) begin
      dsts.push_back(base + 64'(rng.range(0, 1900)));
      lens.push_back(rng.range(1, 140));
    end
    c.transaction(new_source(2300, 33), 16'h0A05, dsts, lens, 1'b0);

    // One byte, a line end, a whole line
    base = new_destination(256, 0);
    dsts = '{base + 64'h3F, base + 64'h40, base + 64'h80, base + 64'hBF};
    lens = '{1, 64, 63, 2};
    c.transaction(new_source(130, 62), 16'h0A06, dsts, lens, 1'b1);
    issue(first, next_command_id());
    wait_quiet(100000);
    check_end($sformatf("%0d transactions with lines shared by segments, %0d crash checks", model.txns.size(), crash_checks));

    c     = new_chain();
    first = c.position;
    base  = new_destination(8192, 0);
    for (int t = 0; t < 8; t++) random_txn(c, base, 8192, 4, 900, t == 7);
    issue(first, next_command_id());
    wait_quiet(100000);

    junk_inputs = 1'b0;
    chain_forms();
    wait_quiet(100000);
    check_final();
    check_log_pointers();
  endtask

  // One small transaction per command: chain start slot 0 to 3, a link first or
  // not, CHAIN bits 3:0 zero or not, link target bits 3:0 zero or not
  task automatic chain_forms();
    for (int form = 0; form < 16; form++) begin
      sgw_chain_writer c;
      addr_t           first;
      addr_t           dsts [$];
      int unsigned     lens [$];
      c            = new_chain();
      c.noisy      = 1'b0;
      c.link_percent = 0;
      first        = {c.position[63:6], 6'(16 * (form % 4))};
      c.position   = first;
      if (form / 4 == 1 || form / 4 == 3) c.link_to(c.new_block() | (form / 4 == 3 ? 64'h9 : 64'h0));
      dsts = '{new_destination(100, 30)};
      lens = '{100};
      c.transaction(new_source(100, 5), 16'(16'h0F00 + form), dsts, lens, 1'b1);
      issue(first | (form / 4 >= 2 ? 64'h7 : 64'h0), next_command_id());
    end
  endtask

  // ==========================================================================
  // overlap: transactions sharing lines, crash checks at every cycle
  // ==========================================================================

  // T2 starts mid-line inside T1, and a small T2 sits on the last line of a large T1
  task automatic overlap_pairs(input bit split);
    sgw_chain_writer c;
    sgw_chain_writer d;
    addr_t           first;
    addr_t           second;
    addr_t           base;
    addr_t           dsts [$];
    int unsigned     lens [$];

    c      = new_chain();
    d      = split ? new_chain() : c;
    first  = c.position;
    second = d.position;

    base = new_destination(1024, 0);
    dsts = '{base + 64'h8};
    lens = '{504};
    c.transaction(new_source(504, 5), 16'h0B01, dsts, lens, split);
    dsts = '{base + 64'h48};
    lens = '{32};
    d.transaction(new_source(32, 9), 16'h0B02, dsts, lens, 1'b0);

    base = new_destination(4096, 0);
    dsts = '{base};
    lens = '{4096};
    d.transaction(new_source(4096, 0), 16'h0B03, dsts, lens, 1'b0);
    dsts = '{base + 64'd4072};
    lens = '{16};
    d.transaction(new_source(16, 40), 16'h0B04, dsts, lens, 1'b1);

    issue(first, next_command_id());
    if (split) issue(second, next_command_id());
  endtask

  // The end of A and the start of B share a partial line; then three
  // transactions on one line
  task automatic shared_partial_lines(input bit split, output sgw_txn a, output sgw_txn b);
    sgw_chain_writer c;
    sgw_chain_writer d;
    addr_t           first;
    addr_t           second;
    addr_t           base;
    addr_t           dsts [$];
    int unsigned     lens [$];
    int              index;

    c      = new_chain();
    d      = split ? new_chain() : c;
    first  = c.position;
    second = d.position;

    base = new_destination(256, 0);
    dsts = '{base};
    lens = '{112};
    c.transaction(new_source(112, 3), 16'h0B05, dsts, lens, split);
    dsts = '{base + 64'd112};
    lens = '{80};
    d.transaction(new_source(80, 11), 16'h0B06, dsts, lens, 1'b0);

    base = new_destination(64, 0);
    dsts = '{base};
    lens = '{20};
    d.transaction(new_source(20, 0), 16'h0B07, dsts, lens, 1'b0);
    dsts = '{base + 64'd10};
    lens = '{30};
    d.transaction(new_source(30, 0), 16'h0B08, dsts, lens, 1'b0);
    dsts = '{base + 64'd5, base + 64'd30};
    lens = '{50, 20};
    d.transaction(new_source(70, 0), 16'h0B09, dsts, lens, 1'b1);

    index = model.txns.size();
    issue(first, next_command_id());
    if (split) issue(second, next_command_id());
    a = model.txns[index];
    b = model.txns[index + 1];
  endtask

  // S1: A writes X and Y, B writes X, and A's acknowledges for Y and for its
  // commit record come at the bound
  task automatic check_commit_order();
    sgw_chain_writer c;
    addr_t           first;
    addr_t           base;
    addr_t           dsts [$];
    int unsigned     lens [$];
    sgw_txn          a;
    sgw_txn          b;
    int              crashes;

    check_begin("S1_commit_persist_order");
    crashes = crash_checks;
    set_traffic(100, 100, 100, 1, 8, 4, 8);
    c     = new_chain();
    first = c.position;
    base  = new_destination(512, 0);
    dsts  = '{base, base + 64'h180};
    lens  = '{64, 64};
    c.transaction(new_source(128, 0), 16'h5101, dsts, lens, 1'b0);
    dsts  = '{base + 64'h8};
    lens  = '{32};
    c.transaction(new_source(32, 0), 16'h5102, dsts, lens, 1'b1);
    issue(first, next_command_id());
    a = model.txns[model.txns.size() - 2];
    b = model.txns[model.txns.size() - 1];
    slow_line[(base + 64'h180) >> 6] = 1'b1;
    slow_kinds[a.number]             = 5'(1 << WRITE_COMMIT);
    wait_quiet(20000);
    slow_line.delete();
    slow_kinds.delete();

    if (!(b.data_acked_cycle >= 0 && b.data_acked_cycle < a.commit_acked_cycle)) begin
      fail($sformatf("S1: B's data was not acknowledged before A's commit (cycles %0d and %0d), so the case was not reached",
                     b.data_acked_cycle, a.commit_acked_cycle));
    end
    if (b.commit_presented_cycle <= a.commit_acked_cycle) begin
      fail($sformatf("S1: B's commit presented at cycle %0d, A's commit acknowledged at cycle %0d",
                     b.commit_presented_cycle, a.commit_acked_cycle));
    end
    check_end($sformatf("B's data acknowledged at cycle %0d, A's commit presented at %0d and acknowledged at %0d, B's commit presented at %0d, %0d crash checks",
                        b.data_acked_cycle, a.commit_presented_cycle, a.commit_acked_cycle, b.commit_presented_cycle,
                        crash_checks - crashes));
  endtask

  // S2: Z fills staging and waits on a slow fence, then A and a later B
  // that rewrites A's 4 KiB
  task automatic check_staging_order();
    sgw_chain_writer c;
    addr_t           first;
    addr_t           shared;
    addr_t           dsts [$];
    int unsigned     lens [$];
    sgw_txn          z;
    sgw_txn          b;

    check_begin("S2_staging_record_order");
    set_traffic(100, 100, 100, 1, 8, 4, 8);
    c      = new_chain();
    first  = c.position;
    dsts   = '{new_destination(4096, 0)};
    lens   = '{4096};
    c.transaction(new_source(4096, 0), 16'h5201, dsts, lens, 1'b0);
    shared = new_destination(4096, 0);
    dsts   = '{shared};
    c.transaction(new_source(4096, 0), 16'h5202, dsts, lens, 1'b0);
    c.transaction(new_source(4096, 0), 16'h5203, dsts, lens, 1'b1);
    issue(first, next_command_id());
    z = model.txns[model.txns.size() - 3];
    b = model.txns[model.txns.size() - 1];
    slow_kinds[z.number] = 5'(1 << WRITE_HEADER);
    wait_quiet(20000);
    slow_kinds.delete();
    check_final();
    check_end($sformatf("Z's commit acknowledged at cycle %0d, B's at cycle %0d", z.commit_acked_cycle, b.commit_acked_cycle));
  endtask

  // S6: T1 writes X and X+1, and T2 copies from them; then a transaction whose
  // source overlaps its own destination, and a source buffer that a later
  // transaction rewrites
  task automatic check_source_after_write();
    sgw_chain_writer c;
    addr_t           first;
    addr_t           written;
    addr_t           own;
    addr_t           reused;
    addr_t           dsts [$];
    int unsigned     lens [$];
    int              early;

    check_begin("S6_source_after_write");
    set_traffic(100, 100, 100, 1, 8, ACK_BOUND, ACK_BOUND);
    c       = new_chain();
    first   = c.position;
    written = new_destination(128, 0);
    dsts    = '{written};
    lens    = '{128};
    c.transaction(new_source(128, 0), 16'h5601, dsts, lens, 1'b0);
    dsts    = '{new_destination(200, 5)};
    lens    = '{100};
    c.transaction(written + 64'd20, 16'h5602, dsts, lens, 1'b0);
    own     = new_destination(512, 0);
    dsts    = '{own + 64'd16};
    lens    = '{300};
    c.transaction(own + 64'd80, 16'h5603, dsts, lens, 1'b0);

    // T4 copies from a buffer that the later T5 rewrites: T4 gets the old bytes
    reused  = new_source(128, 0);
    dsts    = '{new_destination(200, 9)};
    lens    = '{90};
    c.transaction(reused + 64'd10, 16'h5604, dsts, lens, 1'b0);
    dsts    = '{reused};
    lens    = '{128};
    c.transaction(new_source(128, 0), 16'h5605, dsts, lens, 1'b1);
    watch_line = written >> 6;
    watch_reads.delete();
    watch_writes.delete();
    issue(first, next_command_id());
    wait_quiet(20000);
    check_final();

    // Only T1's own old-line read of X may come before T1's write to X is accepted
    early = 0;
    foreach (watch_reads[i]) if (watch_writes.size() > 0 && watch_reads[i] <= watch_writes[0]) early++;
    if (watch_writes.size() != 1) fail($sformatf("S6: %0d data writes to line X, expected 1", watch_writes.size()));
    if (early != 1) fail($sformatf("S6: %0d reads of line X presented before T1's write to it was accepted (T1's old-line read only)", early));
    check_end($sformatf("T1's write to X accepted at cycle %0d, %0d reads of X in all, %0d of them before it",
                        watch_writes.size() > 0 ? watch_writes[0] : -1, watch_reads.size(), early));
    watch_line = '1;
  endtask

  task automatic test_overlap();
    sgw_txn a;
    sgw_txn b;
    int     crashes;
    link_pct      = 20;
    crash_every   = 1;
    crash_subset  = 1'b1;
    start_run(30.0);

    check_begin("O3_overlap_mid_line");
    crashes = crash_checks;
    set_traffic(100, 100, 100, 1, 4, 4, 8);
    overlap_pairs(1'b0);
    wait_quiet(60000);
    set_traffic(100, 90, 100, 8, 32, 30, 60);
    overlap_pairs(1'b1);
    wait_quiet(60000);
    set_traffic(60, 70, 50, 1, 32, 4, 60);
    overlap_pairs(1'b1);
    wait_quiet(60000);
    check_final();
    check_end($sformatf("%0d crash checks, one in every cycle", crash_checks - crashes));

    check_begin("L4_partial_line_shared");
    crashes = crash_checks;
    for (int round = 0; round < 3; round++) begin
      if (round == 0) set_traffic(100, 100, 100, 1, 4, 4, 8);
      if (round == 1) set_traffic(100, 90, 100, 8, 32, 30, 60);
      if (round == 2) set_traffic(60, 70, 50, 1, 32, 4, 60);
      shared_partial_lines(round != 0, a, b);
      wait_quiet(60000);
      $display("L4: round %0d, A committed at cycle %0d, B at cycle %0d, crash checks between them %0d",
               round, a.commit_acked_cycle, b.commit_acked_cycle, b.commit_acked_cycle - a.commit_acked_cycle);
    end
    check_final();
    check_end($sformatf("%0d crash checks", crash_checks - crashes));

    check_source_after_write();
    check_commit_order();
    check_staging_order();

    check_final();
    check_log_pointers();
    $display("overlap: %0d crash checks", crash_checks);
  endtask

  // ==========================================================================
  // errors: every descriptor check of section 3.3
  // ==========================================================================

  function automatic void small_txn(sgw_chain_writer c, bit [15:0] tag, bit last);
    addr_t       dsts [$];
    int unsigned lens [$];
    dsts = '{new_destination(200, 17)};
    lens = '{150};
    c.transaction(new_source(150, 21), tag, dsts, lens, last);
  endfunction

  // S4: T completes, then the log wraps over T's lines with transactions in
  // flight, and a power loss in every cycle leaves a random part of the later
  // log lines persistent
  task automatic check_log_reuse();
    sgw_chain_writer c;
    addr_t           first;
    addr_t           dsts [$];
    int unsigned     lens [$];
    int              crashes;
    string           wrap_detail;
    sgw_txn          slow;

    check_begin("S4_log_reuse_commit");
    program_log(LOG_BASE_RESET + 64'h4000, 24);
    crash_every  = 1;
    crash_subset = 1'b1;
    crashes      = crash_checks;
    set_traffic(100, 100, 100, 1, 8, 4, 60);
    c     = new_chain();
    first = c.position;
    dsts  = '{new_destination(64, 0) + 64'd8};
    lens  = '{40};
    c.transaction(new_source(40, 3), 16'h5401, dsts, lens, 1'b1);
    issue(first, next_command_id());
    wait_quiet(20000);
    reuse_position = last_commit_position;
    reuse_cycle    = -1;

    c     = new_chain();
    first = c.position;
    for (int t = 0; t < 8; t++) begin
      dsts = '{new_destination(256, 0) + 64'(rng.range(0, 63))};
      lens = '{rng.range(100, 192)};
      c.transaction(new_source(256, int'(rng.range(0, 63))), 16'(16'h5410 + t), dsts, lens, t == 7);
    end
    issue(first, next_command_id());
    wait_quiet(20000);
    check_final();
    check_log_pointers();
    if (reuse_cycle < 0) fail("S4: the log never wrapped over T's commit record");
    if (reuse_cycle >= 0 && !reuse_safe) fail("S4: T's commit record overwritten before a later commit record was acknowledged");
    wrap_detail = $sformatf("T's commit record at position %0d rewritten at cycle %0d", reuse_position, reuse_cycle);

    // Full log
    // T leaves only its commit record in 24 lines. U1 to U3 (3, 6 and 8 lines)
    // then leave 6 free, and the first record of V needs 7. It must wait for
    // the commit of U1, which the media model acknowledges at ACK_BOUND. Space
    // counted one line high lets V's header take T's commit record instead.
    program_log(LOG_BASE_RESET + 64'h6000, 24);
    set_traffic(100, 100, 100, 1, 8, 4, 8);
    c     = new_chain();
    first = c.position;
    dsts  = '{new_destination(64, 0) + 64'd8};
    lens  = '{40};
    c.transaction(new_source(40, 3), 16'h5420, dsts, lens, 1'b1);
    issue(first, next_command_id());
    wait_quiet(20000);
    reuse_position = last_commit_position;
    reuse_cycle    = -1;

    c     = new_chain();
    first = c.position;
    dsts  = '{new_destination(64, 0)};
    lens  = '{64};
    c.transaction(new_source(64, 0), 16'h5421, dsts, lens, 1'b0);
    dsts  = '{new_destination(256, 0)};
    lens  = '{256};
    c.transaction(new_source(256, 0), 16'h5422, dsts, lens, 1'b0);
    dsts  = '{new_destination(384, 0)};
    lens  = '{384};
    c.transaction(new_source(384, 0), 16'h5423, dsts, lens, 1'b0);
    dsts  = '{new_destination(384, 0), new_destination(64, 0)};
    lens  = '{384, 64};
    c.transaction(new_source(448, 0), 16'h5424, dsts, lens, 1'b1);
    issue(first, next_command_id());
    slow = model.txns[model.txns.size() - 4];
    slow_kinds[slow.number] = 5'((1 << WRITE_HEADER) | (1 << WRITE_DATA) | (1 << WRITE_COMMIT));
    wait_quiet(20000);
    slow_kinds.delete();
    check_final();
    check_log_pointers();
    if (reuse_cycle < 0) fail("S4: V never reached the line of T's commit record");
    if (reuse_cycle >= 0 && !reuse_safe) fail("S4: V took the line of T's commit record before U1's commit was acknowledged");
    check_end($sformatf("%s, and in a full log at cycle %0d, after U1's commit at cycle %0d, %0d crash checks",
                        wrap_detail, reuse_cycle, slow.commit_acked_cycle, crash_checks - crashes));
    reuse_position = -1;
    crash_every    = 0;
    crash_subset   = 1'b0;
  endtask

  // A 64 KiB transaction holds 1,040 log lines of an 1,100-line region, and
  // the 8 KiB one after it fits only once all of them are free again
  task automatic check_large_log_space();
    sgw_chain_writer c;
    addr_t           first;
    addr_t           dsts [$];
    int unsigned     lens [$];

    check_begin("log_space_large_transaction");
    program_log(LOG_BASE_RESET + 64'h8000, 1100);
    set_traffic(100, 100, 100, 1, 8, 4, 30);
    c     = new_chain();
    first = c.position;
    dsts  = '{new_destination(65536, 0)};
    lens  = '{65536};
    c.transaction(new_source(65536, 0), 16'h5501, dsts, lens, 1'b0);
    dsts  = '{new_destination(8192, 0)};
    lens  = '{8192};
    c.transaction(new_source(8192, 0), 16'h5502, dsts, lens, 1'b1);
    issue(first, next_command_id());
    wait_quiet(40000);
    check_final();
    check_log_pointers();
    check_end($sformatf("log bound %0d and %0d in 1,100 lines, both completed", log_bound(65536, 1), log_bound(8192, 1)));
    set_traffic(90, 90, 80, 1, 32, 4, 60);
  endtask

  // Chain that starts on a line, without links or noise in ignored fields
  function automatic sgw_chain_writer plain_chain();
    sgw_chain_writer c;
    c              = new_chain();
    c.position     = c.position & ~64'h3F;
    c.link_percent = 0;
    c.noisy        = 1'b0;
    return c;
  endfunction

  function automatic bit [63:0] completion_word(bit [15:0] tag, bit [15:0] command_id, int status, bit last);
    return {27'h0, last, 4'(status), command_id, tag};
  endfunction

  function automatic int lines_read(addr_t start, int bytes);
    int count;
    count = 0;
    for (addr_t x = start >> 6; x <= (start + 64'(bytes) - 1) >> 6; x++) begin
      if (last_return.exists(x)) count++;
    end
    return count;
  endfunction

  // The chain at wrap_chain must end in one STATUS 1 completion for COMMAND_ID
  // 0x5A5A and TAG 0x1234, without a write. The plain command queued behind it
  // is walked as usual and makes every write seen. A transaction after the
  // failing one in its chain (skipped_source, 0 for none) is never read.
  task automatic length_sum_case(input string name, input addr_t wrap_chain, input addr_t skipped_source,
                                 input addr_t skipped_destination);
    sgw_chain_writer c;
    addr_t           plain;
    addr_t           dsts [$];
    int unsigned     lens [$];
    bit [15:0]       command_id;
    int              lines;
    int              first_txn;
    int              first_taken;
    int              saved_limit;
    longint          start_writes [5];
    longint          written [5];
    bit [63:0]       expected [$];
    bit [63:0]       taken [$];
    bit [31:0]       status;
    string           shown;
    int              skipped_lines;

    check_begin(name);
    c     = plain_chain();
    plain = c.position;
    dsts  = '{new_destination(200, 17)};
    lens  = '{150};
    c.transaction(new_source(150, 21), 16'h5A5B, dsts, lens, 1'b1);
    lines      = int'(((dsts[0] + 149) >> 6) - (dsts[0] >> 6)) + 1;
    command_id = next_command_id();
    expected   = '{64'h0000_0011_5A5A_1234, completion_word(16'h5A5B, command_id, STATUS_OK, 1'b1)};

    first_txn    = model.txns.size();
    first_taken  = completions_taken.size();
    start_writes = kind_writes;
    issue(wrap_chain, 16'h5A5A);
    issue(plain, command_id);
    if (model.txns.size() != first_txn + 2 || model.txns[first_txn].status != STATUS_DESCRIPTOR ||
        !model.txns[first_txn].end_flag) begin
      fail($sformatf("%s: the model gives status %0d and END %0d, %0d transactions for the two commands",
                     name, model.txns[first_txn].status, model.txns[first_txn].end_flag,
                     model.txns.size() - first_txn));
    end

    // The bench's own progress check is held off until the outcome is
    // printed, since on a stall it would end the run first
    saved_limit    = progress_limit;
    progress_limit = 0;
    while (!(completions_taken.size() >= first_taken + 2 && tag_owner.size() == 0 && read_queue.size() == 0) &&
           cycle - last_progress < 2000) begin
      @(posedge clk);
    end
    wait_cycles(64);

    // Completions at the pins
    shown = "";
    for (int k = first_taken; k < completions_taken.size(); k++) begin
      taken.push_back(completions_taken[k]);
      shown = {shown, $sformatf(" %h", completions_taken[k])};
    end
    if (taken.size() == 0) shown = " none";
    if (taken != expected) begin
      reg_read(REG_STATUS, status);
      shown = {shown, $sformatf(" (STATUS register %h)", status)};
      fail($sformatf("%s: completions%s, expected %h %h", name, shown, expected[0], expected[1]));
    end

    // Writes and reads at the pins
    foreach (written[k]) written[k] = kind_writes[k] - start_writes[k];
    if (written[WRITE_OLD] != lines || written[WRITE_HEADER] != 1 || written[WRITE_DATA] != lines ||
        written[WRITE_COMMIT] != 1 || written[WRITE_UNKNOWN] != 0) begin
      fail($sformatf("%s: writes beyond the plain command's own (%0d log lines, 1 header, %0d data lines, 1 commit record)",
                     name, lines, lines));
    end
    shown = {shown, $sformatf("; written: log lines %0d, headers %0d, data lines %0d, commit records %0d",
                              written[WRITE_OLD], written[WRITE_HEADER], written[WRITE_DATA], written[WRITE_COMMIT])};
    if (skipped_source != 0) begin
      skipped_lines = lines_read(skipped_source, 150) + lines_read(skipped_destination, 150);
      if (skipped_lines != 0) fail($sformatf("%s: the transaction after the failing one is read", name));
      shown = {shown, $sformatf("; lines of the next transaction in the chain read: %0d", skipped_lines)};
    end

    check_end($sformatf("completions%s", shown));
    progress_limit = saved_limit;
    wait_quiet(20000);
  endtask

  // Segment lengths of 2^32-1 bytes whose sum equals the head LENGTH modulo
  // 2^33. The chain that ends in one transaction goes last, because a walker
  // that misses it runs into a full log and stalls.
  task automatic check_length_sum_wrap();
    sgw_chain_writer c;
    addr_t           chain;
    addr_t           source;
    addr_t           dsts [$];
    int unsigned     lens [$];

    set_traffic(90, 90, 80, 1, 4, 4, ACK_BOUND);

    // Head LAST 0, sum 2^33 + 2^32 - 3, and a transaction after it
    c     = plain_chain();
    chain = c.position;
    c.put(make_head(new_source(64, 0), 32'hFFFF_FFFD, 16'h1234, 3, 1'b0));
    for (int j = 0; j < 3; j++) c.put(make_segment(new_destination(64, 0), 32'hFFFF_FFFF, j == 2));
    dsts   = '{new_destination(200, 17)};
    lens   = '{150};
    source = new_source(150, 21);
    c.transaction(source, 16'h5A5C, dsts, lens, 1'b1);
    length_sum_case("length_sum_wrap_mid_chain", chain, source, dsts[0]);

    // Head LAST 1 and LENGTH 4, sum 2^33 + 4
    c     = plain_chain();
    chain = c.position;
    c.put(make_head(new_source(64, 0), 32'd4, 16'h1234, 3, 1'b1));
    c.put(make_segment(new_destination(64, 0), 32'hFFFF_FFFF, 1'b0));
    c.put(make_segment(new_destination(64, 0), 32'hFFFF_FFFF, 1'b0));
    c.put(make_segment(new_destination(64, 0), 32'd6, 1'b1));
    length_sum_case("length_sum_wrap_last_transaction", chain, 0, 0);

    set_traffic(90, 90, 80, 1, 32, 4, 60);
  endtask

  task automatic test_errors();
    sgw_chain_writer c;
    addr_t           chains [$];
    longint          first_writes;
    addr_t           source;
    addr_t           dsts [$];
    int unsigned     lens [$];

    link_pct      = 25;
    set_traffic(90, 90, 80, 1, 32, 4, 60);
    start_run(30.0);
    check_length_sum_wrap();
    check_log_reuse();
    check_large_log_space();
    program_log(LOG_BASE_RESET, 1024);

    // A 64 KiB transaction in a 1,024-line region: STATUS 2, and the chain goes on
    check_begin("L5_log_bound_error");
    c = new_chain();
    chains.push_back(c.position);
    small_txn(c, 16'h0C01, 1'b0);
    dsts = '{new_destination(65536, 0)};
    lens = '{65536};
    c.transaction(new_source(65536, 0), 16'h0C02, dsts, lens, 1'b0);
    small_txn(c, 16'h0C03, 1'b0);
    // Head COUNT 0 ends the chain; what follows is not used
    c.put(make_head(new_source(64, 0), 64, 16'h0C04, 0, 1'b0));
    small_txn(c, 16'h0C05, 1'b1);
    first_writes = writes_total;
    issue(chains[0], next_command_id());
    wait_quiet(20000);
    if (model.txns[model.txns.size() - 3].status != STATUS_LOG_SIZE) fail("L5: the model gives no STATUS 2");
    check_end($sformatf("the 64 KiB transaction got its STATUS 2 completion in order, %0d media writes for the two small ones",
                        writes_total - first_writes));

    // KIND 3 where a head is expected
    c = new_chain();
    chains.push_back(c.position);
    c.put(make_descriptor(new_source(64, 0), 64, 16'h0C06, KIND_RESERVED, 1'b0, 5'd1));

    // A segment where a head is expected
    c = new_chain();
    chains.push_back(c.position);
    c.put(make_segment(new_destination(64, 0), 64, 1'b1));

    // A head where a segment is expected
    c = new_chain();
    chains.push_back(c.position);
    small_txn(c, 16'h0C07, 1'b0);
    c.put(make_head(new_source(64, 0), 128, 16'h0C08, 2, 1'b0));
    c.put(make_segment(new_destination(64, 0), 64, 1'b0));
    c.put(make_head(new_source(64, 0), 64, 16'h0C09, 1, 1'b1));

    // COUNT above 16
    c = new_chain();
    chains.push_back(c.position);
    c.put(make_head(new_source(64, 0), 64, 16'h0C0A, 17, 1'b1));

    // Head LENGTH 0
    c = new_chain();
    chains.push_back(c.position);
    c.put(make_head(new_source(64, 0), 0, 16'h0C0B, 1, 1'b1));
    c.put(make_segment(new_destination(64, 0), 64, 1'b1));

    // Segment LENGTH 0
    c = new_chain();
    chains.push_back(c.position);
    c.put(make_head(new_source(64, 0), 64, 16'h0C0C, 2, 1'b1));
    c.put(make_segment(new_destination(64, 0), 64, 1'b0));
    c.put(make_segment(new_destination(64, 0), 0, 1'b1));

    // LAST on a segment that is not the last
    c = new_chain();
    chains.push_back(c.position);
    c.put(make_head(new_source(64, 0), 128, 16'h0C0D, 2, 1'b1));
    c.put(make_segment(new_destination(64, 0), 64, 1'b1));
    c.put(make_segment(new_destination(64, 0), 64, 1'b1));

    // No LAST on the last segment
    c = new_chain();
    chains.push_back(c.position);
    c.put(make_head(new_source(64, 0), 128, 16'h0C0E, 2, 1'b1));
    c.put(make_segment(new_destination(64, 0), 64, 1'b0));
    c.put(make_segment(new_destination(64, 0), 64, 1'b0));

    // Lengths that add up to less, and to more, than the head LENGTH
    c = new_chain();
    chains.push_back(c.position);
    c.put(make_head(new_source(200, 0), 200, 16'h0C0F, 2, 1'b1));
    c.put(make_segment(new_destination(64, 0), 64, 1'b0));
    c.put(make_segment(new_destination(64, 0), 64, 1'b1));
    c = new_chain();
    chains.push_back(c.position);
    c.put(make_head(new_source(200, 0), 100, 16'h0C10, 2, 1'b1));
    c.put(make_segment(new_destination(64, 0), 64, 1'b0));
    c.put(make_segment(new_destination(64, 0), 64, 1'b1));

    // KIND 3 where a segment is expected
    c = new_chain();
    chains.push_back(c.position);
    c.put(make_head(new_source(64, 0), 64, 16'h0C11, 1, 1'b1));
    c.put(make_descriptor(new_destination(64, 0), 64, 16'h0, KIND_RESERVED, 1'b1, 5'd0));

    // A descriptor error takes precedence over the log bound
    c = new_chain();
    chains.push_back(c.position);
    c.put(make_head(new_source(65536, 0), 65536, 16'h0C12, 1, 1'b1));
    c.put(make_segment(new_destination(65536, 0), 65536, 1'b0));

    // The log bound at its limit: B = 1023 passes, B = 1024 gets STATUS 2 as the last
    c = new_chain();
    chains.push_back(c.position);
    dsts = '{new_destination(64320, 0)};
    lens = '{64319};
    c.transaction(new_source(64319, 0), 16'h0C13, dsts, lens, 1'b0);
    dsts = '{new_destination(64320, 0)};
    lens = '{64320};
    c.transaction(new_source(64320, 0), 16'h0C14, dsts, lens, 1'b1);

    foreach (chains[m]) if (m > 0) issue(chains[m], next_command_id());
    wait_quiet(150000);
    check_final();
    check_log_pointers();
    reg_expect(REG_DONE_COUNT, 32'hFFFF_FFFF, 32'(done_count), "DONE_COUNT");
    reg_expect(REG_ERROR_COUNT, 32'hFFFF_FFFF, 32'(error_count), "ERROR_COUNT");
    $display("errors: %0d OK and %0d error completions", done_count, error_count);
  endtask

  // ==========================================================================
  // latency: the 6-cycle rule of section 7
  // ==========================================================================

  task automatic test_latency();
    int round_trips [4];
    int sizes [2];
    round_trips     = '{4, 12, 30, 60};
    sizes           = '{64, 1024};
    latency_rule_on = 1'b1;
    link_pct        = 0;
    start_run(30.0);
    check_begin("O5_ack_to_write_latency");

    foreach (round_trips[r]) begin
      foreach (sizes[s]) begin
        for (int n = 0; n < 2; n++) begin
          sgw_chain_writer c;
          addr_t           first;
          addr_t           dsts [$];
          int unsigned     lens [$];
          set_traffic(100, 100, 100, 2, 8, round_trips[r], round_trips[r]);
          c     = new_chain();
          first = c.position;
          dsts  = '{new_destination(sizes[s], 0)};
          lens  = '{sizes[s]};
          c.transaction(new_source(sizes[s], 0), 16'(rng.next()), dsts, lens, 1'b1);
          issue(first, next_command_id());
          wait_quiet(20000);
        end
      end
    end
    check_final();
    if (latency_checks < model.records.size() / 2) begin
      fail($sformatf("latency rule applied to only %0d of %0d records", latency_checks, model.records.size()));
    end
    check_end($sformatf("rule asserted on %0d of %0d records, worst %0d cycles, round trips 4 to 60 cycles",
                        latency_checks, model.records.size(), latency_worst));
  endtask

  // ==========================================================================
  // tags: a 4 KiB record needs more writes than there are tags
  // ==========================================================================

  task automatic test_tags();
    longint start;
    longint acks_before;
    progress_limit = 400;
    set_traffic(100, 100, 100, 4, 32, ACK_BOUND, ACK_BOUND);
    start_run(30.0);

    for (int phase = 0; phase < 2; phase++) begin
      sgw_chain_writer c;
      addr_t           first;
      addr_t           dsts [$];
      int unsigned     lens [$];
      c     = new_chain();
      first = c.position;
      dsts  = '{new_destination(4096, 0)};
      lens  = '{4096};
      c.transaction(new_source(4096, 0), 16'(16'h0D00 + phase), dsts, lens, 1'b1);
      start = writes_total;
      if (phase == 0) check_begin("O1_tag_pool_deadlock");
      else check_begin("L3_flush_after_acceptance");
      issue(first, next_command_id());
      if (phase == 1) begin
        // mw_ready low for 200 cycles while acknowledges arrive
        while (writes_total < start + 40) @(posedge clk);
        mw_low_cycles = 200;
        acks_before   = acks_total;
        wait_cycles(200);
        if (acks_total - acks_before < 20) fail("tags: too few acknowledges while mw_ready was low");
      end
      wait_quiet(20000);
      check_end($sformatf("one 4 KiB transaction, %0d writes on %0d tags%s", writes_total - start, write_tags,
                          phase == 1 ? $sformatf(", %0d acknowledges while mw_ready was low", acks_total - acks_before) : ""));
    end
    check_final();
    check_log_pointers();
    $display("tags: WRITE_TAGS %0d", write_tags);
  endtask

  // ==========================================================================
  // reset_clk: rst_n alone in mid-traffic
  // ==========================================================================

  task automatic traffic_commands(input int commands, input int per_command, input int max_bytes);
    for (int m = 0; m < commands; m++) begin
      sgw_chain_writer c;
      addr_t           first;
      addr_t           base;
      c     = new_chain();
      first = c.position;
      base  = new_destination(16384, 0);
      for (int t = 0; t < per_command; t++) random_txn(c, base, 16384, 3, max_bytes, t == per_command - 1);
      issue(first, next_command_id());
    end
  endtask

  // After rst_n: the first AHB access, then a command in the first cycle after the drain
  task automatic after_clk_reset(input longint release_cycle);
    bit [31:0] status;
    int        result;
    while (clk_edges < release_cycle + RELEASE_EDGES) @(posedge clk);
    #(INPUT_HOLD_NS);
    ahb_transfer(REG_STATUS, 1'b0, 3'd2, 32'h0, status, result);
    if (result != AHB_OKAY) fail($sformatf("first access after rst_n: response %0d", result));
    if (!status[2]) fail($sformatf("STATUS %h in the first access after rst_n, expected DRAIN", status));
    reg_expect(REG_TRACE_MASK, 32'hFFFF_FFFF, 32'h0, "TRACE_MASK after rst_n");
    reg_expect(REG_TRACE_POST, 32'hFFFF_FFFF, 32'h0, "TRACE_POST after rst_n (a write cut by the reset)");
    while (!epoch_valid) @(posedge clk);
    traffic_commands(1, 3, 600);
    while (cmd_accept_cycle < release_cycle) begin
      @(posedge clk);
      if (cycle > release_cycle + DRAIN_CYCLES + 20) begin
        fail("no command accepted after the drain window");
        break;
      end
    end
    if (cmd_accept_cycle > release_cycle + DRAIN_CYCLES + RELEASE_EDGES + 4) begin
      fail($sformatf("first command accepted %0d cycles after rst_n release", cmd_accept_cycle - release_cycle));
    end
    reg_expect(REG_STATUS, 32'h4, 32'h0, "STATUS.DRAIN after the drain window");
    wait_quiet(60000);
    check_final();
  endtask

  task automatic clk_reset_pulse(input real hold_ns, output longint release_cycle);
    rst_n = 1'b0;
    #(hold_ns);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic test_reset_clk();
    longint    release_cycle;
    longint    seen;
    bit [31:0] data;
    int        result;
    longint    reset_cycle;
    stale_ack_pct = 3;
    link_pct      = 20;
    set_traffic(90, 80, 90, 1, 32, 4, 60);
    start_run(30.0);

    // A: one cycle after an accepted log write, with an AHB write in flight
    check_begin("L1_stale_tag_after_reset");
    drain_acks = 0;
    reg_write(REG_TRACE_MASK, 32'h1234_5678);
    traffic_commands(2, 4, 1500);
    seen = last_log_accept;
    forever begin
      @(posedge clk);
      #0.1;
      if (last_log_accept == cycle && last_log_accept != seen) break;
    end
    fork
      ahb_access(REG_TRACE_POST, 1'b1, 3'd2, 32'h55, data, result);
      begin
        @(posedge clk);
        #0.2;
        reset_cycle = cycle;
        clk_reset_pulse(30.0, release_cycle);
      end
    join
    // The write started at most one hclk cycle before rst_n fell, so the clk side
    // cannot have served it.
    if (result != AHB_ERROR) fail($sformatf("AHB write in flight at rst_n: response %0d, expected ERROR", result));
    after_clk_reset(release_cycle);

    // B: in the cycle in which a log write is accepted (the flush cannot follow)
    traffic_commands(2, 4, 1500);
    stale_ack_pct = 0;
    mw_ready_pct  = 0;
    while (!(mw_pending && presented != null && presented.kind == WRITE_OLD)) @(posedge clk);
    #0.1;
    mw_ready_pct = 100;
    @(posedge clk);
    #(period_ns - 0.2);
    clk_reset_pulse(25.0, release_cycle);
    set_traffic(90, 80, 90, 1, 32, 4, 60);
    stale_ack_pct = 3;
    after_clk_reset(release_cycle);
    check_end($sformatf("two resets after accepted log writes, %0d acknowledges in the drain windows", drain_acks));

    // C: during data writes, with an AHB read in flight
    check_begin("L2_register_reset_domains");
    traffic_commands(2, 4, 2000);
    seen = writes_total;
    while (writes_total < seen + 150) @(posedge clk);
    fork
      begin
        ahb_access(REG_ID, 1'b0, 3'd2, 32'h0, data, result);
        if (result == AHB_OKAY && data != ID_VALUE) fail($sformatf("ID read across rst_n returned %h", data));
      end
      begin
        repeat (3) @(posedge hclk);
        #0.7;
        clk_reset_pulse(40.0, release_cycle);
      end
    join
    after_clk_reset(release_cycle);
    check_end($sformatf("rst_n alone with an AHB read in flight, which ended with response %0d", result));

    // D: rst_n at several phases of the clk cycle during a burst of media writes
    check_reset_alignment();

    // E: rst_n released at several phases of the clk cycle
    check_release_edges();
    check_log_pointers();
  endtask

  // The logic leaves reset at the fifth clk edge after rst_n rises, so pf_flush
  // shows first in the cycle after that edge, and cmd_ready stays 0 for the
  // DRAIN_CYCLES cycles that follow it. Each release is kept clear of an edge.
  task automatic check_release_edges();
    real    phases [4];
    longint release_cycle;
    longint start;
    check_begin("reset_release_edges");
    phases = '{0.1, 0.35, 0.6, 0.85};
    foreach (phases[j]) begin
      traffic_commands(1, 3, 3000);
      start = writes_total;
      while (writes_total < start + 10 + 5 * j && !quiet()) @(posedge clk);
      #(INPUT_HOLD_NS);
      rst_n = 1'b0;
      repeat (22) @(posedge clk);
      #(phases[j] * period_ns);
      rst_n         = 1'b1;
      release_cycle = cycle;
      after_clk_reset(release_cycle);

      if (!release_clear) begin
        fail($sformatf("rst_n released %0.3f ns after a clk edge, too near an edge", release_phase_ns));
      end
      if (release_flush_edge != RELEASE_EDGES + 1) begin
        fail($sformatf("rst_n released %0.3f ns after a clk edge: first pf_flush seen at edge %0d, expected edge %0d",
                       release_phase_ns, release_flush_edge, RELEASE_EDGES + 1));
      end
      if (release_ready_edge <= RELEASE_EDGES + DRAIN_CYCLES) begin
        fail($sformatf("rst_n released %0.3f ns after a clk edge: cmd_ready seen at edge %0d, inside the drain window",
                       release_phase_ns, release_ready_edge));
      end
      $display("reset_release_edges: released %0.3f ns after a clk edge, first pf_flush seen at edge %0d, first cmd_ready at edge %0d",
               release_phase_ns, release_flush_edge, release_ready_edge);
    end
    check_end($sformatf("rst_n released at four phases of the clk cycle, pf_flush in the cycle after edge %0d each time",
                        RELEASE_EDGES));
  endtask

  // S3: the reset reaches every flip-flop on one edge, so no write is presented
  // with a partly reset address, tag or byte enables. Odd phases hold a write
  // with mw_ready low as the pin falls.
  task automatic check_reset_alignment();
    real    phases [5];
    longint release_cycle;
    longint start;
    check_begin("S3_reset_assert_alignment");
    phases = '{0.05, 0.3, 0.5, 0.7, 0.95};
    foreach (phases[j]) begin
      bit held;
      held = j % 2 == 1;
      set_traffic(70, 90, 90, 1, 16, 4, 40);
      traffic_commands(1, 2, 4096);
      start = writes_total;
      while (writes_total < start + 12 + 5 * j) @(posedge clk);
      if (held) begin
        #(INPUT_HOLD_NS);
        mw_ready_pct = 0;
        while (!mw_pending) @(posedge clk);
      end
      @(posedge clk);
      #(phases[j] * period_ns);
      clk_reset_pulse(25.0, release_cycle);
      $display("S3: rst_n fell %0.0f ps after a clk edge, write held %0d: last write accepted on edge %0d (0 for none), outputs quiet from edge %0d",
               1000.0 * phases[j] * period_ns, held, reset_write_edge, reset_quiet_edge);
      set_traffic(90, 80, 90, 1, 32, 4, 60);
      after_clk_reset(release_cycle);
    end
    check_end("rst_n at five phases of the clk cycle, two of them with a write held by mw_ready");
  endtask

  // ==========================================================================
  // reset_hclk: hresetn alone in each cycle of a register handshake
  // ==========================================================================

  // The slave takes its first address phase at the fifth hclk edge after
  // hresetn rises, so this returns just after the fourth.
  task automatic release_hresetn();
    longint release_edge;
    hresetn      = 1'b1;
    release_edge = hclk_edges;
    while (hclk_edges < release_edge + RELEASE_EDGES - 1) @(posedge hclk);
    #(INPUT_HOLD_NS);
  endtask

  task automatic test_reset_hclk();
    bit [31:0] mask_value;
    bit [31:0] data;
    bit [31:0] value;
    int        result;
    int        first_result;
    set_traffic(80, 80, 80, 1, 32, 4, 60);
    start_run(30.0);
    reg_write(REG_TRACE_MASK, 32'h0F0F_0F0F);
    mask_value = 32'h0F0F_0F0F;
    traffic_commands(3, 5, 1200);
    check_begin("L2_register_reset_domains");

    for (int offset = 0; offset < 10; offset++) begin
      for (int parity = 0; parity < 2; parity++) begin
        bit cut_write;
        bit [31:0] match_value;
        cut_write = (offset % 2) == 0;
        for (int n = 0; n < 2 + parity; n++) reg_write(REG_TRACE_MATCH, 32'(rng.next()));
        value = 32'(rng.next());
        fork
          ahb_access(cut_write ? REG_TRACE_MASK : REG_ID, cut_write, 3'd2, value, data, result);
          begin
            @(posedge hclk);
            repeat (offset) @(posedge hclk);
            #0.4 hresetn = 1'b0;
          end
        join
        if (!cut_write && result == AHB_OKAY && data != ID_VALUE) fail($sformatf("ID read returned %h", data));
        #(20.0 + 0.1 * offset);
        release_hresetn();

        // First access after the reset, in its first cycle
        ahb_transfer(REG_TRACE_MASK, 1'b0, 3'd2, 32'h0, data, first_result);
        if (first_result != AHB_OKAY) fail($sformatf("first access after hresetn: response %0d", first_result));
        if (cut_write && result == AHB_OKAY && data != value) begin
          fail($sformatf("TRACE_MASK %h after a completed write of %h", data, value));
        end else if (cut_write && result == AHB_CUT && data != value && data != mask_value) begin
          fail($sformatf("TRACE_MASK %h after a write of %h cut by hresetn (was %h)", data, value, mask_value));
        end else if (!cut_write && data != mask_value) begin
          fail($sformatf("first read after hresetn: TRACE_MASK %h, expected %h", data, mask_value));
        end
        mask_value = data;
        match_value = 32'(rng.next());
        reg_write(REG_TRACE_MATCH, match_value);
        reg_expect(REG_TRACE_MATCH, 32'hFFFF_FFFF, match_value, "TRACE_MATCH after hresetn");
        repeat (30) @(posedge hclk);
        reg_expect(REG_TRACE_MASK, 32'hFFFF_FFFF, mask_value, "TRACE_MASK later (a cut write executed late)");
      end
    end
    wait_quiet(60000);
    check_final();
    check_log_pointers();
    check_end("hresetn alone in each of 10 hclk cycles of a register access, after odd and even write counts, with traffic running");

    check_hreset_release_edges();
  endtask

  // Transfers are pipelined at hclk edges 4 and 5 after hresetn rises. The
  // slave is still in reset at edge 4, so that transfer is ignored and its data
  // phase ends at edge 5 with OKAY and no wait state, while the transfer of
  // edge 5 is served. Read data of the ignored read is not specified and is not
  // checked. Each release is kept clear of an edge, which rules out the later
  // sixth edge.
  task automatic check_hreset_release_edges();
    real       phases [4];
    longint    release_edge;
    realtime   release_phase;
    bit [31:0] mask_value;
    bit [31:0] match_value;
    bit        write_pair;
    string     pair_name;
    int        waits;
    check_begin("hreset_release_edges");
    phases = '{0.1, 0.35, 0.6, 0.85};
    foreach (phases[j]) begin
      for (int kind = 0; kind < 2; kind++) begin
        write_pair  = kind == 0;
        pair_name   = "writes";
        if (!write_pair) pair_name = "reads";
        mask_value  = 32'(rng.next()) | 32'h1;
        match_value = 32'(rng.next());
        reg_write(REG_TRACE_MASK, mask_value);
        reg_write(REG_TRACE_MATCH, match_value);

        // Reset for 10 hclk cycles
        @(posedge hclk);
        #(INPUT_HOLD_NS);
        hresetn = 1'b0;
        repeat (10) @(posedge hclk);
        #(phases[j] * HCLK_PERIOD_NS);
        hresetn       = 1'b1;
        release_edge  = hclk_edges;
        release_phase = $realtime - hclk_rise_ns;
        if (release_phase < EDGE_MARGIN_NS || release_phase > HCLK_PERIOD_NS - EDGE_MARGIN_NS) begin
          fail($sformatf("hresetn released %0.3f ns after an hclk edge, too near an edge", release_phase));
        end

        // Edge 4: write of TRACE_MASK or read of ID
        while (hclk_edges < release_edge + RELEASE_EDGES - 2) @(posedge hclk);
        #(INPUT_HOLD_NS);
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hsize  = 3'd2;
        ahb_hwrite = write_pair;
        ahb_haddr  = write_pair ? REG_TRACE_MASK : REG_ID;
        @(posedge hclk);

        // Edge 5: write of TRACE_MATCH or read of TRACE_MASK
        #(INPUT_HOLD_NS);
        ahb_hwdata = ~mask_value;
        ahb_haddr  = write_pair ? REG_TRACE_MATCH : REG_TRACE_MASK;
        @(posedge hclk);
        if (ahb_pins.hreadyout !== 1'b1 || ahb_pins.hresp !== 1'b0) begin
          fail($sformatf("hresetn released %0.3f ns after an hclk edge: transfer of edge %0d ends with hreadyout %b hresp %b, expected 1 and 0",
                         release_phase, RELEASE_EDGES - 1, ahb_pins.hreadyout, ahb_pins.hresp));
        end

        // Data phase of the edge 5 transfer
        #(INPUT_HOLD_NS);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = ~match_value;
        waits      = 0;
        do begin
          @(posedge hclk);
          waits++;
          if (ahb_pins.hresp !== 1'b0) begin
            fail($sformatf("hresetn released %0.3f ns after an hclk edge: ERROR on the transfer of edge %0d",
                           release_phase, RELEASE_EDGES));
            break;
          end
        end while (ahb_pins.hreadyout !== 1'b1 && waits < 1000);
        if (ahb_pins.hreadyout !== 1'b1) fail("transfer of the first edge after hresetn gets no response");
        if (!write_pair && ahb_pins.hrdata !== mask_value) begin
          fail($sformatf("hresetn released %0.3f ns after an hclk edge: read of edge %0d returned %h, TRACE_MASK holds %h",
                         release_phase, RELEASE_EDGES, ahb_pins.hrdata, mask_value));
        end

        reg_expect(REG_TRACE_MASK, 32'hFFFF_FFFF, mask_value,
                   $sformatf("TRACE_MASK after %s at edges 4 and 5 after hresetn", pair_name));
        reg_expect(REG_TRACE_MATCH, 32'hFFFF_FFFF, write_pair ? ~match_value : match_value,
                   $sformatf("TRACE_MATCH after %s at edges 4 and 5 after hresetn", pair_name));
        $display("hreset_release_edges: released %0.3f ns after an hclk edge, %s, edge %0d transfer ended %0d edges later",
                 release_phase, pair_name, RELEASE_EDGES, waits);
      end
    end
    check_end($sformatf("hresetn released at four phases of the hclk cycle, writes and reads at edges %0d and %0d",
                        RELEASE_EDGES - 1, RELEASE_EDGES));
  endtask

  // ==========================================================================
  // reset_min: both resets at their minimum length, alone and together
  // ==========================================================================

  task automatic test_reset_min();
    real       minimum_ns;
    bit [31:0] mask_value;
    bit [31:0] data;
    bit [31:0] value;
    int        result;
    int        first_result;
    longint    release_clk_edge;
    longint    release_hclk_edge;
    minimum_ns = 20.0;
    set_traffic(90, 90, 90, 1, 16, 4, 30);
    start_run(minimum_ns);
    traffic_commands(1, 2, 400);
    wait_quiet(20000);
    check_final();
    mask_value = 0;

    // Each kind of reset in each hclk cycle of a register access, at the
    // minimum length: rst_n alone, hresetn alone, both
    check_begin("reset_minimum_length");
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 10; offset++) begin
        bit clk_side;
        bit hclk_side;
        clk_side  = kind != 1;
        hclk_side = kind != 0;
        if (clk_side) traffic_commands(1, 2, 800);
        value = 32'(rng.next());
        fork
          ahb_access(REG_TRACE_MASK, 1'b1, 3'd2, value, data, result);
          begin
            @(posedge hclk);
            repeat (offset) @(posedge hclk);
            #(0.23 * offset + 0.2);
            if (clk_side) rst_n = 1'b0;
            if (hclk_side) hresetn = 1'b0;
            #(minimum_ns);
            rst_n             = 1'b1;
            hresetn           = 1'b1;
            release_clk_edge  = clk_edges;
            release_hclk_edge = hclk_edges;
          end
        join

        // First access after the reset, in its first cycle: the fifth hclk edge
        // after hresetn, or the first hclk edge after the clk domain leaves reset
        if (hclk_side) begin
          while (hclk_edges < release_hclk_edge + RELEASE_EDGES - 1) @(posedge hclk);
        end else begin
          while (clk_edges < release_clk_edge + RELEASE_EDGES) @(posedge clk);
        end
        #(INPUT_HOLD_NS);
        ahb_transfer(REG_TRACE_MASK, 1'b0, 3'd2, 32'h0, data, first_result);
        if (first_result != AHB_OKAY) fail($sformatf("first access after the reset (kind %0d): response %0d", kind, first_result));
        if (clk_side) begin
          if (data != 0) fail($sformatf("TRACE_MASK %h after rst_n, expected the reset value", data));
        end else if (result == AHB_OKAY && data != value) begin
          fail($sformatf("TRACE_MASK %h after a completed write of %h", data, value));
        end else if (data != value && data != mask_value) begin
          fail($sformatf("TRACE_MASK %h after a cut write of %h (was %h)", data, value, mask_value));
        end
        mask_value = data;
        if (clk_side) begin
          while (!epoch_valid) @(posedge clk);
          traffic_commands(1, 1, 300);
        end
        wait_quiet(20000);
        check_final();
      end
    end
    check_log_pointers();
    check_end($sformatf("rst_n, hresetn and both for %0.0f ns in each of 10 hclk cycles of a register access, first access in the first cycle after each",
                        minimum_ns));
  endtask

  // ==========================================================================
  // registers: section 9 register map and the section 10 trace
  // ==========================================================================

  function automatic bit trace_word_ok(logic [127:0] word, logic [127:0] event_word, int source);
    if (source == 0) begin
      if (word[0] !== event_word[0] || word[66] !== event_word[66] || word[67] !== event_word[67]) return 1'b0;
      if (event_word[0] && word[65:1] !== event_word[65:1]) return 1'b0;
      if (event_word[67] && word[74:68] !== event_word[74:68]) return 1'b0;
      return word[127:75] == 0;
    end
    if (word[0] !== event_word[0] || word[65] !== event_word[65]) return 1'b0;
    if (event_word[0] && word[64:1] !== event_word[64:1]) return 1'b0;
    if (event_word[65] && word[71:66] !== event_word[71:66]) return 1'b0;
    return word[127:72] == 0;
  endfunction

  task automatic trace_capture(input int source, input bit [31:0] mask, input bit [31:0] match, input int post);
    bit [31:0]    status;
    bit [31:0]    data;
    int           written;
    int           trigger;
    logic [127:0] words [$];
    longint       armed_cycle;
    int           alignments;
    bit           found;

    reg_write(REG_TRACE_MASK, mask);
    reg_write(REG_TRACE_MATCH, match);
    reg_write(REG_TRACE_POST, 32'(post));
    reg_write(REG_TRACE_CTRL, 32'h10 | 32'(source));
    armed_cycle = cycle;
    reg_expect(REG_TRACE_CTRL, 32'h17, 32'h10 | 32'(source), "TRACE_CTRL while armed");
    traffic_commands(1, 2, 500);

    status = 0;
    for (int polls = 0; polls < 400 && !status[2]; polls++) reg_read(REG_TRACE_STATUS, status);
    if (!status[2] || status[0] || !status[1]) begin
      fail($sformatf("trace source %0d: TRACE_STATUS %h, expected DONE and TRIGGERED", source, status));
      return;
    end
    reg_expect(REG_TRACE_CTRL, 32'h17, 32'(source), "TRACE_CTRL after the capture");
    written = int'(status[15:8]);
    trigger = int'(status[23:16]);
    if (written != (trigger + post + 1) % 256) begin
      fail($sformatf("trace: write index %0d, trigger index %0d, post %0d", written, trigger, post));
    end
    for (int i = 0; i < written; i++) begin
      logic [127:0] word;
      reg_write(REG_TRACE_INDEX, 32'(i));
      for (int k = 0; k < 4; k++) begin
        reg_read(REG_TRACE_DATA0 + 12'(4 * k), data);
        word[32*k +: 32] = data;
      end
      words.push_back(word);
    end
    for (int i = 0; i < trigger && i < written; i++) begin
      if ((words[i][31:0] & mask) == match) fail($sformatf("trace: word %0d matches before the trigger word %0d", i, trigger));
    end
    if (trigger < written && (words[trigger][31:0] & mask) != match) fail("trace: trigger word does not match");

    alignments = 0;
    for (longint c = armed_cycle - 50; c < armed_cycle + 400; c++) begin
      found = 1'b1;
      foreach (words[i]) begin
        logic [127:0] event_word;
        event_word = '0;
        if (source == 0 && trace_events0.exists(c + i)) event_word = trace_events0[c + i];
        if (source == 1 && trace_events1.exists(c + i)) event_word = trace_events1[c + i];
        if (!trace_word_ok(words[i], event_word, source)) begin
          found = 1'b0;
          break;
        end
      end
      if (found) alignments++;
    end
    if (alignments == 0) fail($sformatf("trace source %0d: the %0d words read back match no run of pin events", source, written));
    $display("trace source %0d: %0d words, trigger %0d, %0d alignments with the pins", source, written, trigger, alignments);
    wait_quiet(20000);
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] kept;
    int        result;
    bit [11:0] unmapped [8];
    link_pct = 10;
    set_traffic(90, 90, 90, 1, 16, 4, 30);
    start_run(30.0);

    // Reset values
    reg_expect(REG_ID,           32'hFFFF_FFFF, ID_VALUE,     "ID");
    reg_expect(REG_CTRL,         32'h1,         32'h1,        "CTRL reset");
    reg_expect(REG_STATUS,       32'h7,         32'h1,        "STATUS reset");
    reg_expect(REG_LOG_BASE_LO,  32'hFFFF_FFFF, 32'h0010_0000, "LOG_BASE_LO reset");
    reg_expect(REG_LOG_BASE_HI,  32'h03FF_FFFF, 32'h0,        "LOG_BASE_HI reset");
    reg_expect(REG_LOG_SIZE,     32'hFFFF_FFFF, 32'h1000,     "LOG_SIZE reset");
    reg_expect(REG_LOG_HEAD,     32'hFFFF_FFFF, 32'h0,        "LOG_HEAD reset");
    reg_expect(REG_LOG_TAIL,     32'hFFFF_FFFF, 32'h0,        "LOG_TAIL reset");
    reg_expect(REG_DONE_COUNT,   32'hFFFF_FFFF, 32'h0,        "DONE_COUNT reset");
    reg_expect(REG_ERROR_COUNT,  32'hFFFF_FFFF, 32'h0,        "ERROR_COUNT reset");
    reg_expect(REG_TRACE_CTRL,   32'h17,        32'h0,        "TRACE_CTRL reset");
    reg_expect(REG_TRACE_MASK,   32'hFFFF_FFFF, 32'h0,        "TRACE_MASK reset");
    reg_expect(REG_TRACE_MATCH,  32'hFFFF_FFFF, 32'h0,        "TRACE_MATCH reset");
    reg_expect(REG_TRACE_POST,   32'hFF,        32'h0,        "TRACE_POST reset");
    reg_expect(REG_TRACE_STATUS, 32'hFF_FF07,   32'h0,        "TRACE_STATUS reset");
    reg_expect(REG_TRACE_INDEX,  32'hFF,        32'h0,        "TRACE_INDEX reset");

    // Read and write
    for (int i = 0; i < 4; i++) begin
      bit [31:0] pattern;
      pattern = i == 0 ? 32'hA5A5_5A5A : i == 1 ? 32'h5A5A_A5A5 : i == 2 ? 32'hFFFF_FFFF : 32'h0;
      reg_write(REG_TRACE_MASK, pattern);
      reg_write(REG_TRACE_MATCH, ~pattern);
      reg_write(REG_TRACE_POST, pattern);
      reg_write(REG_TRACE_INDEX, ~pattern);
      reg_expect(REG_TRACE_MASK,  32'hFFFF_FFFF, pattern,  "TRACE_MASK");
      reg_expect(REG_TRACE_MATCH, 32'hFFFF_FFFF, ~pattern, "TRACE_MATCH");
      reg_expect(REG_TRACE_POST,  32'hFF,        pattern,  "TRACE_POST");
      reg_expect(REG_TRACE_INDEX, 32'hFF,        ~pattern, "TRACE_INDEX");
    end

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_WRITE_TAGS, 32'h0);
    reg_write(REG_LOG_HEAD, 32'h55);
    reg_write(REG_DONE_COUNT, 32'h55);
    reg_expect(REG_ID,         32'hFFFF_FFFF, ID_VALUE,          "ID after a write");
    reg_expect(REG_WRITE_TAGS, 32'hFFFF_FFFF, 32'(write_tags),   "WRITE_TAGS after a write");
    reg_expect(REG_LOG_HEAD,   32'hFFFF_FFFF, 32'h0,             "LOG_HEAD after a write");
    reg_expect(REG_DONE_COUNT, 32'hFFFF_FFFF, 32'h0,             "DONE_COUNT after a write");

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{12'h02C, 12'h058, 12'h05C, 12'h060, 12'h064, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end

    // haddr[1:0] is ignored
    reg_expect(12'h001, 32'hFFFF_FFFF, ID_VALUE, "ID at byte offset 1");
    reg_expect(12'h003, 32'hFFFF_FFFF, ID_VALUE, "ID at byte offset 3");
    reg_write(REG_TRACE_MASK + 12'h2, 32'h1357_9BDF);
    reg_expect(REG_TRACE_MASK, 32'hFFFF_FFFF, 32'h1357_9BDF, "TRACE_MASK written at byte offset 2");

    // Sizes other than a word: ERROR and no effect
    for (int i = 0; i < 3; i++) begin
      bit [2:0] size;
      size = i == 0 ? 3'd0 : i == 1 ? 3'd1 : 3'd3;
      ahb_access(REG_TRACE_MASK, 1'b1, size, 32'h0, data, result);
      if (result != AHB_ERROR) fail($sformatf("write of size %0d: response %0d, expected ERROR", size, result));
      ahb_access(REG_CTRL, 1'b1, size, 32'h0, data, result);
      if (result != AHB_ERROR) fail($sformatf("write of size %0d: response %0d, expected ERROR", size, result));
      ahb_access(REG_ID, 1'b0, size, 32'h0, data, result);
      if (result != AHB_ERROR) fail($sformatf("read of size %0d: response %0d, expected ERROR", size, result));
    end
    reg_expect(REG_TRACE_MASK, 32'hFFFF_FFFF, 32'h1357_9BDF, "TRACE_MASK after ERROR writes");
    reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL after ERROR writes");

    // The pins show it too: commands are still accepted after the ERROR writes of 0 to CTRL
    traffic_commands(1, 1, 300);
    repeat (300) begin
      if (cmd_queue.size() == 0) break;
      @(posedge clk);
    end
    if (cmd_queue.size() != 0) begin
      fail("no command accepted after ERROR writes of 0 to CTRL (a non-word write took effect)");
      reg_write(REG_CTRL, 32'h1);
    end
    wait_quiet(20000);

    // Log registers: ignored while enabled, applied when idle and disabled
    traffic_commands(1, 3, 700);
    wait_quiet(20000);
    check_final();
    check_log_pointers();
    reg_write(REG_LOG_SIZE, 32'd2048);
    reg_expect(REG_LOG_SIZE, 32'hFFFF_FFFF, 32'h1000, "LOG_SIZE written while enabled");
    reg_write(REG_LOG_BASE_LO, 32'h0020_0000);
    reg_expect(REG_LOG_BASE_LO, 32'hFFFF_FFFF, 32'h0010_0000, "LOG_BASE_LO written while enabled");
    check_log_pointers();
    reg_write(REG_LOG_BASE_HI, 32'h0000_0001);
    reg_expect(REG_LOG_BASE_HI, 32'h03FF_FFFF, 32'h0, "LOG_BASE_HI written while enabled");
    program_log(64'h0000_0001_0020_0000, 2048);
    reg_expect(REG_LOG_BASE_LO, 32'hFFFF_FFFF, 32'h0020_0000, "LOG_BASE_LO");
    reg_expect(REG_LOG_BASE_HI, 32'h03FF_FFFF, 32'h1, "LOG_BASE_HI");

    // Disabled while busy: the transaction runs on, log writes are ignored
    begin
      sgw_chain_writer c;
      addr_t           first;
      addr_t           dsts [$];
      int unsigned     lens [$];
      c     = new_chain();
      first = c.position;
      dsts  = '{new_destination(4096, 0)};
      lens  = '{4096};
      c.transaction(new_source(4096, 0), 16'h0E01, dsts, lens, 1'b1);
      issue(first, next_command_id());
      while (reads_total == 0 || cmd_queue.size() != 0) @(posedge clk);
      reg_write(REG_CTRL, 32'h0);
      reg_read(REG_STATUS, data);
      reg_write(REG_LOG_SIZE, 32'd1500);
      reg_read(REG_STATUS, kept);
      if (data[0] || kept[0]) $display("note: transaction finished before the busy LOG_SIZE write");
      else reg_expect(REG_LOG_SIZE, 32'hFFFF_FFFF, 32'd2048, "LOG_SIZE written while busy");
      wait_quiet(20000);
      reg_expect(REG_LOG_SIZE, 32'hFFFF_FFFF, data[0] || kept[0] ? 32'd1500 : 32'd2048, "LOG_SIZE");
      if (data[0] || kept[0]) log_size = 1500;
    end

    // ENABLE 0 holds commands back
    traffic_commands(1, 1, 300);
    repeat (200) begin
      @(posedge clk);
      if (cmd_ready) begin
        fail("cmd_ready high with CTRL.ENABLE 0");
        break;
      end
    end
    if (cmd_queue.size() != 1) fail("command accepted with CTRL.ENABLE 0");
    reg_write(REG_CTRL, 32'h1);
    wait_quiet(20000);

    // Completion counters
    begin
      sgw_chain_writer c;
      addr_t           first;
      c     = new_chain();
      first = c.position;
      small_txn(c, 16'h0E02, 1'b0);
      small_txn(c, 16'h0E03, 1'b0);
      c.put(make_descriptor(64'h0, 64, 16'h0E04, KIND_RESERVED, 1'b1, 5'd1));
      issue(first, next_command_id());
      wait_quiet(20000);
    end
    reg_expect(REG_DONE_COUNT,  32'hFFFF_FFFF, 32'(done_count),  "DONE_COUNT");
    reg_expect(REG_ERROR_COUNT, 32'hFFFF_FFFF, 32'(error_count), "ERROR_COUNT");
    check_final();
    check_log_pointers();

    // Trace of the write port and of the read port
    trace_log_on = 1'b1;
    trace_capture(0, 32'h1, 32'h1, 24);
    trace_capture(1, 32'h1, 32'h1, 40);

    // Data registers hold while armed
    reg_write(REG_TRACE_INDEX, 32'd2);
    reg_read(REG_TRACE_DATA0, kept);
    reg_write(REG_TRACE_MASK, 32'hFFFF_FFFF);
    reg_write(REG_TRACE_MATCH, 32'hFFFF_FFFE);
    reg_write(REG_TRACE_CTRL, 32'h10);
    reg_write(REG_TRACE_INDEX, 32'd5);
    reg_expect(REG_TRACE_DATA0, 32'hFFFF_FFFF, kept, "TRACE_DATA0 while armed");
    reg_expect(REG_TRACE_STATUS, 32'h7, 32'h1, "TRACE_STATUS while armed");
    reg_write(REG_TRACE_MASK, 32'h0);
    reg_write(REG_TRACE_MATCH, 32'h0);
    data = 0;
    for (int polls = 0; polls < 100 && !data[2]; polls++) reg_read(REG_TRACE_STATUS, data);
    if (data[2:0] != 3'b110) fail($sformatf("TRACE_STATUS %h after a trigger on any word", data));
    trace_log_on = 1'b0;
    check_final();
  endtask

  // ==========================================================================
  // random: overlapping random transactions, a small log, crash checks
  // ==========================================================================

  task automatic test_random();
    bit [31:0] status;
    bit        stall_seen;
    int        size;
    longint    start_writes;
    longint    start_reads;
    crash_every   = 1;
    crash_subset  = 1'b1;
    link_pct      = 30;
    set_traffic(int'(rng.range(50, 100)), int'(rng.range(50, 100)), int'(rng.range(40, 100)), 1,
                seed == 2 ? MAX_READ_LATENCY : 32, 4, ACK_BOUND);
    start_run(30.0);
    size = seed == 1 ? 64 : int'(rng.range(120, 300));
    program_log(64'h0020_0000 + 64'(rng.range(0, 1000)), size);

    // mw_ready, mrq_ready and cpl_ready in runs of 1 to 3 cycles, half of the
    // high runs one-cycle pulses
    check_begin("S5_ready_handshake");
    ready_pulses  = 1'b1;
    pulse_accepts = 0;
    start_writes  = writes_total;
    start_reads   = reads_total;

    for (int m = 0; m < 3; m++) begin
      sgw_chain_writer c;
      addr_t           first;
      addr_t           base;
      c     = new_chain();
      first = c.position;
      base  = DESTINATION_REGION + 64'h10_0000;
      for (int t = 0; t < 8; t++) random_txn(c, base, 4096, 4, 700, t == 7);
      issue(first, next_command_id());
    end
    stall_seen = 1'b0;
    while (!quiet()) begin
      reg_read(REG_STATUS, status);
      if (status[1]) stall_seen = 1'b1;
      if (cycle > cycle_limit - 1000) break;
    end
    wait_quiet(60000);
    check_final();
    check_log_pointers();
    check_end($sformatf("%0d writes (%0d of them in the first cycle of mw_ready), %0d reads, %0d completions, each taken once",
                        writes_total - start_writes, pulse_accepts, reads_total - start_reads, next_completion));
    ready_pulses = 1'b0;
    $display("random: log of %0d lines, LOG_STALL seen %0d, %0d crash checks", size, stall_seen, crash_checks);
    if (size <= 64 && !stall_seen) fail($sformatf("STATUS.LOG_STALL never seen with a %0d-line log", size));
  endtask
