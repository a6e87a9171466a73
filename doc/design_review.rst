==========================================
Pinhel-SGW design review
==========================================

The plan was reviewed against the requirements before design work, by working concrete
cases through it step by step and recomputing its budgets. Each fault found is listed in
the following table with its failing case, its severity, the fix taken into the
specification and the test or run that is to show the fix. The results of those tests and
runs are kept in ``runs/`` and in the sign-off reports, not here.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 37 11 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - An aligned 4 KiB record has 65 log writes. With the flush raised only after the
       whole record, the 65th write waits for a tag that only that flush can free, so the
       block hangs at WRITE_TAGS of 64 or less.
     - deadlock
     - ``pf_flush`` is raised in the cycle after any accepted write (R3).
     - ``make model`` with a tag pool smaller than a record, check
       ``O1_tag_pool_deadlock`` in ``+test=tags``, and ``tests/tag_sizes.sh`` at
       WRITE_TAGS 32 and 96
   * - O2
     - With the header written first, the log of the next transaction cannot start until
       all its old lines are back, and back-to-back 4 KiB transactions settle at about 65%
       write-port busy.
     - target missed
     - The old lines are written first and the header last, under one fence. The commit
       record has first priority at the write port.
     - check ``O2_header_last_busy`` in ``+test=workload`` (``write_port_busy_pct`` at
       least 90)
   * - O3
     - T2 starts mid-line inside the range of T1, and its old-line read is issued before
       T1's source line for that line is staged. A crash after T1 completes and before T2
       commits then reverts bytes of T1. An out-of-order commit of a small T2 over a large
       T1 fails the same way.
     - data loss (R6)
     - R4 holds the old-line read until the earlier transaction's write to the line is
       accepted, staged or not. Commit records are written in transaction order (R2).
     - ``make model`` with two transactions on one line, and check
       ``O3_overlap_mid_line`` in ``+test=overlap`` with recovery checked after a crash at
       every cycle
   * - O4
     - A line shared by three segments waits in staging for the bytes of segment 2, while
       R4 holds the old-line read of segment 2 behind that line. The transaction hangs.
     - deadlock
     - Segments are destination ranges filled from one source buffer. A line shared by two
       segments of one transaction is logged and written once for each segment, and
       records of one transaction are not held against each other.
     - check ``O4_shared_line_segments`` in ``+test=unaligned`` (segments of 100, 30 and
       200 bytes sharing lines from a mid-line start), and ``make model`` with shared
       lines in one transaction
   * - O5
     - A one-line transaction on an idle block requests its source line only after its
       log writes. After a 50-cycle acknowledge the data write leaves about 25 cycles
       later, which breaks the 6-cycle rule.
     - latency rule missed
     - Source lines are requested together with old lines whenever staging has room, and
       just in time only when staging is full.
     - check ``O5_ack_to_write_latency`` in ``+test=latency`` (one-line and 16-line
       transactions, round trips from 4 to 60 cycles)
   * - L1
     - A log write is accepted with tag 17 and ``rst_n`` falls before a flush. After
       release, tag 17 goes to a new log write, and the stale acknowledge clears its fence
       before the undo record is persistent. Acknowledges and read returns were also taken
       during reset.
     - data loss (R1, R6)
     - In reset, ``pf_ack_*`` and ``mrs_*`` are ignored and ``cmd_ready`` and
       ``mrq_valid`` are 0. After release the block raises ``pf_flush`` once and ignores
       acknowledges and returns for DRAIN_CYCLES before it accepts a command.
     - check ``L1_stale_tag_after_reset`` in ``+test=reset_clk``, and ``+test=reset_min``
   * - L2
     - With register storage in hclk, a clk-only reset reloads defaults on the clk side
       while hclk still reads the programmed values. An hclk-only reset flips the toggle
       and loads reset words mid-traffic, and an AHB write that ended with ERROR still
       executes after release.
     - wrong behaviour after reset
     - Registers are stored in clk and reset by ``rst_n`` only. An AHB access is one
       request and one acknowledge toggle with held data, and each side takes its peer's
       synchronized toggle as last seen on leaving reset. Accesses during clk reset end
       with ERROR.
     - check ``L2_register_reset_domains`` in ``+test=reset_clk`` and
       ``+test=reset_hclk``, and ``+test=reset_min`` and ``+test=registers``
   * - L3
     - As O1, with ``mw_ready`` low. A flush raised at grant misses the writes held
       behind the skid buffer.
     - deadlock
     - The flush follows acceptance at the pins, not the grant.
     - check ``L3_flush_after_acceptance`` in ``+test=tags`` (``mw_ready`` low for 200
       cycles while acknowledges arrive)
   * - L4
     - As O3, for a partial line shared by the end of transaction A and the start of B.
     - data loss (R6)
     - As O3.
     - check ``L4_partial_line_shared`` in ``+test=overlap`` with the crash between the
       commits of A and B, and ``make model``
   * - L5
     - A 64 KiB transaction needs 1,040 log lines in a 1,024-line region, and its space
       frees only at its own commit, so it stalls for good.
     - deadlock
     - The head descriptor bounds the log lines, and a transaction over the region gets a
       STATUS 2 completion before anything is written (R5).
     - check ``L5_log_bound_error`` in ``+test=errors``
   * - B1
     - A single row of macros is 246 um before halos and 250 to 264 um with them, wider
       than the 246 um core. The stacked fallback left a north band of about 25 um, too
       short for the trace (42 um), prefetch (33.6 um) and table (28 um) macros.
     - floorplan illegal
     - Two stacked rows of lane columns at the west, an east column of about 50 um for the
       tracker, table and trace SRAMs, and a north band of about 38 um for the walker and
       prefetch SRAMs. The single row is used only above about 10,000 um2 of cells.
     - floorplan stage with ``scripts/check_floorplan.tcl``, and the placement check of
       ``signoff run --early``
   * - B2
     - A tag is held about 67 cycles, so the busy fraction is 95% at 64 tags, 90% at 61
       and 48% at 32. The sizing rule could pick a count below 61.
     - deadlock, target missed
     - Flush after any accepted write, and WRITE_TAGS set only between 64 and 96. A flush
       covers the writes accepted up to its cycle, and acknowledges may be withheld until
       a flush covers the write.
     - check ``B2_tag_hold_ack_bound`` in ``+test=workload`` at the chosen WRITE_TAGS,
       and ``tests/tag_sizes.sh`` at 32 (halved rate) and 96, all with the media model's
       assertion on ACK_BOUND
   * - B3
     - With data-first arbitration, the header written first and source lines requested
       at log issue, a cycle count gives 66.5% busy at 32-cycle reads and 60-cycle
       persist.
     - target missed
     - As O2 and O5.
     - check ``B3_source_reads_busy`` in ``+test=workload``
   * - B4
     - The 512-bit aligner (about 820 ps) and the one-line-per-cycle CRC-32C (about
       860 ps) leave no margin at 941 ps unpipelined.
     - timing
     - The aligner has two pipeline stages, and the CRC registers its eight lane partials
       before combining them.
     - placement timing reports in ``runs/`` (R02 and later)

The port budgets, the staging read-address fan-out, the SRAM output and lane-to-pin
stages, the 1,228 south pins against the M5 tracks, the power figures and the 24 scan
chains were recomputed as well and showed no fault.

A second review of the plan, again by reading only, gave six more cases. Each held for the
plan as written and is listed in the following table with the fix in the specification
and its check in the testbench.

.. list-table:: Second review findings
   :header-rows: 1
   :widths: 5 37 11 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A writes lines X and Y and B writes X. Both commit records are accepted a cycle
       apart, and B's is acknowledged first. A power loss before A's acknowledge leaves B
       committed and A not, so recovery undoes A and restores X to its value before A,
       losing B's completed write.
     - data loss (R6)
     - A commit record is presented only after the previous one is acknowledged (R2), and
       recovery takes every transaction up to the highest valid commit record as
       committed.
     - check ``S1_commit_persist_order`` in ``+test=overlap``
   * - S2
     - A record holds all 64 staging entries. A younger transaction then takes the entries
       it frees, ahead of an older record that still waits for them. The younger entries
       cannot drain before the older data is written, since its old-line reads wait on
       that data (R4), and the block hangs.
     - deadlock
     - Staging entries are allocated in record order.
     - check ``S2_staging_record_order`` in ``+test=overlap``
   * - S3
     - ``rst_n`` falls close to a clk edge during a burst of media writes. The
       synchronized reset clears some ``mw_*`` flip-flops at that edge and others one
       edge later, so a valid write with a partly cleared address reaches a media
       controller that is not reset.
     - data loss
     - The synchronizer output passes through two more flip-flops without asynchronous
       reset, so assertion reaches every flip-flop on one edge.
     - check ``S3_reset_assert_alignment`` in ``+test=reset_clk``, and the reset crossing
       of ``signoff run``
   * - S4
     - The log wraps over a completed transaction's lines. If the new line over its commit
       record is persistent before the rest, recovery finds its header without a commit
       record and undoes a transaction whose completion was returned.
     - data loss (R6)
     - The tail stops at the newest acknowledged commit record, so that line is reused
       only after a later commit record is persistent, and the log bound leaves one line
       for it.
     - check ``S4_log_reuse_commit`` in ``+test=errors``
   * - S5
     - A registered ready cannot decide at the next edge whether an output was taken, so
       the output either repeats a write or drops one.
     - data loss
     - The raw ready pin loads the output register through one clock-gate enable, and a
       registered copy reports acceptance to the tracker.
     - check ``S5_ready_handshake`` in ``+test=random``, and setup timing from
       ``mw_ready``, ``cpl_ready`` and ``mrq_ready`` at sign-off
   * - S6
     - T2 copies line X, which T1 writes just before it in the chain. T2's source read is
       issued while T1 waits for its fence, so T2 copies the value from before T1.
     - wrong data
     - R4 holds source-line reads as well as old-line reads. Overlap of a transaction's
       own source and destination gives unspecified bytes in the overlap.
     - check ``S6_source_after_write`` in ``+test=overlap``
