==========================================
Pinhel-SGW specification
==========================================

Pinhel-SGW is one of the two scatter-gather transaction walkers of a CXL Type 3
persistent-memory controller, one for each x8 port. It walks chains of 16-byte
descriptors, saves the old contents of the destination lines in an undo log, fences until
the log is persistent, writes the new data into byte-unaligned destination segments, and
writes a commit record once the data writes of the transaction are persistent. The block
is flat, with about 50,000 cells and 21 SRAMs, in ASAP7 at 941 ps (1.0625 GHz) at SS,
0.63 V and 100 C.

What is seen at the ports and registers, with the command, descriptor, completion and log
formats, is given in the Pinhel-SGW interface specification. This document gives the
design behind it.

1 Function
==========

1.1 Transactions
----------------

A host command gives the address of a descriptor chain. The walker reads descriptor
lines into the prefetch SRAM ahead of decoding, and it checks the head, the segments and
the links of a transaction before any write of that transaction is issued. A transaction
is a head descriptor, which gives the source buffer, the total length, the transaction tag
and the segment count, followed by its segment descriptors, each of which gives one
destination byte range.

The source bytes are taken in order and scattered to the segments. For each destination
line the aligner rotates the source data by the difference between the source and
destination byte offsets and merges the two source lines that the destination line
straddles. Only the first and last lines of a segment are partial, and their byte enables
are contiguous ranges.

1.2 Records
-----------

Each segment is cut into records of at most 64 destination lines (4 KiB). One record is
processed in these steps:

1. The old destination lines are read. The record's source lines are read together with
   them whenever staging has room.
2. The old lines are captured in the log buffer and written to the log in destination
   order, while the CRC-32C runs over them.
3. The record header is written after the last old line is accepted, because it carries
   the CRC. A record without a valid header is ignored by recovery, so a crash during the
   log writes is harmless.
4. The record waits until every log write of it, header included, is acknowledged. This is
   the fence.
5. The new lines are written from staging with their byte enables.

When the data writes of a transaction and the previous transaction's commit record are
acknowledged, the log builder writes the transaction's commit record in the log line
reserved with its last record. The completion is returned once the commit record is
acknowledged. An aligned 4 KiB transaction therefore costs 130 write cycles (64 old lines,
the header, 64 data lines and the commit record) and 128 line reads, plus its share of the
descriptor reads.

1.3 Log
-------

The log is a circular region of media lines set by the LOG_BASE and LOG_SIZE registers.
A record of N lines takes N+1 log lines, and a transaction takes one more for its commit
record. The tail advances when a commit record is acknowledged, so space is freed in
commit order. When the region has no room for the next record, the walk stalls and
STATUS.LOG_STALL is set.
The head descriptor bounds the log lines of the whole transaction, and a transaction whose
bound exceeds the region gets a STATUS 2 completion before anything of it is written. A
transaction that passes this check can always complete, since the space it waits for is
held only by earlier transactions. The bound and the record formats are given in the
Pinhel-SGW interface specification, sections 5.2 to 5.5.

1.4 Recovery
------------

The block never runs recovery. After a power loss, software reads the log region, takes
the record headers and commit records whose MAGIC and CRC are right, and undoes the
records of uncommitted transactions in decreasing sequence order (Pinhel-SGW interface
specification, section 5.6). Each transaction is then wholly applied or wholly absent.
Sequence and transaction numbers restart at 0 after ``rst_n``, so every region that the log
has used since it was last cleared must be recovered and cleared before new traffic follows
a reset (same section).

1.5 Special cases
-----------------

The following cases depart from the flow above.

- A descriptor that fails a check gives a STATUS 1 completion in its place in the
  completion order, and the rest of the chain is not read.
- When two transactions write one line, the old-line read of the later one is held until
  the earlier one's data write to that line is accepted (R4). The later log then holds the
  earlier data.
- A line shared by two segments of one transaction is logged and written once for each
  segment, with that segment's byte enables, so no write waits for a later segment.
  Records of one transaction are not held against each other, because recovery undoes
  them together.
- An acknowledge whose tag no write holds is ignored. This covers stale acknowledges after
  a reset and those in the drain window (section 6.3).

2 Ordering rules
================

The ordering rules are the main job of the block. They are stated at the ports in the
Pinhel-SGW interface specification, section 6. The following table gives the unit that
keeps each rule and how.

.. list-table:: Ordering rules
   :header-rows: 1
   :widths: 6 44 50

   * - Rule
     - Statement
     - Kept by
   * - R1
     - No data write of a record is presented before every log write of the record,
       header included, is acknowledged.
     - The tracker counts the outstanding log writes of each record and clears its fence
       when the count reaches zero. The write-port arbiter offers data only from
       fence-cleared records.
   * - R1a
     - The data writes of one transaction are presented in record order.
     - The write port takes data lines from staging in record order, and a record's data
       starts only after the earlier records of its transaction have had every data write
       accepted. The model check of section 4 found this rule missing from the plan.
   * - R2
     - The commit record waits for the acknowledges of the transaction's data writes and
       of the previous commit record. The completion waits for the commit record.
     - The tracker counts outstanding data writes per transaction and raises the commit
       trigger in transaction order. The completion logic waits for the commit record's
       acknowledge.
   * - R3
     - A write tag is presented again only after the cycle of its acknowledge.
       ``pf_flush`` is high in the cycle after any accepted write.
     - The tracker's tag table holds a pending bit per tag, and the free-tag allocator
       hands out only free tags. Flush generation follows acceptance at the pins, not the
       grant, so writes held back by ``mw_ready`` are covered too.
   * - R4
     - An old-line or source-line read of line X, where an earlier open transaction
       covers X, is presented only in a cycle after that transaction's write to X is
       accepted, whether or not that write is staged.
     - The tracker's hazard check compares each old-line and source-line read with the
       open transactions and holds it at the read scheduler. Without the check on source
       lines, a transaction that copies a line which an earlier transaction is about to
       write would copy stale data. The media controller orders accepted writes
       before later reads of the same line.
   * - R5
     - A transaction whose log bound exceeds the region is refused before it writes. A
       full log stalls the walk.
     - The walker checks the bound from the head descriptor. The log builder keeps the
       head and tail and stalls the walker when the region is full.
   * - R6
     - After a power loss at any cycle and recovery, every transaction is wholly applied
       or wholly absent.
     - R1 to R5 together, with the header written after its old lines and commit records
       written in transaction order. A commit record is written only after the previous
       one is acknowledged, and recovery takes every transaction up to the newest valid
       commit record as committed. The tail stops at the newest acknowledged commit record,
       so that line is not reused before a later commit record is persistent.

Staging entries are allocated in record order: a record gets no entry until every older
record has entries for all its remaining lines. Without this, a younger transaction can
fill staging while an older record still waits for entries, and the younger record's
entries cannot drain before the older one's data is written, because its old-line reads
wait on that data (R4). The block then hangs. The order runs across transactions, since
the staging model of section 4 deadlocks with one source stream per transaction as well.
Entries are freed in the same order after their data writes have read them, so the
entries of a record stay in one run and line k is read at the record's base entry plus k.

3 Units and pipeline
====================

3.1 Units
---------

The RTL has one module per file. Every SRAM is behind a wrapper (``sgw_ram_1r1w_64x64``,
``sgw_ram_1r1w_128x64``, ``sgw_ram_sp_256x64``), as is every clock gate
(``sgw_clock_gate``, an ICG cell with its SE pin on ``scan_en``) and every synchronizer
(``sgw_sync`` and ``sgw_reset_sync``). The units are listed in the following table with
the floorplan region in which each is placed (section 8.2).

.. list-table:: Units
   :header-rows: 1
   :widths: 20 18 46 16

   * - Unit
     - Module
     - Contents
     - Region
   * - Ordering and flush tracker
     - ``sgw_tracker``
     - tag table of WRITE_TAGS entries (owner record, kind, pending), free-tag allocator,
       acknowledge decode, outstanding counts per record, fence state, R4 hazard check,
       flush generation, commit trigger, and in the late change the fence-wait counters
       and the fence trigger (section 13)
     - east column
   * - Write port
     - ``sgw_write_port``
     - arbiter, staging and log-buffer read control, gather multiplexer per lane, output
       skid buffer
     - arbiter in the east column, gather in the south band
   * - Byte aligner and merge
     - ``sgw_aligner``
     - 512-bit byte rotator in two pipeline stages, merge of the two source lines that
       each destination line straddles, byte enables, staging write with byte mask
     - south band
   * - Log-record builder
     - ``sgw_log_builder``
     - old-line capture into the log buffer, CRC-32C at one line per cycle (eight
       registered lane partials, combined in the next stage), header and commit lines,
       log head and tail
     - north band centre, CRC lane partials in the south band
   * - Descriptor walker
     - ``sgw_walker``
     - command queue, descriptor prefetch, decode and checks, record splitting, read
       scheduling for descriptors, source lines and old lines, completions
     - north band
   * - Read port
     - ``sgw_read_port``
     - request arbiter, read tag allocation, in-order return steering to the prefetch
       SRAMs, the aligner or the log buffer
     - south band
   * - Trace
     - ``sgw_trace``
     - 128-bit trace word from a selected source, trigger match, post-trigger count,
       capture into the trace SRAMs, readout through the crossing, and in the late
       change the fence trigger as a second trigger condition
     - east column, north end
   * - Register slave
     - ``sgw_ahb_slave``, ``sgw_regs``
     - AHB-Lite protocol and handshake in hclk, register storage and decode in clk
     - west end of the north band
   * - Top
     - ``pinhel_sgw``
     - instances and port flip-flops only
     - at the pins

Read returns enter at the south edge and are steered in request order to the prefetch
SRAMs (descriptors), the aligner (source lines) or the log buffer (old lines). The aligner
writes staging lane by lane with a byte mask. The write port gathers each lane from its
staging or log-buffer macro, or takes a header or commit line from the log builder, and
drives the line through the skid buffer to the port flip-flops under the lanes. Every
input and output of the host, media and persist ports is registered at the pins, and
each valid/ready output has a two-entry skid buffer because its ready input is registered.

The write-port arbiter serves the commit record first, then data of fence-cleared records
with the oldest record first, then log lines and headers.

3.2 Acknowledge-to-write latency
--------------------------------

A registered acknowledge updates the fence state in the next cycle, and a data write that
depends on it leaves an idle write port at most 6 cycles after the acknowledge is at the
pins. The chain is given in the following table, where edge n is the n-th clock edge after
the acknowledge arrives.

.. table:: Acknowledge-to-write chain

   ====== ========================================================================
   Edge   Event
   ====== ========================================================================
   1      ``pf_ack_*`` captured in the port flip-flops at the south-east corner
   2      fence state of the owning record updated in the tracker
   3      write-port grant and staging read address registered
   4      staging SRAMs of all eight lanes sample the address
   5      read data captured in the lane flip-flops beside each macro pair
   6      ``mw_*`` port flip-flops capture the line, and the write leaves
   ====== ========================================================================

The read address crosses from the east column to all eight lanes (about 200 um) between
edges 3 and 4, which takes about 480 ps of the period before placement. The staging read
between edges 4 and 5 has 218 ps clock to output in the typical-only SRAM view, about
240 ps with the 10% derate (estimate).

The chain has no spare stage, so the first lines of a record must already be staged when
its fence clears. The read scheduler therefore requests a record's source lines together
with its old lines whenever staging has room, and falls back to reading them once the
record's log writes are issued only when staging is full.

3.3 Throughput
--------------

The media write port moves one line per cycle. A write holds its tag from its grant until
its acknowledge has been taken. The hold time with the slowest allowed media controller is
summed in the following table.

.. table:: Tag hold time

   ============================================================= ==========
   Interval                                                      Cycles
   ============================================================= ==========
   grant to acceptance at the pins, with the registered ready    4
   acceptance to the covering flush                              1
   flush to acknowledge (ACK_BOUND)                              60
   acknowledge capture and tag release                           2
   total                                                         67
   ============================================================= ==========

The sustained write-port rate is thus at most WRITE_TAGS / 67 lines per cycle. The
90% target needs at least 61 tags. The bound for the sizes of interest is given in the
following table.

.. table:: Write-port rate bound by tag count

   =========== ============= ================================
   WRITE_TAGS  Bound         Note
   =========== ============= ================================
   32          48%           about half the rate
   61          91%           least count for 90%
   64          95%           planned size
   96          100%          limited by the port
   =========== ============= ================================

At 90% busy, one aligned 4 KiB transaction (130 write cycles) completes every 144 cycles,
which is about 30 GB/s of new data at 1.0625 GHz. The read
port then has to accept 128 line reads in those 144 cycles, about 0.9 per cycle.

The tag bound is reached only when enough independent work is in flight. The write port
stays at least 90% busy with three or more independent transactions open, one writing its
log, one waiting on its fence and one writing data. The workload run measures the busy
fraction of ``mw_valid`` and ``mw_ready`` over a steady-state window, with media read
latency up to 32 cycles and the persist round trip at ACK_BOUND, and prints it as
``FIGURE write_port_busy_pct N``.

3.4 Sizing parameter
--------------------

The size of the block is set by ``WRITE_TAGS``, the number of outstanding media-write
tags. It is planned at 64 and the RTL accepts values from 32 to 96. The tag ports are
7 bits wide for every value. The tag table, allocator and outstanding counts grow with it,
while the SRAMs do not.

The cell count is taken at the first synthesis. WRITE_TAGS is then set between 64 and 96
to come nearest 50,000 cells. If the design is above that size at 64, the cell estimate is
corrected and the tag count stays at 64, because fewer tags miss the throughput target.
The chosen value is readable in the WRITE_TAGS register.

4 Protocol model check
======================

.. include:: model_check.rst

5 Memories
==========

The 21 SRAMs are ASAP7 kit macros, each used at its full size, and are listed in the
following table.

.. table:: SRAMs

   =================== =================================== ==================== ============== =========
   Function            Instances                           Macro                Size (um)      Area (um2)
   =================== =================================== ==================== ============== =========
   Line staging        ``u_stage_ram_0`` to ``_7``         fakeregfile_64x64    8.36 x 28.0    1,873
   Old-data log buffer ``u_logbuf_ram_0`` to ``_7``        fakeregfile_64x64    8.36 x 28.0    1,873
   Descriptor prefetch ``u_prefetch_ram_0``, ``_1``        fakeregfile_128x64   8.36 x 33.6    562
   Open transactions   ``u_txn_ram``                       fakeregfile_64x64    8.36 x 28.0    234
   Trace               ``u_trace_ram_0``, ``_1``           fakeram_256x64       16.72 x 42.0   1,404
   Total                                                                                       5,946
   =================== =================================== ==================== ============== =========

Staging and the log buffer each hold 64 lines of 512 bits across eight macros. Lane k
holds bytes 8k to 8k+7 of a line (``mw_data[64k+63:64k]``) in ``u_stage_ram_k`` and
``u_logbuf_ram_k``. The prefetch SRAMs hold 128 descriptors, the open-transaction table
64 transactions and the trace SRAMs 256 words of 128 bits.

The fakeregfile macros are 1R1W with separate read and write clocks, both on ``clk``, and
a bit mask that the wrapper drives from byte enables. The trace macros are single-port.
The signal pins of each macro are on its west edge on M4, and M1 to M4 are blocked over
the macros.
The macros have a single typical-only Liberty view, so every SRAM timing figure in this
document is an estimate and carries the 10% derate.

6 Clocks, resets and modes
==========================

6.1 Clocks and modes
--------------------

The block has two asynchronous clocks, whose periods are given in the Pinhel-SGW
interface specification, section 1. ``clk`` clocks everything except the AHB-Lite
protocol logic, register storage included. ``hclk`` clocks the AHB-Lite protocol logic and
the fabric side of the register handshake.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1
and both clocks run at 100 MHz. In ``func`` both are 0. Setup closes at SS (0.63 V,
100 C) and hold at FF and SS, with 28 ps setup uncertainty, 8 ps hold uncertainty and 5%
OCV on every clock.

6.2 Crossings
-------------

Every crossing goes through ``sgw_sync``, either as a two-flop synchronizer or as a toggle
handshake that carries held data. The registers are stored in the clk domain. An AHB
access is one request toggle and one acknowledge toggle, with the address, write data and
read data held stable while they cross, and ``ahb_hreadyout`` is low until the
acknowledge returns.

6.3 Resets
----------

``rst_n`` resets the clk domain and ``hresetn`` the hclk domain. Each is active low,
asserted asynchronously into ``sgw_reset_sync`` in its own domain. The synchronizer
output passes through two more flip-flops without asynchronous reset, so that assertion
reaches all other flip-flops on one clock edge too. Without them, an assertion close to a
clock edge could clear the address of a media write port but not its valid, and present a
corrupted write to a media controller that is not reset. All other flip-flops use the
synchronized reset synchronously, because the ASAP7 scan
flip-flops have no asynchronous reset. The registers are reset by ``rst_n`` only, so the
clk logic never sees a register change that the AHB master did not request.

Each reset must be held low for at least 16 clk cycles and 8 hclk cycles, whichever is
longer, which is 20 ns at the functional clocks. The length covers the reset synchronizer
of each domain and the synchronized copy of the clk reset that the hclk side uses to end
AHB accesses with ERROR.

A reset of one domain alone leaves the other domain running, and no port accepts a
transfer while the logic behind it is in reset. On leaving reset, each side of the
register handshake takes its peer's synchronized toggle as its last-seen value, so a
request cut by a reset is neither lost nor executed twice.

The media controller is not reset with the block. When the clk logic leaves reset after
``rst_n`` rises, the block raises ``pf_flush`` once and then ignores acknowledges and read
returns for DRAIN_CYCLES (128 cycles) before it accepts a command. The window is 64 cycles
for the flush, the 60-cycle acknowledge bound and the port registers, plus
MAX_READ_LATENCY (64 cycles). It keeps an acknowledge for a write accepted before the
reset from clearing a fence of a new write that holds the same tag. The port behaviour in
and after each reset is given in the Pinhel-SGW interface specification, section 8.

7 Port timing budgets
=====================

The port flip-flops sit at the pins, and the external delays leave the time inside the
block that is given in the following table, after 28 ps of setup uncertainty. Budgets
count from the mean clock arrival at the port flip-flops.

.. table:: Port budgets

   ======================= ====== ======= ============== =================
   Interface               Edge   Clock   External delay Left in the block
   ======================= ====== ======= ============== =================
   Host command and        north  clk     376 ps         537 ps
   completion
   Media read and write    south  clk     423 ps         490 ps
   Persist                 east   clk     610 ps         303 ps
   AHB-Lite                west   hclk    1.25 ns        1,222 ps
   ======================= ====== ======= ============== =================

The persist budget is the tightest because the media controller decodes acknowledges late
in its cycle, from its write-pending queue, to save a cycle of commit latency, and samples
flush requests early. Its 303 ps covers only the wire between pin and flip-flop and the
flip-flop itself, so the persist flip-flops are placed in the south-east corner beside
their pins, and the tracker that they feed is placed directly above them.

8 Floorplan
===========

8.1 Outline
-----------

The block is a rectangle of 2:1 aspect with the long edges north and south, at 46%
starting utilization because the 512-bit buses make it wire-bound. The first estimate of
8,000 um2 of standard cells after synthesis with scan flip-flops and the 5,946 um2 of
macros give 13,950 um2, or about 30,300 um2 of core at 46%. At 2:1 that is a core of about
246 x 123 um. The outline is recomputed from the first synthesis and fixed at RTL freeze.

8.2 Regions
-----------

The core is divided into bands that follow the data flow from the south pins to the
lanes and on to the control logic, as given in the following table.

.. list-table:: Floorplan regions
   :header-rows: 1
   :widths: 18 18 64

   * - Region
     - Size (um)
     - Contents
   * - South band
     - 246 x 25
     - media read and write port flip-flops under their lanes, aligner, CRC lane
       partials, write-port gather, and the persist port flip-flops at the east end
   * - Lane block
     - 195 x 60, west
     - eight lane columns, lane 0 at the west and lane 7 at the east
   * - East column
     - 50 x 98
     - tracker and write-port arbiter in the lower part, the open-transaction table
       above them, the two trace SRAMs against the north-east corner, and free placement
       area for the late change
   * - North band
     - 195 x 38
     - walker with the prefetch SRAMs west of centre under the host pins, log-record
       builder and completion logic at the centre, register slave at the west edge

Each lane column is a channel of about 14 um with ``u_stage_ram_k`` (lower, nearer the
write pins) and ``u_logbuf_ram_k`` (upper) stacked east of it, both unmirrored with their
pins facing the channel. The channel holds that lane's SRAM input and output flip-flops.
The lane pitch is the macro width (8.36 um), the channel (14 um) and a 2 um halo, about
24.4 um, so eight lanes take about 195 um and leave about 50 um for the east column. The
lane block height is two macros (56 um) with halos, about 60 um. The north band is set by
the prefetch SRAMs (33.6 um) with their halos. The band heights add to 25 + 60 + 38 =
123 um.

From the east column the tracker reaches both the persist flip-flops and the staging
read-address fan-out within one cycle, and the trace sits next to the tracker state that
the late change captures.

If the first synthesis gives more than about 10,000 um2 of cells, the core becomes wide
enough (about 263 um) for a single row of mirrored lane pairs, staging MY facing the log
buffer R0 across one channel, and the floorplan may switch to it. The lanes stay aligned
with their pins in either arrangement.

Macros sit on the manufacturing grid with halos of at least 2 um. Placement blockages
keep standard cells out of gaps under 14 um, where rows get no tap cells. Macro
placement, pin placement and blockages are scripted by query from the lane index, not
typed as coordinates per instance.

8.3 Pins
--------

The signal pins are distributed over the edges as given in the following table.

.. table:: Pins per edge

   ======= ===== ===================================================================
   Edge    Pins  Contents
   ======= ===== ===================================================================
   North   198   host command (130), completion (66), ``clk`` and ``rst_n`` at the
                 centre
   South   1,228 media read request (66), read response (519), media write (643)
   East    9     persist, within 10 um of the south-east corner
   West    138   AHB-Lite (86), ``hclk`` and ``hresetn``, scan and test (50)
   ======= ===== ===================================================================

The south pins are ordered by lane, so that ``mrs_data``, ``mw_data`` and ``mw_be`` of
lane k lie under lane k. These are 136 pins in each 24.4 um lane. The south edge has about
5,100 M5 tracks of 48 nm pitch, so the 1,228 pins use about one track in four.

8.4 Routing layers
------------------

Signals are routed on M1 to M7. M8 and M9 carry power only.

9 Power grid and IR drop
========================

The grid has M1 and M2 rails, M5 and M6 straps, which also form the macro grid over the
M4 supply pins of the SRAMs, then M7, and a top mesh on M8 and M9. The M9 straps of the
mesh are the supply pins of the block.

The grid is sized from an estimate of about 140 mW. The SRAMs take 67 mW of it, at 3 mW
for each of the 19 1R1W macros and 5 mW for each trace macro at full rate, as the
requirements assume. Over the 0.030 mm2 core this is about 4.6 W/mm2 and 222 mA at
0.63 V. The static drop must stay within 3% per rail, or 18.9 mV on VDD and on VSS, and is
checked at every stage from placement on. Once the workload run exists, its activity
replaces this estimate.

10 Clock structure
==================

``clk`` has one tree from the pin at the north centre. The clock pins of all 21 SRAMs are
on the register tree, not on a separate macro tree. Every wide register bank has a clock gate (``sgw_clock_gate``).
``hclk`` has its own small tree in the west. The port flip-flops of each interface are
kept close to the mean clock arrival, since their budgets count from it.

11 Test
=======

Full scan uses 24 chains of at most 1,000 flip-flops each, 22 on clk and 2 on hclk,
stitched by placement. Scan flip-flops (ASAP7 SDFH) are swapped in after floorplan, so the
placed timing already includes them. Their QN output inverts the data along the chain.
Clock gates are opened by ``scan_en``, and the reset synchronizers are bypassed by
``test_mode`` so that the reset pins drive the resets directly in shift. The flip-flops
of the synchronizers (``sgw_sync`` and ``sgw_reset_sync``) are the only non-scan
flip-flops, so no chain passes through a synchronizer stage.

A shift simulation through every chain and a four-state simulation (Icarus), in which no
control output is unknown after reset, are run as the project's own scripts at sign-off.

12 Trace words of the tracker and walker
========================================

The trace words of source 2 (tracker) and source 3 (walker) carry each field one cycle
after the cycle that it describes. The tracker's word is given in the following table.

.. table:: Trace word of source 2, tracker

   ====== ================= ==================================================
   Bits   Field             Meaning
   ====== ================= ==================================================
   0      ``ack_hit``       registered acknowledge matched a held tag
   7:1    ``ack_tag``       its tag
   9:8    ``ack_kind``      kind of the acknowledged write (log, data, commit)
   13:10  ``ack_rec``       record slot of the acknowledged write
   14     ``grant_valid``   write-port grant
   16:15  ``grant_kind``    kind of the granted write
   20:17  ``grant_rec``     record slot of the granted write
   27:21  ``tag_value``     tag offered to the write port
   28     ``pf_flush``      flush request
   29     ``retire``        oldest record retired
   30     ``commit_acked``  commit record acknowledged
   31     ``r4_hazard``     old-line read held by R4
   39:32  ``waiting_fence`` open records whose fence has not cleared
   47:40  ``fence_clear``   open records whose fence has cleared
   55:48  ``data_ready``    records offering data to the write port
   63:56  ``rec_valid``     open records
   70:64  ``free_count``    free write tags, not counting the up to two held in
                            the free-tag queue (WRITE_TAGS-2 when every tag is
                            free)
   74:71  ``oldest``        oldest record slot
   78:75  ``alloc_ptr``     next record slot to allocate
   85:79  ``log_pending``   outstanding log writes of the oldest record
   92:86  ``data_acked``    acknowledged data writes of the oldest record
   93     ``r4_src_hazard`` source-line read held by R4
   127:94 --                0
   ====== ================= ==================================================

The walker's word, source 3, is given in the following table.

.. table:: Trace word of source 3, walker

   ======= ===================== =============================================
   Bits    Field                 Meaning
   ======= ===================== =============================================
   4:0     ``state``             walker state
   5       ``decode``            a descriptor is decoded in this cycle
   7:6     ``desc_kind``         kind of that descriptor (head, segment, link)
   8       ``check_error``       a STATUS 1 completion is written
   9       ``link``              a link is decoded
   13:10   ``seg_index``         segment of the transaction being decoded
   16:14   ``queue_fill``        commands queued
   17      ``log_stall``         the walk waits for log space
   18      ``fetch_outstanding`` a descriptor line read is outstanding
   19      ``old_active``        old-line reads in progress
   20      ``src_active``        source-line reads in progress
   23:21   ``log_open``          records holding log-buffer space
   31:24   ``pf_count``          descriptors held in the prefetch SRAMs
   47:32   ``head_tag``          tag of the transaction being walked
   79:48   ``desc_addr``         ADDRESS field of the last descriptor read for
                                 decode, bits 31:0
   86:80   ``logbuf_free``       free log-buffer lines
   93:87   ``stage_free``        free staging lines
   97:94   ``old_ptr``           record slot of the old-line reads
   101:98  ``src_rec``           record slot of the source-line reads
   127:102 --                    0
   ======= ===================== =============================================

13 Late change provisions
=========================

After closure a trigger is added as an ECO on the closed database. It fires when a fence
waits longer than a programmable count and captures the tracker's state. The frozen
design keeps these provisions for it:

- free placement area in the east column beside the trace and tracker
- the register address 0x060, reserved and reading 0
- trace source 4, reserved and reading 0

The ECO is a script on the routed database, with its RTL change as a patch in ``eco/``
that make applies to a copy. It keeps the outline, pins and macro placement, leaves at
least 95% of the standard-cell instances at their frozen locations, and lengthens
trigger-to-capture by at most two cycles. The late change itself is described in sections
13.1 to 13.4. What it shows at the registers and in the trace, cycle by cycle, is given in
the Pinhel-SGW interface specification, section 11.

13.1 Fence-wait trigger
-----------------------

The tracker times the fence of every record from the acceptance of its header to the last
acknowledge of its log lines and header. When a wait exceeds FENCE_TRIGGER.COUNT, the fence
trigger fires and the trace takes it as a second trigger condition beside the match of
TRACE_MASK and TRACE_MATCH. Trace source 4 shows, for each record slot, whether its fence is
over, how long it has waited and how many of its log writes are still unacknowledged. This
is the state that tells a lost acknowledge from a slow media controller. The trigger is
off at reset (FENCE_TRIGGER 0), and the block then behaves as the frozen design.

13.2 Logic
----------

The change is confined to the register storage, the tracker and the trace, and leaves the
512-bit datapaths alone. The registers that it adds are listed in the following table.

.. table:: Registers added by the late change

   ============= ========================== ====== ==============================================
   Unit          Register                   Bits   Function
   ============= ========================== ====== ==============================================
   ``sgw_regs``  ``fence_enable``           1      FENCE_TRIGGER.ENABLE
   ``sgw_regs``  ``fence_count``            8      FENCE_TRIGGER.COUNT
   tracker       ``g_fence[r].fence_timed`` 8      header accepted and fence not yet clear, one
                                                   per record slot
   tracker       ``g_fence[r].fence_wait``  64     wait of the slot, 8 bits held at 255
   tracker       ``fence_trigger``          1      registered trigger decision
   total                                    82
   ============= ========================== ====== ==============================================

Every register of the frozen design keeps its name. The fan-in changes only for the trace
word register (``trace_word`` of ``sgw_trace``, which now takes source 4), for the capture
control of the trace (``trace_armed``, ``trace_triggered``, ``trace_done``,
``trace_trigger_index`` and ``post_remaining``, which see the fence trigger), and for the
register read data (``ack_rdata``). The fence state, pending counts and tag table of the
tracker are read but not changed.

A slot's wait starts when the tracker sees the header's acceptance through the registered
ready, and ends when the registered fence state of the slot is clear. A slot is over when
it waits with ``fence_wait`` at or above COUNT. The OR of the eight slots is the trigger
decision. Every input of the decision is a register, so the acknowledge decode, which is on
the fence path of section 3.2, gets no new load.

The source 4 word is not registered in the tracker. It is formed from the wait counters,
the pending counts and the fence state through the COUNT compare and a mask, and the trace
word register takes it directly. This saves 96 flip-flops, and the path is one wire along
the east column behind a few gates. The word keeps to bits 95:0, with the pending counts
cut to 3 bits, because every frozen source holds bits 127:101 and 97 at 0, so the frozen
netlist has no trace word flip-flops for them and ties those data pins of the trace SRAMs
to 0. The late change thus adds no trace word flip-flop and no connection at the SRAMs.

13.3 Trigger pipeline and latency
---------------------------------

"Design, Test and Evaluation of Trace-Buffer Inserted FPGA System", section 4 (Primary
Results), finds that once a trigger unit and trace buffers are inserted into a placed and
routed design, the critical path is the control net from the trigger unit to the distant
trace buffers. Its section 5 (Conclusion) names pipelining as the remedy. Here each new
cell is placed in the free sites nearest the cells that it connects to, so the trigger
logic lands in the free area of the east column beside the tracker, while the read
multiplexer of the new register lands beside the register block. The trace SRAMs stand at
the north-east corner, up to about 100 um from the tracker. The trigger decision is therefore
registered once in the tracker (``fence_trigger``) before it reaches the capture control,
and only registers of the trace (``trace_armed`` and ``trace_write_index``) drive the
enable, write enable and address of the trace SRAMs. Two register stages thus lie between
the decision and the SRAM write enable, and the long wire has a cycle of its own.

The tracker sees a pin event two cycles late, through the port flip-flop and the fence
state. For a fence that is first over in cycle q, the decision is made in cycle q + 2 and
taken by the capture control in cycle q + 3, in which the trigger word is written.
Trigger-to-capture is thus 1 cycle. The match trigger is decided on the word that is
written in the same cycle, in 0 cycles, so the late change lengthens trigger-to-capture by
1 cycle of the 2 that are allowed. The source 4 word passes a single register on its way to
the SRAMs as well, so its trigger word is the word that shows the fence over.

13.4 Patch and model
--------------------

The frozen RTL, reference model and scripts stay as they are, so that make rebuilds the
frozen database. The late change is the patch ``eco/late_trigger.patch`` against ``rtl/``
and ``model/``. The target ``eco-rtl`` of ``eco/eco.mk`` copies ``rtl/``, ``model/`` and
``tb/`` to ``build/eco/src/`` and applies the patch there, and it fails on any reject.
``eco/design.json`` names that copy for the sign-off level ``pinhel_sgw_eco``.

The patch also adds a cycle model of the fence trigger to the reference model
(``sgw_fence_model``). It takes the header acceptances and log acknowledges at the pins
and gives the expected source 4 word of every cycle, and so the cycle in which the trigger
fires.

14 Flow and sign-off levels
===========================

The flow is Yosys and OpenROAD Tcl, one script per stage with a checkpoint after each
(synthesis, floorplan, power grid, placement, clock tree, routing, and finishing with fill
and GDS), driven by make. The sign-off levels are ``pinhel_sgw`` (the frozen design) and
``pinhel_sgw_eco`` (the late change). Each has its own configuration in ``signoff/``, which
includes the locked limits of its name.

15 RTL freeze
=============

The RTL is frozen at commit b2af2da, the first RTL that passes the testbench, its
mutants and its coverage. From then on an RTL change needs a reason from a report, a
review or a failing test. The outline from which the area goal is set is that of the
first synthesis of this RTL, given in the following table (run R03 in ``runs/``).

.. table:: Outline at RTL freeze

   ========================= ==========================
   Item                      Value
   ========================= ==========================
   Cells after synthesis     79,304 at WRITE_TAGS 64
   Standard-cell area        12,134 um2, scan flip-flops counted
   Macro area                5,946 um2
   Die                       283.50 x 141.75 um
   Core                      281.34 x 139.59 um
   Utilization               46.0%, aspect 2:1
   ========================= ==========================

The cell count is 1.6 times the planned 50,000. Most of it is in 512-bit and 641-bit line
registers and their multiplexers, which the planned figure did not count, and WRITE_TAGS
stays at 64, the value of its range nearest to the planned size.

Changes after the freeze are listed in the following table, each with the report that
called for it. The outline above stays fixed through them.

.. table:: RTL changes after the freeze

   ======== =================================================== ===============================
   Commit   Change                                              Reason
   ======== =================================================== ===============================
   4cf0795  ``header_txn`` of the write port gets its own clock The clock-gating check listed
            gate instead of a hold select behind the header     it as the one wide register
            gate                                                bank loaded without a gate
   4cf0795  The CRC lane partials of the old line and of the    Placed timing ended on the
            header and commit lanes are registered and summed   return valid selecting 256
            apart                                               partial bits across the die
   5024c9f  The walker's length sum is 36 bits wide instead of  In a failing testbench case a
            33, so it cannot wrap                               malformed chain whose segment
                                                                lengths wrapped the 33-bit sum
                                                                passed the length check, wrote
                                                                outside its segments and hung
                                                                the log
   ======== =================================================== ===============================
