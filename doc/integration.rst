==========================================
Pinhel-SGW integration notes
==========================================

Pinhel-SGW is one of the two transaction walkers of the CXL Type 3 persistent-memory
controller, and the chip has one instance for each x8 port. It is delivered as a flat hard
block in ASAP7, 283.50 um by 141.75 um, closed at 941 ps at SS (0.63 V, 100 C). These notes
give what the chip must supply, connect and budget. The ports and registers are specified
in the Pinhel-SGW interface specification.

Figures marked as estimates rest on the kit's SRAM macros, which have a typical view only.

1 Clocks
========

The block has two clock pins and generates no clock of its own. Its clock gates are
inside the block and need nothing from the chip. The chip supplies the clocks listed in
the following table.

.. table:: Clocks

   ======== ============= ============ ============ ========================================
   Pin      Edge          func         shift        Source
   ======== ============= ============ ============ ========================================
   clk      north centre  941 ps       10 ns        chip core clock, rising edge active
   hclk     west          2.5 ns       10 ns        fabric clock, asynchronous to clk
   ======== ============= ============ ============ ========================================

Every crossing between clk and hclk is synchronized inside the block, so the chip needs no
phase or frequency relation between them. The block's constraints add 28 ps of setup and
8 ps of hold uncertainty to both clocks and time each clock as propagated from its pin.

The port budgets of section 3 count from the mean clock arrival at the block's registers,
not from the clock pin. The mean arrival of the R16 database, as the sign-off run measured
it in the functional mode, is given in the following table. The Liberty models of
section 8 contain the insertion delay of each database in their arcs.

.. table:: Mean clock arrival at the registers, R16 database (frozen design)

   ======== =========== =========== ===========
   Clock    SS          TT          FF
   ======== =========== =========== ===========
   clk      340.0 ps    257.4 ps    211.1 ps
   hclk     195.9 ps    154.5 ps    132.0 ps
   ======== =========== =========== ===========

Every register on a port path is within this distance of its clock's mean (run R16b): clk
40.7 ps at SS (4.3% of the period), 36.8 ps at TT and 36.9 ps at FF; hclk 35.9, 28.8 and
24.6 ps.

The database with the late change (run R16c) has a mean arrival of 341.0, 258.2 and
211.8 ps for clk and 200.1, 158.2 and 135.4 ps for hclk at SS, TT and FF, and its port
registers are within 42.1, 36.6 and 36.9 ps (clk) and 36.5, 29.3 and 25.1 ps (hclk) of it.

2 Resets
========

Each clock domain has its own reset pin. Both are active low, may be asserted
asynchronously and are released through a synchronizer of their own domain inside the
block, so the chip may release them at any time. The minimum length of each reset is
given in the following table (Pinhel-SGW interface specification, section 8).

.. table:: Resets

   ======== ====== ======== ==================================================================
   Pin      Edge   Domain   Minimum low time
   ======== ====== ======== ==================================================================
   rst_n    north  clk      16 clk cycles and 8 hclk cycles, whichever is longer
   hresetn  west   hclk     16 clk cycles and 8 hclk cycles, whichever is longer
   ======== ====== ======== ==================================================================

At the functional clocks the minimum is 20 ns, and in shift it is 160 ns. Either reset may
be applied alone, and no order between them is required. Inside the block the path from
each reset pin to its synchronizer is bounded by one period of its clock (941 ps for
``rst_n``, 2.5 ns for ``hresetn``) and has no hold check. In shift mode ``test_mode``
bypasses the synchronizers, so the reset pins act directly on the flip-flops.

3 Port budgets
==============

Every input is constrained as driven by a BUFx4_ASAP7_75t_L, the size of a neighbour's port
buffer, and every output as loaded with 4 fF. The chip must not drive a port more weakly
or load it more heavily. The budgets are given in the following table. An input delay is
the time after the clock edge, at the mean arrival of section 1, at which the input may
change and by which it must be stable. An output delay is the time that the chip keeps
after the pin before the next edge. The minimum of every budget is 0 ps, so inputs must be
held, and outputs are held, until the clock edge at the mean arrival.

.. table:: Port budgets in func

   ==================== ======= ====== ========== ============ ==========================================
   Interface            Edge    Clock  Input max  Output max   Ports
   ==================== ======= ====== ========== ============ ==========================================
   host                 north   clk    376 ps     376 ps       ``cmd_*``, ``cpl_*``
   media read           south   clk    423 ps     423 ps       ``mrq_*``, ``mrs_*``
   media write          south   clk    423 ps     423 ps       ``mw_*``
   persist              east    clk    610 ps     610 ps       ``pf_flush``, ``pf_ack_*``
   AHB-Lite             west    hclk   1,250 ps   1,250 ps     ``ahb_*``
   scan on clk          west    clk    188 ps     188 ps       ``scan_in[21:0]``, ``scan_out[21:0]``,
                                                               ``scan_en``, ``test_mode``
   scan on hclk         west    hclk   500 ps     500 ps       ``scan_in[23:22]``, ``scan_out[23:22]``
   ==================== ======= ====== ========== ============ ==========================================

The scan budgets are a fifth of the period of the chain's clock. In shift both clocks run
at 10 ns, and the functional budgets are kept, so the scan ports get 2 ns and the other
ports keep the figures above. The persist budget leaves about 300 ps inside the block, so
the port flip-flops of ``pf_flush`` and ``pf_ack_*`` are placed at the pins, and the chip
must place the persist logic of the media controller close to the south-east corner.

4 Pins
======

The pins lie on the edges given in the following table. Signal pins are on M5 on the north
and south edges and on M4 on the east and west edges. The exact order, layer and position
of every pin is given in the Pinhel-SGW pin order, which is generated from the final
database and checked against it.

.. table:: Pin edges

   ======= ====== =====================================================================
   Edge    Pins   Contents
   ======= ====== =====================================================================
   North   198    host command and completion, ``clk`` and ``rst_n`` at the centre
   South   1,228  media read request, read response and media write
   East    9      persist (``pf_flush``, ``pf_ack_valid``, ``pf_ack_tag``), within
                  10 um of the south-east corner
   West    138    AHB-Lite, ``hclk``, ``hresetn``, scan and test
   ======= ====== =====================================================================

The south pins are ordered by lane, from lane 0 at the west to lane 7 at the east. Lane k
carries bytes 8k to 8k+7 of a line, so ``mrs_data[64k+63:64k]``, ``mw_data[64k+63:64k]``
and ``mw_be[8k+7:8k]`` lie together under lane k. The media controller's own line ports
should follow the same order to keep the 512-bit buses straight.

The pin order gives, for each signal pin, its name, edge, layer, the centre of its shape in
um from the lower-left corner of the block, and its direction. Supply pins are not listed
there. The pins and the outline are the same in the frozen database and in the database
with the late change.

5 Power
=======

The block routes signals on M1 to M7. M8 and M9 carry its power mesh, and its supply pins
are the M9 straps of that mesh, listed in the following table.

.. table:: Supply pins

   ======= ======= =========== ============== ============ =================================
   Net     Layer   Straps      Width          Pitch        Positions (x of left edge)
   ======= ======= =========== ============== ============ =================================
   VDD     M9      26          1.6 um         10.8 um      5.48 um + 10.8 um k, k = 0 to 25
   VSS     M9      26          1.6 um         10.8 um      2.28 um + 10.8 um k, k = 0 to 25
   ======= ======= =========== ============== ============ =================================

Every strap runs vertically from y = 1.071 um to y = 140.679 um. The chip grid must connect
to each strap, and its own M9 straps over the block must follow the same positions.

The supply at each corner and the current at the workload are given in the following
table. The current is taken from the sign-off power report at the testbench's sustained
workload, so it is an estimate, because the SRAM power comes from their typical model.

.. table:: Supply and current

   ======= ============ ============ ============ ===================================
   Net     SS           TT           FF           Current at the workload
   ======= ============ ============ ============ ===================================
   VDD     0.63 V       0.70 V       0.77 V       316 mA at TT (estimate, 221 mW of
                                                  which 184 mW in the SRAMs, run R16b)
   ======= ============ ============ ============ ===================================

The block is signed off at 3% static drop per rail, measured from its M9 straps. The drop of
the chip grid up to the straps comes on top and must be budgeted at chip level. The flow's
own static drop report assumes 3 mW for each 1R1W SRAM and 5 mW for each trace SRAM at full
rate, with the standard cells at their default activity, so its drop figures are estimates.

6 Media controller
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
- The acknowledge arrives late in the cycle (610 ps input delay) and ``pf_flush`` is
  sampled early (610 ps output delay), as the persist budget assumes.

The media controller must not be reset with the block. When the clk logic leaves reset
after ``rst_n`` rises (Pinhel-SGW interface specification, section 8), the block raises
``pf_flush`` once and ignores acknowledges and read returns for DRAIN_CYCLES (128) cycles
before it accepts a command. The controller must finish every read and acknowledge every
write that it accepted before the reset within that window.

7 Scan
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

In shift mode the clock gates are open and the reset synchronizers are bypassed. The scan
flip-flops drive the chain from their inverting output, so the data shifted out of a chain
is inverted when the chain has an odd number of flip-flops.

8 Views
=======

The views are built by ``make handoff`` from the final database of a build folder, for the
frozen design and for the database with the late change alike. They are written to the
folder's ``handoff`` directory and listed in the following table.

.. table:: Hand-off views

   ============================== ================================================================
   File                           Contents and how it is made
   ============================== ================================================================
   pinhel_sgw.gds                 layout, a copy of the flow's GDS of the final database, in
                                  which the SRAM macros are empty cells (the kit has no layout
                                  for them)
   pinhel_sgw.lef                 abstract with the signal pins, the supply straps and a full
                                  obstruction on M1 to M9 (write_abstract_lef with the occupied
                                  layers bloated)
   pinhel_sgw.v                   netlist without filler and tap cells and without supply pins
   pinhel_sgw_ss.lib              timing model at SS (0.63 V, 100 C)
   pinhel_sgw_tt.lib              timing model at TT (0.70 V, 25 C)
   pinhel_sgw_ff.lib              timing model at FF (0.77 V, 0 C)
   pinhel_sgw_ss.spef,            parasitics of the final database
   pinhel_sgw_tt.spef,
   pinhel_sgw_ff.spef
   pinhel_sgw_func.sdc            functional mode constraints, as read on the final database
   pinhel_sgw_shift.sdc           scan shift mode constraints, as read on the final database
   pinhel_sgw_pins.csv            pin order of this database
   ============================== ================================================================

Each timing model is written by write_timing_model in a session that holds one corner only,
with the kit's cell libraries of that corner, the extracted parasitics and propagated
clocks. The SRAMs have their typical view in every corner, so the SRAM arcs of every model
are estimates. The models are made in the functional mode, from the functional constraints
with the port driving cell left out, because write_timing_model would otherwise count the
clock pin's driver into every arc and the chip times its own drivers. They contain the
block's on-chip variation derates (5% on cells and nets, 15% on the SRAMs), so the chip
should not derate the block's instance again.

The flow extracts one SPEF with the kit's single extraction rule set, so the three SPEF
files are one extraction under three names, and the corners share it.

The mode SDCs are the committed constraints as the timer reads them on the final database.
Times are in ps and capacitances in fF. Port delays are given with ``-reference_pin`` at the
register nearest the mean clock arrival, so they hold only with the netlist and parasitics
of the same database.

``make handoff-reports`` writes setup and hold reports of both modes at SS and FF and the
static drop report at SS to the folder's ``reports/handoff`` directory, and
``make handoff-excerpt RUN=name`` writes their main figures to the run records. The sign-off
figures of each database stand in its sign-off record.

9 After a reset
===============

After ``rst_n`` the block's transaction and record sequence numbers restart at 0, so old
log contents would be mistaken for new records. Before new traffic, software must:

1. Wait until STATUS.DRAIN reads 0.
2. Run recovery (Pinhel-SGW interface specification, section 5.6) over every region that
   the log has used since it was last cleared. The registers show their reset values after
   ``rst_n``, so software keeps the region it set.
3. Clear each of those regions, so that no old header or commit record has a valid MAGIC
   and CRC.
4. If the region is to change, clear CTRL.ENABLE, write LOG_BASE_LO, LOG_BASE_HI and
   LOG_SIZE while STATUS.IDLE is 1, and set CTRL.ENABLE again. The new region must hold no
   valid header or commit record.

CTRL.ENABLE is 1 after reset, so the host must hold back commands until these steps are
done. An ``hresetn`` alone keeps the registers and the clk domain running. An AHB write cut
by ``hresetn`` takes effect once or not at all, so software should read the register back
before it repeats the write.

10 Open items
=============

Both levels give SIGNOFF PASS on the databases of run R16: the frozen design with nothing
pending (R16b), and so does the database with the late change, the
late change's ECO on R16's routed database (R16c). Their verdicts and figures are in the
README and in the record of run R16. The views of either database are built by ``make
handoff`` from its build folder. The following items remain
open at hand-off.

- Power, current and static drop rest on the typical-only SRAM models and are estimates.
