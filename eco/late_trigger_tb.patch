diff -ruN a/tb/pinhel_sgw_late_tests.svh b/tb/pinhel_sgw_late_tests.svh
--- a/tb/pinhel_sgw_late_tests.svh
+++ b/tb/pinhel_sgw_late_tests.svh
@@ -0,0 +1,730 @@
+// ============================================================================
+// pinhel_sgw_late_tests.svh
+// Fence-wait trigger and trace source 4 tests
+// ============================================================================
+
+  // ==========================================================================
+  // Expected fence state
+  // ==========================================================================
+
+  // rst_n drops every timed wait and clears FENCE_TRIGGER. The reset lands on
+  // edge 2 or 3 of the pin, so the words of those cycles are not judged.
+  function automatic void fence_reset();
+    fence_enable = 1'b0;
+    fence_count  = 0;
+    fence_timed.delete();
+    fence_ref.reset();
+    for (longint c = cycle - 1; c <= cycle + RESET_LANDS + 1; c++) fence_unsure[c] = 1'b1;
+  endfunction
+
+  // Source 4 word at the end of this cycle, after its header acceptances and
+  // acknowledges
+  function automatic void fence_cycle_end();
+    logic [127:0] word;
+    for (int i = fence_timed.size() - 1; i >= 0; i--) begin
+      if (fence_timed[i].log_acked == fence_timed[i].lines + 1) fence_timed.delete(i);
+    end
+    if (!fence_log_on) return;
+    word = '0;
+    foreach (fence_timed[i]) begin
+      sgw_record r;
+      int        slot;
+      longint    waited;
+      r      = fence_timed[i];
+      slot   = r.seq % 8;
+      waited = cycle - header_cycle[r.seq];
+      word[slot]              = waited >= longint'(fence_count);
+      word[8 * slot + 8 +: 8] = waited > 255 ? 8'd255 : 8'(waited);
+      word[3 * slot + 72 +: 3] = r.lines + 1 - r.log_acked > 7 ? 3'd7 : 3'(r.lines + 1 - r.log_acked);
+    end
+    fence_words[cycle] = word;
+    if (fence_ref.word(cycle) !== word) begin
+      fail($sformatf("reference model gives source 4 word %h for cycle %0d, the bench %h", fence_ref.word(cycle), cycle, word));
+    end
+  endfunction
+
+  function automatic string fence_fields(logic [127:0] word);
+    string text;
+    text = $sformatf("OVER %b", word[7:0]);
+    for (int r = 0; r < 8; r++) begin
+      if (word[8 * r + 8 +: 8] != 0 || word[3 * r + 72 +: 3] != 0) begin
+        text = {text, $sformatf(", slot %0d WAIT %0d LOG_PENDING %0d", r, word[8 * r + 8 +: 8], word[3 * r + 72 +: 3])};
+      end
+    end
+    return text;
+  endfunction
+
+  // ==========================================================================
+  // Register, trace and acknowledge helpers
+  // ==========================================================================
+
+  task automatic next_cycle();
+    @(posedge clk);
+    #(INPUT_HOLD_NS);
+  endtask
+
+  // The value lands in clk at some cycle of the access, so the words of those
+  // cycles are not judged. A header accepted in them may or may not be timed.
+  task automatic fence_trigger_write(input bit [31:0] value);
+    longint start;
+    bit     enable;
+    enable = value[0];
+    start  = cycle;
+    reg_write(REG_FENCE_TRIG, value);
+    for (longint c = start; c <= cycle; c++) fence_unsure[c] = 1'b1;
+    foreach (header_cycle[s]) begin
+      if (enable && !fence_enable && header_cycle[s] >= start) begin
+        fail($sformatf("test plan: header of record %0d accepted during the FENCE_TRIGGER write", s));
+      end
+    end
+    if (!enable) fence_timed.delete();
+    fence_enable = enable;
+    fence_count  = int'(value[15:8]);
+    fence_ref.write_register(value);
+    reg_expect(REG_FENCE_TRIG, 32'hFFFF_FFFF, value & 32'h0000_FF01, "FENCE_TRIGGER after a write");
+  endtask
+
+  // Fence alone: TRACE_MATCH has a bit outside TRACE_MASK
+  task automatic fence_trace_setup(input int post);
+    reg_write(REG_TRACE_MASK, 32'h0);
+    reg_write(REG_TRACE_MATCH, 32'h1);
+    reg_write(REG_TRACE_POST, 32'(post));
+  endtask
+
+  task automatic fence_arm(output longint arm_start, output longint arm_end);
+    arm_start = cycle;
+    reg_write(REG_TRACE_CTRL, 32'h14);
+    arm_end = cycle;
+  endtask
+
+  task automatic trace_word_read(input int index, output logic [127:0] word);
+    bit [31:0] data;
+    reg_write(REG_TRACE_INDEX, 32'(index));
+    for (int k = 0; k < 4; k++) begin
+      reg_read(REG_TRACE_DATA0 + 12'(4 * k), data);
+      word[32 * k +: 32] = data;
+    end
+  endtask
+
+  task automatic trace_wait_done(output bit [31:0] status);
+    status = 0;
+    for (int polls = 0; polls < 600 && !status[2]; polls++) reg_read(REG_TRACE_STATUS, status);
+  endtask
+
+  // No fence trigger so far; a match on every word then ends the capture
+  task automatic fence_expect_quiet_then_stop(input string what);
+    bit [31:0] status;
+    reg_read(REG_TRACE_STATUS, status);
+    if (status[2:0] != 3'b001) fail($sformatf("%s: TRACE_STATUS %h, expected ARMED without TRIGGERED", what, status));
+    reg_write(REG_TRACE_MATCH, 32'h0);
+  endtask
+
+  function automatic int held_count(sgw_record r);
+    int n;
+    n = 0;
+    foreach (fence_held[i]) if (fence_held[i].rec == r) n++;
+    return n;
+  endfunction
+
+  // The acknowledge of a held write in a chosen cycle. A data or commit
+  // acknowledge already planned there moves to the next free cycle.
+  function automatic void ack_at(sgw_write w, longint at);
+    if (at < cycle + 2) begin
+      fail($sformatf("test plan: acknowledge for cycle %0d asked in cycle %0d", at, cycle));
+      at = cycle + 2;
+    end
+    if (ack_slot.exists(at)) begin
+      sgw_write other;
+      longint   s;
+      other = writes_by_id[ack_slot[at]];
+      if (other.kind == WRITE_OLD || other.kind == WRITE_HEADER) fail($sformatf("test plan: two log acknowledges in cycle %0d", at));
+      s = at + 1;
+      while (ack_slot.exists(s)) s++;
+      ack_slot[s] = other.id;
+    end
+    ack_slot[at] = w.id;
+    foreach (fence_held[i]) begin
+      if (fence_held[i] == w) begin
+        fence_held.delete(i);
+        break;
+      end
+    end
+  endfunction
+
+  task automatic fence_release_all();
+    longint at;
+    at = cycle + 2;
+    while (fence_held.size() > 0) begin
+      while (ack_slot.exists(at)) at++;
+      ack_at(fence_held[0], at);
+      at++;
+    end
+  endtask
+
+  // Waits until the header of r is accepted and every log write of r is held
+  task automatic fence_wait_header(sgw_record r, output longint h);
+    longint start;
+    start = cycle;
+    while (!header_cycle.exists(r.seq) || held_count(r) != r.lines + 1) begin
+      next_cycle();
+      if (cycle - start > 20000) begin
+        fail($sformatf("test plan: header of record %0d not accepted, or its log writes not held", r.seq));
+        finish_run();
+      end
+    end
+    h = header_cycle[r.seq];
+  endtask
+
+  // Acknowledges of record r in cycles h + offset: the header and the old lines
+  // in line order
+  task automatic fence_plan(sgw_record r, input longint header_offset, input longint old_offsets [$], output longint h);
+    sgw_write writes [$];
+    int       line;
+    fence_wait_header(r, h);
+    if (old_offsets.size() != r.lines) fail($sformatf("test plan: %0d offsets for %0d old lines", old_offsets.size(), r.lines));
+    foreach (fence_held[i]) if (fence_held[i].rec == r) writes.push_back(fence_held[i]);
+    line = 0;
+    foreach (writes[i]) begin
+      if (writes[i].kind == WRITE_HEADER) begin
+        ack_at(writes[i], h + header_offset);
+      end else begin
+        ack_at(writes[i], h + old_offsets[line]);
+        line++;
+      end
+    end
+  endtask
+
+  // One transaction of the given records, each of lines whole lines
+  function automatic void fence_txn(input int lines, input int records, output sgw_record recs [$]);
+    sgw_chain_writer c;
+    addr_t           dsts [$];
+    int unsigned     lens [$];
+    int              first;
+    addr_t           chain;
+    c     = new_chain();
+    chain = c.position;
+    for (int k = 0; k < records; k++) begin
+      dsts.push_back(new_destination(64 * lines, 0));
+      lens.push_back(64 * lines);
+    end
+    c.transaction(new_source(64 * lines * records, 0), 16'(rng.next()), dsts, lens, 1'b1);
+    first = model.records.size();
+    issue(chain, next_command_id());
+    recs.delete();
+    for (int k = first; k < model.records.size(); k++) recs.push_back(model.records[k]);
+    if (recs.size() != records) fail($sformatf("test plan: %0d records, expected %0d", recs.size(), records));
+  endfunction
+
+  // ==========================================================================
+  // Capture judgement
+  // ==========================================================================
+
+  // Reads words from..end of a finished capture (a negative from counts back
+  // from the trigger word) and finds the cycle that word 0 describes, near the
+  // arm write, from the expected words. Every word read must equal its
+  // expected word bit by bit. With fired set, the trigger word must describe
+  // the first cycle with a fence over, and fire_cycle when that is not
+  // negative; without it, no word may show a fence over.
+  task automatic fence_judge(input string what, input longint arm_start, input longint arm_end, input int post,
+                             input bit fired, input longint fire_cycle, input int from);
+    bit [31:0]    status;
+    int           written;
+    int           trigger;
+    logic [127:0] words [int];
+    longint       first_cycle;
+    longint       fits [$];
+    longint       best_cycle;
+    int           best_hits;
+    int           alignments;
+    longint       described;
+    longint       expected_fire;
+
+    trace_wait_done(status);
+    if (!status[2] || status[0] || !status[1]) begin
+      fail($sformatf("%s: TRACE_STATUS %h, expected DONE and TRIGGERED", what, status));
+      return;
+    end
+    written = int'(status[15:8]);
+    trigger = int'(status[23:16]);
+    if (written != (trigger + post + 1) % 256) fail($sformatf("%s: write index %0d, trigger index %0d, post %0d", what, written, trigger, post));
+    if (written <= trigger) fail($sformatf("test plan: %s: the capture wrapped (write index %0d)", what, written));
+    if (fired && fire_cycle >= 0 && arm_end >= fire_cycle) begin
+      fail($sformatf("test plan: %s: armed in cycle %0d, after cycle %0d", what, arm_end, fire_cycle));
+    end
+    if (from < 0) from = trigger + from;
+    if (from < 0) from = 0;
+    for (int i = from; i < written; i++) trace_word_read(i, words[i]);
+
+    // Alignment with the expected words
+    alignments = 0;
+    best_hits  = -1;
+    best_cycle = 0;
+    first_cycle = -1;
+    for (longint c = arm_start - 8; c <= arm_end + 6; c++) begin
+      int hits;
+      hits = 0;
+      foreach (words[i]) begin
+        if (fence_unsure.exists(c + i) || (fence_words.exists(c + i) && words[i] === fence_words[c + i])) hits++;
+      end
+      if (hits > best_hits) begin
+        best_hits  = hits;
+        best_cycle = c;
+      end
+      if (hits == words.size()) begin
+        alignments++;
+        fits.push_back(c);
+        if (first_cycle < 0) first_cycle = c;
+      end
+    end
+    if (alignments == 0) begin
+      int shown;
+      shown = 0;
+      fail($sformatf("%s: the %0d words read match the expected source 4 words at no cycle near the arm write (cycles %0d to %0d)",
+                     what, words.size(), arm_start, arm_end));
+      foreach (words[i]) begin
+        logic [127:0] expected;
+        if (fence_unsure.exists(best_cycle + i)) continue;
+        expected = fence_words.exists(best_cycle + i) ? fence_words[best_cycle + i] : 'x;
+        if (words[i] !== expected && shown < 4) begin
+          $display("%s: word %0d for cycle %0d reads %h (%s)", what, i, best_cycle + i, words[i], fence_fields(words[i]));
+          $display("%s: word %0d expected     %h (%s)", what, i, expected, fence_fields(expected));
+          shown++;
+        end
+      end
+      return;
+    end
+    // Words that stay the same (WAIT held at 255) fit several cycles; the
+    // trigger rule must then hold at each of them
+    foreach (fits[k]) begin
+      described     = fits[k] + trigger;
+      expected_fire = -1;
+      for (longint c = fits[k]; c <= fits[k] + written; c++) begin
+        if (fence_words.exists(c) && fence_words[c][7:0] != 0 && !fence_unsure.exists(c)) begin
+          expected_fire = c;
+          break;
+        end
+      end
+      if (fired && described != expected_fire) begin
+        fail($sformatf("%s: trigger word %0d describes cycle %0d, the first cycle with a fence over is %0d",
+                       what, trigger, described, expected_fire));
+      end
+      if (fired && fire_cycle >= 0 && described != fire_cycle) begin
+        fail($sformatf("%s: trigger word describes cycle %0d, expected cycle %0d", what, described, fire_cycle));
+      end
+      if (!fired && expected_fire >= 0 && expected_fire < described) begin
+        fail($sformatf("test plan: %s: a fence is over in cycle %0d of a capture that must not fire", what, expected_fire));
+      end
+    end
+    described = first_cycle + trigger;
+    $display("%s: word 0 describes cycle %0d, trigger word %0d (cycle %0d, %s), %0d words judged bit by bit",
+             what, first_cycle, trigger, described, fence_fields(words.exists(trigger) ? words[trigger] : '0), words.size());
+  endtask
+
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  // Reset value: nothing is timed, source 4 is 0, no trigger on a late
+  // acknowledge
+  task automatic fence_reset_value();
+    sgw_record recs [$];
+    longint    h;
+    longint    arm_start;
+    longint    arm_end;
+    check_begin("F0_reset_value_inert");
+    reg_expect(REG_FENCE_TRIG, 32'hFFFF_FFFF, 32'h0, "FENCE_TRIGGER reset");
+    fence_hold = 1'b1;
+    fence_trace_setup(0);
+    fence_txn(1, 1, recs);
+    // 100 cycles: later than any media controller that keeps ACK_BOUND
+    fence_plan(recs[0], 100, '{3}, h);
+    fence_arm(arm_start, arm_end);
+    while (cycle < h + 108) next_cycle();
+    fence_expect_quiet_then_stop("reset value");
+    fence_judge("reset value", arm_start, arm_end, 0, 1'b0, -1, 0);
+    wait_quiet(20000);
+    check_end($sformatf("FENCE_TRIGGER 0, a fence of 100 cycles from cycle %0d, source 4 words all 0, no trigger", h));
+  endtask
+
+  task automatic fence_register_fields();
+    check_begin("F1_register_fields");
+    fence_trigger_write(32'hFFFF_FFFF);
+    fence_trigger_write(32'h1234_56FE);
+    fence_trigger_write(32'h0000_0001);
+    fence_trigger_write(32'h0000_8000);
+    fence_trigger_write(32'h0);
+    check_end("ENABLE bit 0 and COUNT bits 15:8 written and read, other bits read 0");
+  endtask
+
+  // D = COUNT does not fire, D = COUNT + 1 fires in cycle h + COUNT
+  task automatic fence_exact_count();
+    sgw_record recs [$];
+    longint    h;
+    longint    arm_start;
+    longint    arm_end;
+    check_begin("F2_wait_of_count_and_one_more");
+    fence_hold = 1'b1;
+    fence_trigger_write(32'h0000_1401);
+
+    // The last acknowledge, of an old line, in cycle h + 20: the fence clears
+    // in the cycle in which it would first be over
+    fence_trace_setup(0);
+    fence_txn(2, 1, recs);
+    fence_plan(recs[0], 4, '{3, 20}, h);
+    fence_arm(arm_start, arm_end);
+    while (cycle < h + 28) next_cycle();
+    fence_expect_quiet_then_stop("D = COUNT");
+    fence_judge("D = COUNT", arm_start, arm_end, 0, 1'b0, -1, 0);
+    wait_quiet(20000);
+
+    // The header acknowledged in cycle h + 21: over in cycle h + 20 alone,
+    // and clear before its trigger word is written
+    fence_trace_setup(6);
+    fence_arm(arm_start, arm_end);
+    fence_txn(1, 1, recs);
+    fence_plan(recs[0], 21, '{3}, h);
+    fence_judge("D = COUNT + 1", arm_start, arm_end, 6, 1'b1, h + 20, 0);
+    wait_quiet(20000);
+    check_end($sformatf("COUNT 20: no trigger at D = 20, trigger word of cycle h + 20 at D = 21 (h = %0d)", h));
+
+    // The same fence with the write-port source: the trigger word is the
+    // word of the pins in cycle h + 20
+    check_begin("F2_fence_trigger_on_source_0");
+    fence_trace_setup(12);
+    trace_log_on = 1'b1;
+    arm_start    = cycle;
+    reg_write(REG_TRACE_CTRL, 32'h10);
+    arm_end      = cycle;
+    fence_txn(1, 1, recs);
+    fence_plan(recs[0], 21, '{3}, h);
+    fence_source0_capture(arm_start, arm_end, h + 20);
+    wait_quiet(20000);
+    check_end($sformatf("COUNT 20, D = 21, header in cycle %0d", h));
+  endtask
+
+  // Capture of source 0 with the fence trigger alone, armed with a post count
+  // of 12, aligned with the pin events that the testbench logs
+  task automatic fence_source0_capture(input longint arm_start, input longint arm_end, input longint fire_cycle);
+    bit [31:0]    status;
+    logic [127:0] words [$];
+    logic [127:0] word;
+    int           trigger;
+    int           alignments;
+    longint       described;
+    if (arm_end >= fire_cycle) fail($sformatf("test plan: source 0 armed in cycle %0d, after cycle %0d", arm_end, fire_cycle));
+    trace_wait_done(status);
+    if (!status[2] || !status[1]) begin
+      fail($sformatf("source 0: TRACE_STATUS %h, expected DONE and TRIGGERED", status));
+    end else begin
+      trigger = int'(status[23:16]);
+      for (int i = 0; i < int'(status[15:8]); i++) begin
+        trace_word_read(i, word);
+        words.push_back(word);
+      end
+      alignments = 0;
+      described  = -1;
+      for (longint c = arm_start - 8; c <= arm_end + 6; c++) begin
+        bit fits;
+        fits = 1'b1;
+        foreach (words[i]) begin
+          if (!trace_word_ok(words[i], trace_events0.exists(c + i) ? trace_events0[c + i] : '0, 0)) begin
+            fits = 1'b0;
+            break;
+          end
+        end
+        if (fits) begin
+          alignments++;
+          described = c + trigger;
+        end
+      end
+      if (alignments != 1) fail($sformatf("source 0: the %0d words fit the pin events at %0d cycles", words.size(), alignments));
+      if (described != fire_cycle) fail($sformatf("source 0: trigger word %0d describes cycle %0d, expected cycle %0d", trigger, described, fire_cycle));
+      $display("source 0: trigger word %0d describes cycle %0d, %0d words", trigger, described, words.size());
+    end
+    trace_log_on = 1'b0;
+  endtask
+
+  // COUNT 0: over from the header's own cycle, LOG_PENDING counting down
+  task automatic fence_count_zero();
+    sgw_record recs [$];
+    longint    h;
+    longint    arm_start;
+    longint    arm_end;
+    check_begin("F3_count_zero");
+    fence_hold = 1'b1;
+    fence_trigger_write(32'h0000_0001);
+    fence_trace_setup(16);
+    fence_arm(arm_start, arm_end);
+    fence_txn(8, 1, recs);
+    fence_plan(recs[0], 3, '{4, 5, 6, 7, 8, 9, 10, 11}, h);
+    fence_judge("COUNT 0", arm_start, arm_end, 16, 1'b1, h, 0);
+    wait_quiet(20000);
+    check_end($sformatf("8-line record, trigger word of its header cycle %0d, LOG_PENDING 7 (for 9) down to 1", h));
+  endtask
+
+  // COUNT 255: D = 255 does not fire, D = 300 fires in cycle h + 255 and WAIT
+  // holds at 255 until the fence clears
+  task automatic fence_count_largest();
+    sgw_record recs [$];
+    longint    h;
+    longint    arm_start;
+    longint    arm_end;
+    check_begin("F4_count_largest");
+    fence_hold = 1'b1;
+    fence_trigger_write(32'h0000_FF01);
+
+    fence_trace_setup(0);
+    fence_txn(1, 1, recs);
+    fence_plan(recs[0], 255, '{3}, h);
+    while (cycle < h + 100) next_cycle();
+    fence_arm(arm_start, arm_end);
+    while (cycle < h + 262) next_cycle();
+    fence_expect_quiet_then_stop("COUNT 255, D = 255");
+    fence_judge("COUNT 255, D = 255", arm_start, arm_end, 0, 1'b0, -1, int'(h + 240 - arm_start));
+    wait_quiet(20000);
+
+    fence_trace_setup(60);
+    fence_txn(1, 1, recs);
+    fence_plan(recs[0], 300, '{3}, h);
+    while (cycle < h + 100) next_cycle();
+    fence_arm(arm_start, arm_end);
+    fence_judge("COUNT 255, D = 300", arm_start, arm_end, 60, 1'b1, h + 255, -6);
+    wait_quiet(20000);
+    check_end($sformatf("no trigger at D = 255, trigger word of cycle h + 255 at D = 300, WAIT held at 255 (h = %0d)", h));
+  endtask
+
+  // Three fences at once: one trigger, the later fences in OVER of later words,
+  // and the first word when they are over at ARM. Then ENABLE cleared while
+  // they wait, and set again: they stay untimed.
+  task automatic fence_several();
+    sgw_record    recs [$];
+    longint       heads [3];
+    longint       arm_start;
+    longint       arm_end;
+    bit [31:0]    status;
+    logic [127:0] word;
+    logic [127:0] last_word;
+    bit [7:0]     slots;
+    check_begin("F5_several_fences_over");
+    fence_hold = 1'b1;
+    fence_trigger_write(32'h0000_0A01);
+    fence_trace_setup(40);
+    fence_arm(arm_start, arm_end);
+    fence_txn(1, 3, recs);
+    fence_judge("three fences, armed before", arm_start, arm_end, 40, 1'b1, -1, -8);
+    reg_read(REG_TRACE_STATUS, status);
+    trace_word_read(int'(status[23:16]), word);
+    trace_word_read(int'(status[15:8]) - 1, last_word);
+    if ((last_word[7:0] & ~word[7:0]) == 0) begin
+      fail($sformatf("three fences: OVER %b in the trigger word and %b in the last word, so no fence became over after the trigger word",
+                     word[7:0], last_word[7:0]));
+    end
+    foreach (recs[k]) fence_wait_header(recs[k], heads[k]);
+    slots = 0;
+    foreach (recs[k]) slots[recs[k].seq % 8] = 1'b1;
+
+    while (cycle < heads[2] + 12) next_cycle();
+    fence_trace_setup(3);
+    fence_arm(arm_start, arm_end);
+    fence_judge("three fences, armed while over", arm_start, arm_end, 3, 1'b1, -1, 0);
+    reg_read(REG_TRACE_STATUS, status);
+    if (status[23:16] != 0) fail($sformatf("fences over at ARM: trigger index %0d, expected 0", status[23:16]));
+    trace_word_read(0, word);
+    if (word[7:0] != slots) fail($sformatf("fences over at ARM: OVER %b in the first word, expected %b", word[7:0], slots));
+    check_end($sformatf("headers in cycles %0d, %0d and %0d, COUNT 10, slots %b", heads[0], heads[1], heads[2], slots));
+
+    check_begin("F6_enable_cleared_in_wait");
+    fence_trigger_write(32'h0000_0A00);
+    fence_trace_setup(0);
+    fence_arm(arm_start, arm_end);
+    repeat (40) next_cycle();
+    fence_trigger_write(32'h0000_0A01);
+    repeat (40) next_cycle();
+    fence_expect_quiet_then_stop("ENABLE cleared and set");
+    fence_judge("ENABLE cleared and set", arm_start, arm_end, 0, 1'b0, -1, 0);
+    fence_release_all();
+    wait_quiet(20000);
+
+    // A header accepted while ENABLE is 0 stays untimed when ENABLE is set
+    // in its wait, even with COUNT 0
+    fence_trigger_write(32'h0000_0000);
+    fence_trace_setup(0);
+    fence_txn(1, 1, recs);
+    fence_plan(recs[0], 150, '{3}, heads[0]);
+    fence_arm(arm_start, arm_end);
+    fence_trigger_write(32'h0000_0001);
+    while (cycle < heads[0] + 156) next_cycle();
+    fence_expect_quiet_then_stop("ENABLE set in an untimed wait");
+    fence_judge("ENABLE set in an untimed wait", arm_start, arm_end, 0, 1'b0, -1, -60);
+    wait_quiet(20000);
+    check_end($sformatf("three fences over, ENABLE cleared: no trigger and words of 0, also after ENABLE is set again; header in cycle %0d before ENABLE, untimed",
+                        heads[0]));
+  endtask
+
+  // hresetn alone while a fence waits: the register keeps its value, and the
+  // trigger fires in its cycle
+  task automatic fence_hreset();
+    sgw_record recs [$];
+    longint    h;
+    longint    arm_start;
+    longint    arm_end;
+    longint    reset_cycle;
+    check_begin("F7_hresetn_in_wait");
+    fence_hold = 1'b1;
+    fence_trigger_write(32'h0000_1E01);
+    fence_trace_setup(6);
+    fence_arm(arm_start, arm_end);
+    fence_txn(1, 1, recs);
+    fence_plan(recs[0], 31, '{3}, h);
+    @(posedge hclk);
+    #(INPUT_HOLD_NS);
+    hresetn     = 1'b0;
+    reset_cycle = cycle;
+    repeat (10) @(posedge hclk);
+    #(0.4 * HCLK_PERIOD_NS);
+    release_hresetn();
+    if (reset_cycle >= h + 30 || cycle <= h + 33) fail($sformatf("test plan: hresetn low from cycle %0d to %0d, not through cycle %0d", reset_cycle, cycle, h + 30));
+    $display("F7: hresetn low from cycle %0d to %0d, fence over in cycle %0d", reset_cycle, cycle, h + 30);
+    fence_judge("hresetn in the wait", arm_start, arm_end, 6, 1'b1, h + 30, 0);
+    reg_expect(REG_FENCE_TRIG, 32'hFFFF_FFFF, 32'h0000_1E01, "FENCE_TRIGGER after hresetn");
+    wait_quiet(20000);
+    check_end($sformatf("COUNT 30, header in cycle %0d, hresetn through the trigger cycle", h));
+  endtask
+
+  // rst_n alone while a fence waits: FENCE_TRIGGER and the trace return to
+  // their reset values, and nothing fires until ENABLE is written again
+  task automatic fence_rst();
+    sgw_record recs [$];
+    longint    h;
+    longint    arm_start;
+    longint    arm_end;
+    longint    release_cycle;
+    longint    reset_cycle;
+    check_begin("F8_rst_n_in_wait");
+    fence_hold = 1'b1;
+    fence_trigger_write(32'h0000_2801);
+    fence_trace_setup(4);
+    fence_txn(1, 1, recs);
+    fence_plan(recs[0], 32, '{30}, h);
+    fence_arm(arm_start, arm_end);
+    if (cycle > h + 24) fail($sformatf("test plan: rst_n at cycle %0d, after the acknowledges", cycle));
+    @(posedge clk);
+    #0.2;
+    fence_hold  = 1'b0;
+    reset_cycle = cycle;
+    clk_reset_pulse(30.0, release_cycle);
+    $display("F8: rst_n low from cycle %0d to %0d, header in cycle %0d, acknowledges in cycles %0d and %0d", reset_cycle,
+             release_cycle, h, h + 30, h + 32);
+    after_clk_reset(release_cycle);
+    reg_expect(REG_FENCE_TRIG,   32'hFFFF_FFFF, 32'h0, "FENCE_TRIGGER after rst_n");
+    reg_expect(REG_TRACE_CTRL,   32'h17,        32'h0, "TRACE_CTRL after rst_n");
+    reg_expect(REG_TRACE_STATUS, 32'hFF_FF07,   32'h0, "TRACE_STATUS after rst_n");
+
+    fence_hold = 1'b1;
+    fence_trace_setup(0);
+    fence_txn(1, 1, recs);
+    fence_plan(recs[0], 80, '{3}, h);
+    fence_arm(arm_start, arm_end);
+    while (cycle < h + 88) next_cycle();
+    fence_expect_quiet_then_stop("after rst_n");
+    fence_judge("after rst_n", arm_start, arm_end, 0, 1'b0, -1, 0);
+    wait_quiet(20000);
+
+    fence_trigger_write(32'h0000_2801);
+    fence_trace_setup(4);
+    fence_arm(arm_start, arm_end);
+    fence_txn(1, 1, recs);
+    fence_plan(recs[0], 41, '{3}, h);
+    fence_judge("ENABLE after rst_n", arm_start, arm_end, 4, 1'b1, h + 40, 0);
+    fence_hold = 1'b0;
+    wait_quiet(20000);
+    check_end($sformatf("rst_n in a wait of COUNT 40: register and trace reset, no trigger until ENABLE, then cycle h + 40 (h = %0d, slot %0d)",
+                        h, recs[0].seq % 8));
+  endtask
+
+  task automatic late_trigger_checks();
+    progress_limit = 100000;
+    cycle_limit    = cycle + 300000;
+    fence_log_on   = 1'b1;
+    fence_reset_value();
+    fence_register_fields();
+    fence_exact_count();
+    fence_count_zero();
+    fence_count_largest();
+    fence_several();
+    fence_hreset();
+    fence_rst();
+    fence_hold   = 1'b0;
+    fence_log_on = 1'b0;
+    check_final();
+    check_log_pointers();
+  endtask
+
+  task automatic test_late_trigger();
+    link_pct = 0;
+    set_traffic(100, 100, 100, 2, 8, 4, 8);
+    start_run(30.0);
+    late_trigger_checks();
+  endtask
+
+  // ==========================================================================
+  // trigger_latency: pin condition of each trigger, for the latency check
+  // ==========================================================================
+
+  // Prints the cycle of the condition and the index of its trigger word. The
+  // latency script takes the cycle in which that word is written from a probe
+  // on the trace SRAM pins.
+  task automatic test_trigger_latency();
+    bit [31:0] status;
+    bit [31:0] value;
+    sgw_record recs [$];
+    longint    h;
+    longint    arm_start;
+    longint    arm_end;
+    longint    condition;
+    link_pct     = 0;
+    progress_limit = 20000;
+    set_traffic(100, 100, 100, 2, 8, 4, 8);
+    start_run(30.0);
+
+    // Match: the first write accepted after ARM
+    trace_log_on = 1'b1;
+    reg_write(REG_TRACE_MASK, 32'h1);
+    reg_write(REG_TRACE_MATCH, 32'h1);
+    reg_write(REG_TRACE_POST, 32'h4);
+    reg_write(REG_TRACE_CTRL, 32'h10);
+    arm_end = cycle;
+    fence_txn(1, 1, recs);
+    trace_wait_done(status);
+    condition = -1;
+    for (longint c = arm_end; c <= cycle && condition < 0; c++) begin
+      if (trace_events0.exists(c) && trace_events0[c][0]) condition = c;
+    end
+    if (!status[2] || condition < 0) fail($sformatf("match trigger: TRACE_STATUS %h, first write at cycle %0d", status, condition));
+    $display("LATENCY match condition %0d index %0d", condition, status[23:16]);
+    trace_log_on = 1'b0;
+    wait_quiet(20000);
+
+    // Fence: COUNT 20, acknowledged at h + 28, first over in cycle h + 20
+    reg_write(REG_FENCE_TRIG, 32'h0000_1401);
+    reg_read(REG_FENCE_TRIG, value);
+    if (value == 0) begin
+      $display("LATENCY fence absent: FENCE_TRIGGER reads 0");
+    end else begin
+      fence_log_on = 1'b1;
+      fence_enable = 1'b1;
+      fence_count  = 20;
+      fence_ref.write_register(32'h0000_1401);
+      fence_hold   = 1'b1;
+      fence_trace_setup(4);
+      fence_arm(arm_start, arm_end);
+      fence_txn(1, 1, recs);
+      fence_plan(recs[0], 28, '{3}, h);
+      fence_judge("latency fence", arm_start, arm_end, 4, 1'b1, h + 20, 0);
+      reg_read(REG_TRACE_STATUS, status);
+      $display("LATENCY fence condition %0d index %0d", h + 20, status[23:16]);
+      fence_hold = 1'b0;
+      wait_quiet(20000);
+    end
+    check_final();
+  endtask
diff -ruN a/tb/pinhel_sgw_tb.sv b/tb/pinhel_sgw_tb.sv
--- a/tb/pinhel_sgw_tb.sv
+++ b/tb/pinhel_sgw_tb.sv
@@ -65,6 +65,7 @@
   localparam bit [11:0] REG_TRACE_STATUS = 12'h040;
   localparam bit [11:0] REG_TRACE_INDEX  = 12'h044;
   localparam bit [11:0] REG_TRACE_DATA0  = 12'h048;
+  localparam bit [11:0] REG_FENCE_TRIG   = 12'h060;
 
   localparam int AHB_OKAY  = 0;
   localparam int AHB_ERROR = 1;
@@ -386,6 +387,19 @@
   logic [127:0] trace_events0 [longint];
   logic [127:0] trace_events1 [longint];
 
+  // Fence trigger: log acknowledges held for a directed plan, the header cycle
+  // of each record, and the source 4 word expected at the end of each cycle
+  bit           fence_hold;
+  sgw_write     fence_held [$];
+  longint       header_cycle [int];
+  bit           fence_enable;
+  int           fence_count;
+  sgw_record    fence_timed [$];
+  bit           fence_log_on;
+  logic [127:0] fence_words [longint];
+  bit           fence_unsure [longint];
+  sgw_fence_model fence_ref;
+
   // Allocation of media space
   addr_t  descriptor_next;
   addr_t  source_next;
@@ -540,6 +554,7 @@
     end
     frozen       = new();
     frozen.lines = persist.lines;
+    header_cycle.delete();
     model        = new(frozen, log_base, log_size, first_number, first_seq);
     fresh_write.delete();
     live_txn.delete();
@@ -945,6 +960,8 @@
         if (w.rec != null) begin
           sgw_record r;
           r = w.rec;
+          header_cycle[r.seq] = cycle;
+          if (fence_enable) fence_timed.push_back(r);
           r.header_seen     = 1'b1;
           r.header_position = w.position;
           r.log_acked       = 0;
@@ -959,6 +976,7 @@
             live_txn[p] = r.txn.index;
           end
           live_txn[w.position] = r.txn.index;
+          fence_ref.header(fence_slot(r.seq), cycle, r.lines + 1 - r.log_acked);
         end
       end
       WRITE_COMMIT: begin
@@ -996,6 +1014,7 @@
       WRITE_OLD, WRITE_HEADER: begin
         if (w.rec != null && w.rec.header_seen) begin
           w.rec.log_acked++;
+          fence_ref.acknowledge(fence_slot(w.rec.seq));
           if (w.rec.log_acked == w.rec.lines + 1) fence_cleared(w.rec);
         end
       end
@@ -1087,6 +1106,10 @@
     longint desired;
     longint deadline;
     longint slot;
+    if (fence_hold && (w.kind == WRITE_OLD || w.kind == WRITE_HEADER)) begin
+      fence_held.push_back(w);
+      return;
+    end
     deadline = flush_cycle + ACK_BOUND;
     desired  = flush_cycle + longint'(media_rng.range(round_trip_min, round_trip_max));
     if (slow_write(w)) desired = deadline;
@@ -1259,6 +1282,7 @@
       cpl_pending = 1'b0;
     end
     if (!s_rst_n && rst_low_edges == 1) begin
+      fence_reset();
       reset_write_edge   = 0;
       reset_quiet_edge   = 0;
       release_flush_edge = 0;
@@ -1376,6 +1400,7 @@
       if (writes_by_id.exists(ack_now_id)) acknowledge(writes_by_id[ack_now_id]);
     end
     fold_window();
+    fence_cycle_end();
 
     // ------------------------------------------------------------------------
     // Read requests: acceptance, returns
@@ -1798,6 +1823,7 @@
   // ==========================================================================
 
   `include "pinhel_sgw_tests.svh"
+  `include "pinhel_sgw_late_tests.svh"
 
   initial begin
     bit [63:0] seed_mix;
@@ -1889,6 +1915,11 @@
     latency_worst       = 0;
     crash_checks        = 0;
     trace_log_on        = 1'b0;
+    fence_hold          = 1'b0;
+    fence_enable        = 1'b0;
+    fence_count         = 0;
+    fence_log_on        = 1'b0;
+    fence_ref           = new();
     done_count          = 0;
     error_count         = 0;
     watch_line          = '1;
@@ -1934,8 +1965,13 @@
       "reset_clk":  test_reset_clk();
       "reset_hclk": test_reset_hclk();
       "reset_min":  test_reset_min();
-      "registers":  test_registers();
+      "registers": begin
+        test_registers();
+        if ($test$plusargs("late_trigger")) late_trigger_checks();
+      end
       "random":     test_random();
+      "late_trigger": test_late_trigger();
+      "trigger_latency": test_trigger_latency();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/pinhel_sgw_tests.svh b/tb/pinhel_sgw_tests.svh
--- a/tb/pinhel_sgw_tests.svh
+++ b/tb/pinhel_sgw_tests.svh
@@ -1360,7 +1360,7 @@
     reg_expect(REG_DONE_COUNT, 32'hFFFF_FFFF, 32'h0,             "DONE_COUNT after a write");
 
     // Unmapped addresses read 0 and ignore writes
-    unmapped = '{12'h02C, 12'h058, 12'h05C, 12'h060, 12'h064, 12'h100, 12'h800, 12'hFFC};
+    unmapped = '{12'h02C, 12'h058, 12'h05C, 12'h068, 12'h064, 12'h100, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], 32'hFFFF_FFFF);
       reg_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped address");
