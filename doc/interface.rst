==========================================
Pinhel-SGW interface specification
==========================================

Pinhel-SGW is one of the two scatter-gather transaction walkers of a CXL Type 3
persistent-memory controller. A host command points to a chain of 16-byte descriptors
in media. For every transaction in the chain the block saves the old contents of the
destination lines in an undo log, fences until the log is persistent, writes the new data
gathered from a source buffer into byte-unaligned destination segments, and writes a
commit record once every data write is persistent. This document gives what is seen at
the ports and registers, fully enough to build a self-checking testbench from it.

1 Clocks, modes and parameters
==============================

The block has two asynchronous clocks. Every port belongs to one of them as listed in
section 2.

.. table:: Clocks

   ======== ============ ================ ===================================================
   Clock    Period func  Period shift     Contents
   ======== ============ ================ ===================================================
   clk      0.941 ns     10 ns            host, media and persist ports, registers, trace
   hclk     2.5 ns       10 ns            AHB-Lite register slave protocol
   ======== ============ ================ ===================================================

The two modes are set by pins. In the functional mode ``func``, ``scan_en`` and
``test_mode`` are 0. In the scan shift mode ``shift``, both are 1 and both clocks run at
100 MHz.

The size of the block is set by one parameter, which is readable in the ``WRITE_TAGS``
register.

.. table:: Parameters and fixed sizes

   ====================== ========= ============================================================
   Name                   Value     Meaning
   ====================== ========= ============================================================
   WRITE_TAGS             64        media-write tags, values 0 to WRITE_TAGS-1 on ``mw_tag``
   READ_TAGS              64        outstanding media reads, values 0 to 63 on ``mrq_tag``
   MAX_READ_LATENCY       64        cycles from an accepted read request to its return, at most
   ACK_BOUND              60        cycles from a covering flush to the acknowledge, at most
   DRAIN_CYCLES           128       drain window after a clk reset, in cycles (section 8)
   MAX_SEGMENTS           16        segments in one transaction
   RECORD_LINES           64        destination lines in one log record, at most
   ====================== ========= ============================================================

2 Ports
=======

Every input and output of the host, media and persist ports is registered at the pins.
A valid/ready output holds its data while valid is high and ready is low. Ready inputs are
sampled at the pins, so an output may be accepted one cycle after ready rises.

.. table:: Ports

   ==================== ===== ====== ====== ===========================================================
   Port                 Dir   Width  Clock  Function
   ==================== ===== ====== ====== ===========================================================
   clk                  in    1      --     core clock
   rst_n                in    1      --     core reset, active low, asynchronous assert
   hclk                 in    1      --     fabric clock
   hresetn              in    1      --     fabric reset, active low, asynchronous assert
   cmd_valid            in    1      clk    host command valid
   cmd_ready            out   1      clk    host command accepted when valid and ready
   cmd_data             in    128    clk    host command, section 3.1
   cpl_valid            out   1      clk    completion valid
   cpl_ready            in    1      clk    completion accepted when valid and ready
   cpl_data             out   64     clk    completion, section 3.4
   mrq_valid            out   1      clk    media read request valid
   mrq_ready            in    1      clk    media read request accepted when valid and ready
   mrq_addr             out   58     clk    line address (byte address bits 63:6)
   mrq_tag              out   6      clk    read tag, echoed on the return
   mrs_valid            in    1      clk    read return valid (no ready)
   mrs_tag              in    6      clk    tag of the returned read
   mrs_data             in    512    clk    returned line, byte k in bits 8k+7:8k
   mw_valid             out   1      clk    media write valid
   mw_ready             in    1      clk    media write accepted when valid and ready
   mw_addr              out   58     clk    line address
   mw_tag               out   7      clk    write tag, 0 to WRITE_TAGS-1
   mw_data              out   512    clk    line data, byte k in bits 8k+7:8k
   mw_be                out   64     clk    byte enables, bit k for byte k
   pf_flush             out   1      clk    persist flush request, one cycle per request
   pf_ack_valid         in    1      clk    persist acknowledge valid
   pf_ack_tag           in    7      clk    tag of the write that is now persistent
   ahb_hsel             in    1      hclk   AHB-Lite slave select
   ahb_haddr            in    12     hclk   byte address
   ahb_htrans           in    2      hclk   transfer type
   ahb_hwrite           in    1      hclk   write when 1
   ahb_hsize            in    3      hclk   transfer size, only 2 (word) is supported
   ahb_hwdata           in    32     hclk   write data
   ahb_hready           in    1      hclk   previous transfer done
   ahb_hreadyout        out   1      hclk   this slave is ready
   ahb_hresp            out   1      hclk   0 OKAY, 1 ERROR
   ahb_hrdata           out   32     hclk   read data
   scan_en              in    1      --     scan shift enable (0 in func)
   test_mode            in    1      --     test mode, bypasses the reset synchronizers (0 in func)
   scan_in              in    24     --     scan chain inputs
   scan_out             out   24     --     scan chain outputs
   ==================== ===== ====== ====== ===========================================================

3 Commands, descriptors and completions
========================================

3.1 Host command
----------------

A command is accepted in a cycle with ``cmd_valid`` and ``cmd_ready`` both high.
``cmd_valid`` and ``cmd_data`` are held until the command is accepted. The block holds up to
four commands, the one being walked included, and walks their chains one after another, in
acceptance order.
``cmd_ready`` is 0 while ``CTRL.ENABLE`` is 0, while the clk domain is in reset and during
the drain window after it.

.. table:: Command format (cmd_data)

   ========= ============= =================================================================
   Bits      Field         Meaning
   ========= ============= =================================================================
   63:0      CHAIN         byte address of the first descriptor; bits 3:0 are ignored
   79:64     COMMAND_ID    returned in every completion of this command
   127:80    --            ignored
   ========= ============= =================================================================

3.2 Descriptors
---------------

A descriptor is 16 bytes, little-endian, so descriptor i of a 64-byte media line is bits
128i+127:128i of that line. Descriptors are read from media with ordinary read requests,
a line at a time. The block may read descriptor lines ahead of the one it is decoding,
beyond a link or the end of the chain, and discards what it does not use.

.. table:: Descriptor format

   ========= ============= =================================================================
   Bits      Field         Meaning
   ========= ============= =================================================================
   63:0      ADDRESS       head: source buffer byte address; segment: destination byte
                           address; link: byte address of the next descriptor (bits 3:0
                           ignored)
   95:64     LENGTH        head: total bytes of the transaction; segment: bytes of the
                           segment; link: ignored
   111:96    TAG           head: transaction tag, returned in the completion; otherwise
                           ignored
   113:112   KIND          0 head, 1 segment, 2 link, 3 reserved
   114       LAST          head: last transaction of the chain; segment: last segment of
                           the transaction; link: ignored
   119:115   --            ignored
   124:120   COUNT         head: number of segments, 1 to 16 (0 is an error); otherwise
                           ignored
   127:125   --            ignored
   ========= ============= =================================================================

A chain is a sequence of transactions. A transaction is one head followed by exactly
COUNT segments. A link may stand anywhere, also between a head and its segments, and the
walk goes on at its ADDRESS. The chain ends after the last segment of a transaction whose
head has LAST set. A chain must not loop, since links are followed without limit.

The data of a transaction is taken in order from the source buffer. Segment j receives
source bytes starting at source offset equal to the sum of the lengths of segments 0 to j-1.
Destination segments may overlap each other and may share lines; each segment is handled
on its own, in segment order.

3.3 Checks
----------

Every descriptor of a transaction (its head, all its segments and the links between them)
is read and checked before any media write of that transaction is issued. The checks, in
the order in which they are applied, are listed in the following table.

.. table:: Descriptor checks

   ================================================================== ======= ==================
   Condition                                                          STATUS  Chain
   ================================================================== ======= ==================
   a descriptor of KIND 3                                             1       ends
   a segment where a head is expected, or a head where a segment is   1       ends
   expected
   head COUNT is 0 or above 16, or head LENGTH is 0                   1       ends
   a segment LENGTH is 0                                              1       ends
   LAST of segment j is not equal to (j = COUNT-1)                    1       ends
   the segment lengths do not add up to the head LENGTH               1       ends
   the log bound of section 5.5 exceeds LOG_SIZE - 1                  2       goes on
   ================================================================== ======= ==================

A transaction that fails a check issues no media write and gets a completion with that
status, in its place in the completion order. After a STATUS 1 completion, the rest of the
chain is not read, and the block goes on with the next command. The length sum is 36 bits
wide, enough for 16 segments of 2\ :sup:`32`-1 bytes, so it cannot wrap.

3.4 Completions
---------------

Every transaction of a chain gets exactly one completion. Completions are returned in the
order of the transactions, across commands too. An OK completion is returned only once the
commit record of its transaction is persistent.

.. table:: Completion format (cpl_data)

   ========= ============= =================================================================
   Bits      Field         Meaning
   ========= ============= =================================================================
   15:0      TAG           tag of the transaction's head, also when that head fails a
                           check; 0 if no head was read for it
   31:16     COMMAND_ID    from the command
   35:32     STATUS        0 OK, 1 descriptor error, 2 log region too small
   36        END           1 on the last completion of the command
   63:37     --            0
   ========= ============= =================================================================

4 Media and persist ports
=========================

4.1 Reads
---------

A read request is accepted when ``mrq_valid`` and ``mrq_ready`` are both high. The media
controller returns every accepted read exactly once, in request order, with
``mrs_valid`` high for one cycle, the request's tag on ``mrs_tag`` and the line on
``mrs_data``, at most MAX_READ_LATENCY cycles after acceptance and at most one return per
cycle. ``mrs_*`` has no ready: the block issues a read only when it has room for the
return. At most 64 reads are outstanding. A read tag is presented again only after the
cycle of its return.

A read returns the line with the effect of every write accepted before it and of no write
accepted after it (the media controller orders accepted writes and reads of one line in
their acceptance order). The order in which
the block issues descriptor, source and old-line reads is free, apart from rule R4 of
section 6.

4.2 Writes
----------

A write is accepted when ``mw_valid`` and ``mw_ready`` are both high. It writes the bytes of
``mw_data`` whose ``mw_be`` bit is 1 into line ``mw_addr``. Log lines, record headers and
commit records are written with all 64 byte enables set. Data writes have the byte enables of
the part of the line that the segment covers, a single contiguous range. The tag is held by
the write from its acceptance until its acknowledge. A write tag is presented again only
after the cycle of its acknowledge.

4.3 Flush and acknowledge
-------------------------

``pf_flush`` high in a cycle asks the media controller to make persistent every write
accepted in that cycle or earlier. The block raises ``pf_flush`` in every cycle that
follows a cycle in which a write was accepted, so every accepted write is covered by the
flush of the next cycle. The block may raise it at other times too.

The media controller acknowledges every accepted write exactly once, with one
``pf_ack_valid`` cycle carrying its tag, at most one acknowledge per cycle, no later than
ACK_BOUND cycles after the first flush that covers the write. It may acknowledge earlier,
before any flush, and in any order. An acknowledged write is persistent.

At a power loss, every acknowledged write is persistent. A write that was accepted but not
acknowledged may or may not be persistent, independently of the others. Writes to one line
take effect in their acceptance order.

5 Undo log
==========

5.1 Region
----------

The log is a circular region of LOG_SIZE lines starting at line address LOG_BASE (both in
registers). A log position is an offset from 0 to LOG_SIZE-1, and position p is media
line LOG_BASE + p. LOG_BASE + LOG_SIZE must not exceed 2\ :sup:`58`. The head is the
position after the space reserved for the newest record, its header and, for a
transaction's last record, its commit record included. The tail is the first position
still in use. Both start at 0 after ``rst_n`` and after a write to LOG_BASE or LOG_SIZE.

5.2 Records
-----------

Each segment is cut into records of at most 64 destination lines, in address order. For a
record of N lines starting at destination line D, the block reads the N old lines, writes
them to log positions p to p+N-1 (modulo LOG_SIZE) in destination order, and then writes
the record header to position p+N. The header is presented only after every old line of
the record has been accepted. A record's data writes start only when every log write of the
record, header included, is acknowledged (R1). The data writes of a transaction are
presented in record order: a record's first data write waits until every data write of the
earlier records of the same transaction has been accepted. Without this, a later segment's
bytes on a shared line could be overwritten by an earlier segment whose fence cleared late.

Every record gets the next record sequence number, and every transaction that passes its
checks gets the next transaction number. Both count from 0 after ``rst_n`` and wrap at
2\ :sup:`32`.

.. table:: Record header (one line, all fields little-endian)

   ========= ============= =================================================================
   Bytes     Field         Meaning
   ========= ============= =================================================================
   3:0       MAGIC         0x5347574C
   7:4       SEQUENCE      record sequence number
   11:8      TRANSACTION   transaction number
   13:12     TAG           transaction tag
   14        LINES         N, 1 to 64
   15        --            0
   23:16     LINE_ADDRESS  D, the first destination line address (58 bits, zero-extended)
   59:24     --            0
   63:60     CRC           CRC-32C of section 5.4
   ========= ============= =================================================================

5.3 Commit record
-----------------

When every data write of a transaction is acknowledged, and the commit record of the
previous transaction is acknowledged, the block writes the transaction's commit record to
the log position after the header of the transaction's last record, reserved with that
record. The commit records are thus written, and made persistent, in transaction order.

.. table:: Commit record (one line)

   ========= ============= =================================================================
   Bytes     Field         Meaning
   ========= ============= =================================================================
   3:0       MAGIC         0x5347574D
   7:4       RECORDS       number of records of the transaction
   11:8      TRANSACTION   transaction number
   13:12     TAG           transaction tag
   59:14     --            0
   63:60     CRC           CRC-32C of section 5.4
   ========= ============= =================================================================

When a commit record is acknowledged, the tail moves to the position of that commit
record, so the newest commit record stays in the log and everything before it is free.

5.4 CRC
-------

The CRC is CRC-32C (Castagnoli, reflected polynomial 0x82F63B78, initial value
0xFFFFFFFF, final exclusive-or 0xFFFFFFFF, bytes taken least significant bit first), as
used by iSCSI, so CRC-32C of the ASCII bytes "123456789" is 0xE3069283. For a header it runs
over the N old lines in log order, byte 0 of each line first, and then over the 64 bytes of
the header with bytes 63:60 set to 0. For a commit record it runs over the 64 bytes of the
commit record with bytes 63:60 set to 0. The result is stored little-endian in bytes 63:60.

5.5 Space
---------

A record needs N+1 log lines, and the last record of a transaction one more for the commit
record. The block waits until the region has room for them. The head descriptor bounds the
log lines of the whole transaction with LENGTH L and COUNT S by

   B = D + floor(D / 64) + S + 1, where D = floor(L / 64) + 2S.

A transaction with B > LOG_SIZE - 1 gets a STATUS 2 completion and writes nothing. Any
transaction that passes this check can always complete, since space is only held by
earlier transactions, which commit.

5.6 Recovery
------------

Recovery software restores the media after a power loss as follows. It reads the log
region and takes as valid every record header and commit record whose MAGIC and CRC are
right. Let K be the highest TRANSACTION among valid commit records (none: every
transaction is uncommitted). Every valid header whose TRANSACTION is above K (counted
modulo 2\ :sup:`32` from the oldest) is undone, by writing its N old lines from the log back
to lines D to D+N-1, in decreasing SEQUENCE order. Headers of transactions K or below are
ignored. After recovery, every transaction is either wholly applied or wholly absent, and
every transaction whose completion was returned is applied. The block itself never runs
recovery.

After ``rst_n`` the numbers restart at 0, so before new traffic follows a reset, every
region that the log has used since it was last cleared is recovered and cleared. The
registers show their reset values after ``rst_n``, so software keeps the region it set.

6 Ordering rules
================

The block keeps these rules at all times.

- R1: no data write of a record is presented before every log write of that record,
  header included, is acknowledged.
- R1a: the data writes of one transaction are presented in record order (section 5.2).
- R2: the commit record of a transaction waits for the acknowledge of every data write of
  the transaction and of the previous transaction's commit record. A completion waits for
  the acknowledge of its commit record, and completions are returned in transaction order.
- R3: a write tag is presented again only after the cycle of its acknowledge (section 4.2).
  ``pf_flush`` is high in every cycle that follows an accepted write.
- R4: an old-line read or a source-line read of line X, where an earlier transaction
  covers X, is presented only in a cycle after that transaction's write to X is accepted,
  whether or not that write is staged. Records of one transaction are not held against
  each other.
- R5: a transaction whose log bound exceeds the region gets a STATUS 2 completion before
  anything of it is written. A full log stalls the walk.
- R6: after a power loss at any cycle and recovery as in section 5.6, every transaction is
  wholly applied or wholly absent.

Where requests meet on one line or resource, the outcome is as follows.

.. table:: Outcomes where requests meet

   ============================================ ==================================================
   Case                                         Outcome
   ============================================ ==================================================
   two transactions write one line              the later one's old-line read is presented after
                                                the earlier one's data write to that line is
                                                accepted, so the later log holds the earlier data;
                                                the line ends with the later data in the bytes
                                                both cover
   two segments of one transaction share a      each segment logs and writes the line with its own
   line                                         byte enables, in segment order; the order of the
                                                second segment's old-line read against the first
                                                segment's data write is free
   a segment's bytes overlap an earlier         the later segment's bytes win
   segment's bytes in one transaction
   acknowledge for a tag that no write holds    ignored
   (stale, or during the drain window)
   two acknowledges in consecutive cycles for   both taken; each frees its own write
   writes of one record
   read and write of one line outstanding       order of presentation is the only order the
   together                                     block relies on; the media controller orders
                                                accepted writes before later reads
   a transaction's source line is written by    the source read is presented after that write is
   an earlier transaction                       accepted, so the later transaction copies the
                                                earlier one's data
   a later transaction writes a line of an      the earlier source read is accepted first, so the
   earlier transaction's source buffer          earlier transaction copies the data from before the
                                                later write; source reads are presented in record
                                                order, and a record's data comes only from its own
                                                staged source lines
   a transaction's source buffer overlaps its   the bytes written where they overlap are
   own destination                              unspecified (old or new source data); R1 to R6
                                                still hold
   two commit records outstanding together      cannot happen; a commit record is presented only
                                                after the previous one is acknowledged (R2)
   ============================================ ==================================================

7 Latency and throughput
========================

A registered acknowledge updates the fence state of its record in the next cycle. If an
acknowledge presented in cycle n completes the fence of a record whose first data line is
already staged, and no other write is waiting at the write port, the record's first data
write is presented on ``mw_*`` in cycle n+6 or earlier, with ``mw_ready`` high.

Independent aligned 4 KiB transactions keep the write port at least 90% busy
(``mw_valid`` and ``mw_ready`` both high), with media read latency up to 32 cycles and the
persist round trip at ACK_BOUND. Such a transaction costs 130 write cycles: 64 old lines,
its header, 64 data lines and the commit record.

The write port serves, in this order of priority: the commit record, data lines of
fence-cleared records (oldest record first), and log lines and headers. Before the arbiter,
the commit record's CRC takes the CRC unit only in a cycle without an old-line return. With
no old line returning, the commit record is presented on ``mw_*`` about 14 cycles after the
last acknowledge that it waits for (R2) is at the pins, and each cycle with an old-line
return adds one. Under 4 KiB load the commit record thus reaches the port up to about 37
cycles after it is due, and data lines of younger records go first meanwhile.

8 Resets
========

Each reset pin is taken asynchronously into a synchronizer in its own domain, and the
synchronizer output passes through two more flip-flops before it reaches the logic. Both
assertion and release therefore reach every flip-flop on one clock edge. The logic is in
reset from the third edge after the pin falls and leaves it at the fifth edge after the
pin rises (one edge later if the pin changes within the setup time of an edge).
Transfers in the cycles before the reset takes effect complete normally.
Each reset must be held low for at least 16 clk cycles and 8 hclk cycles, whichever is
longer (20 ns at the functional clocks). A reset of one domain alone leaves the other
domain running.

.. table:: Behaviour in and after each reset

   ====================================== ===================================================
   Case                                   Behaviour
   ====================================== ===================================================
   ``rst_n`` low                          ``cmd_ready``, ``cpl_valid``, ``mrq_valid``,
                                          ``mw_valid`` and ``pf_flush`` are 0;
                                          ``pf_ack_*`` and ``mrs_*`` are ignored; registers
                                          return to their reset values; every command,
                                          transaction and tag is dropped
   first DRAIN_CYCLES cycles after the    ``pf_flush`` is high in the first of them;
   clk logic leaves reset                 acknowledges and read returns are ignored;
                                          ``cmd_ready``, ``mrq_valid`` and ``mw_valid`` stay
                                          0; STATUS.DRAIN is 1
   AHB access while the clk domain is in  ERROR response; a write has no effect. An access
   reset, or one in flight when it starts that starts less than 6 hclk cycles before the
                                          clk domain leaves reset may instead be served
   ``hresetn`` low                        ``ahb_hreadyout`` 1, ``ahb_hresp`` 0; registers
                                          keep their values; the clk domain runs on
   AHB access cut by ``hresetn``          no response; a write takes effect once or not at
                                          all; never twice
   first AHB access after either reset    served normally; after ``hresetn`` the slave
                                          takes its first address phase at the fifth rising
                                          edge of hclk after ``hresetn`` rises (the sixth if
                                          ``hresetn`` rises within the setup time of an edge),
                                          and ignores transfers before it; the data phase of
                                          an ignored transfer ends with ``ahb_hreadyout`` 1,
                                          ``ahb_hresp`` 0 and read data 0
   ====================================== ===================================================

Every clk-domain register is reset by ``rst_n`` only, so the clk logic never sees a
register change that the AHB master did not request.

9 Registers
===========

The registers are reached over AHB-Lite on hclk. Each access crosses to the clk domain and
back, so ``ahb_hreadyout`` is low for several cycles. Only word transfers (``ahb_hsize``
= 2) are supported. Any other size gets an ERROR response and has no effect.
``ahb_haddr[1:0]`` is ignored. An address that is not listed reads 0 and ignores writes,
with an OKAY response. Bits outside the listed fields read 0 and ignore writes. The ERROR
response takes two cycles, as AHB-Lite requires.

.. table:: Register map

   ======= ================ ===== ============= ==============================================
   Offset  Name             Type  Reset         Fields
   ======= ================ ===== ============= ==============================================
   0x000   ID               RO    0x53475701    block identifier
   0x004   CTRL             RW    0x00000001    [0] ENABLE: accept commands
   0x008   STATUS           RO    --            [0] IDLE: 1 once the last completion has
                                                been accepted and no command is queued
                                                (descriptor lines read ahead may still be
                                                returning);
                                                [1] LOG_STALL: the walk waits for log space;
                                                [2] DRAIN: drain window after ``rst_n``
   0x00C   WRITE_TAGS       RO    WRITE_TAGS    the parameter's value
   0x010   LOG_BASE_LO      RW    0x00100000    LOG_BASE bits 31:0 (line address)
   0x014   LOG_BASE_HI      RW    0x00000000    [25:0] LOG_BASE bits 57:32
   0x018   LOG_SIZE         RW    0x00001000    log region size in lines
   0x01C   LOG_HEAD         RO    0             head position
   0x020   LOG_TAIL         RO    0             tail position
   0x024   DONE_COUNT       RO    0             STATUS 0 completions returned (wraps)
   0x028   ERROR_COUNT      RO    0             STATUS 1 and 2 completions returned (wraps)
   0x030   TRACE_CTRL       RW    0             [2:0] SOURCE; [4] ARM: write 1 to start a
                                                capture, reads 1 while armed
   0x034   TRACE_MASK       RW    0             trigger mask on trace word bits 31:0
   0x038   TRACE_MATCH      RW    0             trigger value on trace word bits 31:0
   0x03C   TRACE_POST       RW    0             [7:0] words captured after the trigger word
   0x040   TRACE_STATUS     RO    0             [0] ARMED; [1] TRIGGERED; [2] DONE;
                                                [15:8] write index; [23:16] trigger index
   0x044   TRACE_INDEX      RW    0             [7:0] word to read back
   0x048   TRACE_DATA0      RO    --            bits 31:0 of the word at TRACE_INDEX
   0x04C   TRACE_DATA1      RO    --            bits 63:32
   0x050   TRACE_DATA2      RO    --            bits 95:64
   0x054   TRACE_DATA3      RO    --            bits 127:96
   0x060   FENCE_TRIGGER    RW    0             [0] ENABLE; [15:8] COUNT (late change, section 11);
                                                reserved and reading 0 in the frozen design
   ======= ================ ===== ============= ==============================================

Writes to LOG_BASE_LO, LOG_BASE_HI and LOG_SIZE take effect only while STATUS.IDLE is 1 and
CTRL.ENABLE is 0; at other times they are ignored. A write that takes effect sets the head
and tail to 0. Clearing CTRL.ENABLE stops the acceptance of commands; the transactions
already accepted run to their completions. A write to CTRL takes effect before the access
completes on AHB, and commands may be taken or refused from its start.

10 Trace
========

The trace captures a 128-bit word per clk cycle from the source that TRACE_CTRL.SOURCE
selects into a 256-word buffer. Writing TRACE_CTRL with ARM set clears TRIGGERED and DONE,
sets the write index to 0 and starts the capture: one word per cycle at the write index,
which then increments and wraps at 256. The first captured word for which
(word[31:0] & TRACE_MASK) = TRACE_MATCH is the trigger word; its index is kept as the
trigger index and TRIGGERED is set. The late change adds the fence trigger of section
11.3 as a second condition for the trigger word. After TRACE_POST further words the capture stops,
ARMED falls and DONE rises. Writing TRACE_INDEX while ARMED is 0 loads the word at that
index into TRACE_DATA0 to TRACE_DATA3; while ARMED is 1 the data registers are not
changed.

Each source word holds pin events of one cycle, after a fixed delay. The tag and address
fields of sources 0 and 1 show the pins in every cycle, also without the valid bit.

.. table:: Trace sources

   ====== ================ ==========================================================================
   Source Name             Word
   ====== ================ ==========================================================================
   0      write port       [0] write accepted; [7:1] ``mw_tag``; [65:8] ``mw_addr``;
                           [66] ``pf_flush``; [67] ``pf_ack_valid``; [74:68] ``pf_ack_tag``;
                           others 0
   1      read port        [0] read request accepted; [6:1] ``mrq_tag``; [64:7] ``mrq_addr``;
                           [65] ``mrs_valid``; [71:66] ``mrs_tag``; others 0
   2      tracker          tracker state, listed in the specification
   3      walker           walker state, listed in the specification
   4      fence state      fence wait of each record slot, section 11.4 (late change; 0 in the frozen
                           design)
   5..7   --               0
   ====== ================ ==========================================================================

11 Late change: fence-wait trigger
==================================

The late change adds a trace trigger that fires when the fence of a record waits longer
than a programmable count, and trace source 4, which shows the fence wait of every record
slot. It exists only in the database with the late change. In the frozen design, offset
0x060 reads 0 and ignores writes, and source 4 captures words of 0. With FENCE_TRIGGER at
its reset value the block with the late change behaves as the frozen design does: the
register reads 0, no fence is timed, the fence trigger never fires and source 4 captures
words of 0.

11.1 Fence wait
---------------

In this section cycles are clk cycles, and an event in cycle n is at the pins in that
cycle. Records take the record slots 0 to 7 in turn, and the first record after ``rst_n``
takes slot 0, so the slot of a record is its SEQUENCE (section 5.2) modulo 8.

The fence of a record waits from cycle h, in which its header is accepted (``mw_valid``
and ``mw_ready`` high), to cycle a, in which the last outstanding acknowledge of the
record's log lines and header is presented on ``pf_ack_*``. The wait is D = a - h cycles,
at least 1 because the header is acknowledged after it is accepted. The wait starts at the
header because the header is the last log write of the record, so D measures the persist
round trip and not the log writes, whose pace depends on the read latency and on the load
of the write port. A media controller that keeps ACK_BOUND gives D of at most 61 (the flush
in cycle h + 1 plus 60 cycles), so a COUNT of 61 or more fires only on a late or lost
acknowledge.

At the end of cycle q the fence of a record is waiting when h <= q < a, and it has then
waited q - h cycles. An acknowledge thus ends the wait within the cycle in which it is
presented. A waiting fence is over when q - h >= COUNT. A fence is over in some cycle
exactly when D > COUNT, and it is first over in cycle h + COUNT.

A fence is timed only while FENCE_TRIGGER.ENABLE is 1. Every header accepted after the
write that sets ENABLE has completed on AHB starts a timed wait, and a header accepted
while that write is in progress may or may not start one. A write that clears ENABLE
ends every timed wait before the write completes, and those fences stay untimed when
ENABLE is set again. Acknowledges that the block ignores (section 6) do not end a wait.

11.2 Register
-------------

FENCE_TRIGGER at offset 0x060 holds the fields in the following table. Like every clk
register it is reset by ``rst_n`` only.

.. table:: FENCE_TRIGGER (0x060)

   ====== ======== ===== ====== ==================================================================
   Bits   Field    Type  Reset  Meaning
   ====== ======== ===== ====== ==================================================================
   0      ENABLE   RW    0      1 times the fences of new headers and enables the fence trigger
   7:1    --       RO    0      ignore writes
   15:8   COUNT    RW    0      the longest wait, in cycles, that does not fire, 0 to 255
   31:16  --       RO    0      ignore writes
   ====== ======== ===== ====== ==================================================================

A write takes effect in any state, also while the trace is armed. A new COUNT applies to the
waits that are already running, from a cycle within the register access.

11.3 Trigger
------------

The fence trigger holds at the end of every cycle q in which at least one timed fence is
over. The trace takes it like a match of TRACE_MASK and TRACE_MATCH: the trigger word is
the first word captured while ARMED for which either condition holds, and TRIGGERED then
keeps later conditions from taking effect until the next ARM.

The fence trigger of cycle q is taken in the word that the trace writes in cycle q + 3.
Sources 0, 1 and 4 show the pins or the fence state of cycle k - 3 in the word written in
cycle k, so with these sources the trigger word is the word that describes cycle q. With
source 4 it is the first captured word whose OVER field is not 0.

A match with TRACE_MASK 0 and TRACE_MATCH 0 holds in every word. To trigger on the fence
alone, software sets TRACE_MATCH to a value with a bit outside TRACE_MASK (TRACE_MASK 0 and
TRACE_MATCH 1, for example).

11.4 Trace source 4
-------------------

The word of source 4 that is written in cycle k describes the state at the end of cycle
q = k - 3. Its fields are given in the following table for each record slot r, 0 to 7. All
three fields of a slot are 0 while its fence is not waiting and timed, and LOG_PENDING is
at least 1 while it is. With ENABLE 0 every word of source 4 is 0.

.. table:: Trace word of source 4, fence state

   ================= ============= ==========================================================
   Bits              Field         Meaning
   ================= ============= ==========================================================
   r                 OVER          the fence of slot r is over
   8r+15:8r+8        WAIT          q - h for the waiting fence of slot r, held at 255 from
                                   cycle h + 255 on
   3r+74:3r+72       LOG_PENDING   log lines and header of slot r whose acknowledge was not
                                   presented in cycle q or before, 1 to 7, where 7 stands
                                   for 7 or more
   127:96            --            0
   ================= ============= ==========================================================

The fields take the bits 7:0 (OVER), 71:8 (WAIT) and 95:72 (LOG_PENDING), so the trigger
match of section 10 sees OVER and the WAIT fields of slots 0 to 2.

11.5 Limits and special cases
-----------------------------

The outcomes at the limits of the count and in the special cases are listed in the
following table, with h and a as in section 11.1.

.. table:: Fence trigger at its limits

   ============================================ ==================================================
   Case                                         Outcome
   ============================================ ==================================================
   D = COUNT, the last acknowledge in cycle     the fence is never over and does not fire
   h + COUNT
   D = COUNT + 1, the last acknowledge in       the fence is over in cycle h + COUNT alone, and
   cycle h + COUNT + 1                          the trigger word describes that cycle
   the last acknowledge presented in cycle      not over, because the acknowledge ends the wait
   h + COUNT, in which the fence would first    within its own cycle; the same acknowledge one
   be over                                      cycle later comes too late, and the trigger fires
                                                although the fence clears before the trigger
                                                word is written
   COUNT 0                                      every timed fence is over from its cycle h until
                                                it clears, since D is at least 1; the trigger
                                                word is the first word captured while a timed
                                                fence waits
   COUNT 255                                    fires for D of 256 or more; WAIT stays at 255
                                                from cycle h + 255 until the fence clears
   several fences over in one cycle             OVER shows each of them, and the trace takes
                                                one trigger
   a fence becomes over after the trigger       shown in OVER of the later words only
   word
   a fence is already over when ARM is written  the trigger word is the first word captured
                                                (index 0)
   ENABLE cleared while fences wait             their waits end; OVER, WAIT and LOG_PENDING
                                                are 0 and the fence trigger stops
   ``rst_n`` alone in mid-wait                  FENCE_TRIGGER returns to 0 and every timed
                                                wait is dropped, together with the trace
                                                state; nothing fires until ENABLE is written
                                                again, and the fences of records written before
                                                the reset are never timed
   ``hresetn`` alone in mid-wait                FENCE_TRIGGER keeps its value; timing, the
                                                fence trigger and the capture go on in clk
                                                unchanged
   ============================================ ==================================================
