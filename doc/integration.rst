==========================================
Pinhel-SGW integration notes
==========================================

Pinhel-SGW is one of the two transaction walkers of the CXL Type 3 persistent-memory
controller, and the chip has one instance for each x8 port. It is delivered as a flat hard
block. These notes give what the chip must supply and connect. The ports and registers are
specified in the Pinhel-SGW interface specification.

1 Clocks and resets
===================

The chip supplies the clocks and resets listed in the following table.

.. table:: Clocks and resets

   ========== ========================================================================
   Port       Requirement
   ========== ========================================================================
   clk        core clock, 941 ps (1.0625 GHz), from the north centre
   hclk       fabric clock, 2.5 ns (400 MHz), asynchronous to clk, from the west
   rst_n      core reset, active low, may be asserted asynchronously
   hresetn    fabric reset, active low, may be asserted asynchronously
   ========== ========================================================================

Both clocks run at 100 MHz in scan shift. Each reset must be held low for at least 16 clk
cycles and 8 hclk cycles, whichever is longer, which is 20 ns at the functional clocks.
The block releases each reset through its own synchronizer. Either reset may be applied
alone, and no order between them is required.

2 Media controller
==================

The block relies on the media controller for the following behaviour (Pinhel-SGW
interface specification, section 4).

- Accepted writes are ordered before later reads of the same line, and writes to one line
  take effect in acceptance order.
- Every accepted read returns once, in request order, within MAX_READ_LATENCY (64) cycles
  and at most one return per cycle.
- ``pf_flush`` asks for every write accepted in that cycle or earlier to be made
  persistent. The controller may withhold an acknowledge until a flush covers the write.
- Every accepted write is acknowledged once, at most one acknowledge per cycle, within
  ACK_BOUND (60) cycles of the first flush that covers it. An acknowledged write must be
  persistent at a power loss.
- The acknowledge arrives late in the cycle (610 ps external delay) and ``pf_flush`` is
  sampled early, as the persist budget assumes.

The media controller must not be reset with the block. After ``rst_n`` is released the
block raises ``pf_flush`` once and ignores acknowledges and read returns for DRAIN_CYCLES
(128) cycles before it accepts a command. The controller must finish every read and
acknowledge every write that it accepted before the reset within that window.

3 Pins
======

The pins lie on the edges given in the following table. The block is a rectangle of 2:1
aspect with the long edges north and south. Its final outline is fixed at RTL freeze and
given by the LEF.

.. table:: Pin edges

   ======= =====================================================================
   Edge    Pins
   ======= =====================================================================
   North   host command and completion, ``clk`` and ``rst_n`` at the centre
   South   media read request, read response and media write (1,228 pins)
   East    persist (``pf_flush``, ``pf_ack_valid``, ``pf_ack_tag``), within
           10 um of the south-east corner
   West    AHB-Lite, ``hclk``, ``hresetn``, scan and test
   ======= =====================================================================

The south pins are ordered by lane, from lane 0 at the west to lane 7 at the east. Lane k
carries bytes 8k to 8k+7 of a line, so ``mrs_data[64k+63:64k]``, ``mw_data[64k+63:64k]``
and ``mw_be[8k+7:8k]`` lie together under lane k. The media controller's own line ports
should follow the same order to keep the 512-bit buses straight. The persist pins are
placed at the south-east corner because their budget leaves about 300 ps inside the
block, so the chip should place the persist logic of the media controller close to that
corner.

4 Power and routing
===================

The block routes signals on M1 to M7. M8 and M9 carry its power mesh, and the M9 straps
of that mesh are its supply pins, to which the chip grid connects. The block is signed off
at 3% static drop per rail measured at those pins, so the drop of the chip grid up to the
M9 straps comes on top and must be budgeted at chip level. The block draws about 140 mW
(estimate).

5 Scan
======

The block has 24 scan chains of at most 1,000 flip-flops each, 22 on clk and 2 on hclk,
on ``scan_in[23:0]`` and ``scan_out[23:0]`` at the west edge. The modes are set by pins, as
given in the following table.

.. table:: Modes

   ======== ========== =========== ==============================
   Mode     scan_en    test_mode   Clocks
   ======== ========== =========== ==============================
   func     0          0           941 ps and 2.5 ns
   shift    1          1           both 10 ns (100 MHz)
   ======== ========== =========== ==============================

In shift mode the clock gates are open and the reset synchronizers are bypassed, so the
reset pins act directly. The scan flip-flops drive the chain from their inverting output,
so the data shifted out of a chain is inverted when the chain has an odd number of
flip-flops.

6 Views
=======

The Makefile builds the hand-off views from a clean checkout and the installed tools:
GDS, LEF, Liberty, the netlist, SPEF and the SDC of each mode. The same is done for the
frozen design and for the database with the late change. The RTL, the pin order, and the
timing and IR reports of both databases are handed over with them.

7 After a reset
===============

After ``rst_n`` the block's transaction and record sequence numbers restart at 0, so old
log contents would be mistaken for new records. Before new traffic, software must:

1. Wait until STATUS.DRAIN reads 0.
2. Run recovery over the log region (Pinhel-SGW interface specification, section 5.6).
3. Clear the log region, so that no old header or commit record has a valid MAGIC and CRC.
4. If the region is to change, clear CTRL.ENABLE, write LOG_BASE_LO, LOG_BASE_HI and
   LOG_SIZE while STATUS.IDLE is 1, and set CTRL.ENABLE again.

CTRL.ENABLE is 1 after reset, so the host must hold back commands until these steps are
done. An ``hresetn`` alone keeps the registers and the clk domain running. An AHB write cut
by ``hresetn`` takes effect once or not at all, so software should read the register back
before it repeats the write.
