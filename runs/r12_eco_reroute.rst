============================================
R12: ECO stage that routes the design again
============================================

R12 ran the ECO stage of commit 0374c05 on the R11 detailed route (``build/flow``, stages
1 to 9 of flow 560b925), then the final stage of commit 2db97af, the GDS and the sign-off.
The stages before the ECO were not rerun. Their scripts changed after R11 only in ECO
settings and procedures that they do not call, so ``make`` took them as built
(``make eco -o droute``, then ``make gds -o droute``).

1. Changes
==========

Three changes went into the ECO stage.

- **Reroute.** R09 and R11 rerouted only the nets whose pins had changed, in a new session.
  The router's first three passes swept the whole die anyway (about 20 minutes each on
  twelve threads), and both runs stopped with DRT-1231 on pins of unchanged flops (R09 in
  its first pass, R11 at the start of its third). The stage now removes every signal wire after the edits and
  routes the design again from its global routes, which ``global_route -end_incremental``
  updates for the changed nets. It first checks that every net with two or more pins has
  a global route.
- **Reference register of the port budgets.** The SDC picks the register nearest the mean
  clock arrival when it is read. The stage read it before the SPEF, so the pick was made
  on arrivals without wires (``u_aligner.s1_bytes[12]``, 352.7 ps early at SS), where
  sign-off picks a register at 330.7 ps. Hold at ``scan_in[13]`` read -7.3 ps in the flow
  against -28.8 ps at sign-off. The stage now reads the SDC again on the extracted tree,
  then the SPEF, and reads -29.3 ps.
- **Slow clock pins.** Register clock pins slower than 60 ps at SS get a clock buffer
  halfway from their leaf driver. One leaf net of R11 joins a dummy load of the tree
  builder and two flops 50 um apart, and its far pin saw 121.8 ps at SS (109 ps at TT at
  sign-off).

The ECO margins rose from 5 to 10 ps, and the ECO settings moved to a file of their own.

2. ECO stage
============

The stage changed 780 cells: 764 hold buffers, 14 clock buffers, one slew buffer and one
Vt swap. It then removed 100,903 signal wires and routed the design again::

   9_eco_before     setup WNS     9.2 ps  TNS        0.0 ps  hold WNS   -29.3 ps
   9_eco  before: electrical violations 9  slow clock pins 17
   [INFO RSZ-0032] Inserted 764 hold buffers.
   9_eco  cells added or changed 780  nets with changed pins 1542
   9_eco  signal wires removed 100903
   9_eco  DRC markers 0  antenna rounds 0
   9_eco            setup WNS    -6.3 ps  TNS       -6.3 ps  hold WNS   -13.8 ps
   9_eco  after: electrical violations 9  slow clock pins 9

The route converged like a first route: 35,691 markers after the first pass, 5,049,
3,745, 154 and 0 after the eighth, in 85.7 minutes on twelve threads at a peak of 42.6 GB.
No DRT-1231 stop occurred.

.. table:: ECO reroute methods on the routed database

   ================================ ===================================================
   Method                           Outcome
   ================================ ===================================================
   R09, R11: changed nets only      every pass sweeps the die (about 20 min each), and
                                    DRT-1231 stops it on an unchanged flop; clearing the
                                    named net repeats the sweep and does not converge
   R12: every signal wire removed,  0 markers after eight passes, 86 minutes, no stop
   global routes kept
   ================================ ===================================================

The reroute moved slack by up to 24 ps. Setup went from +9.2 ps to -6.3 ps on one path
into ``u_aligner.s2_data``, and hold from +10 ps (the repair's margin on the route before)
to -13.8 ps on the scan hop from ``ahb_hrdata[11]`` into ``ahb_hrdata[12]``, whose clock
pin had just been given a buffer. A second ECO round would move slack again by as much.
The final stage therefore gained a repair that needs no wire change. Cells on setup paths
under 5 ps move one Vt faster while their hold slack stays over 10 ps, and cells on failing
hold paths move one Vt slower while their setup slack stays over 30 ps. A cell of another
Vt has the same footprint and pins, so every wire stays. The resizer's own Vt move
(``repair_timing -sequence vt_swap``) was tried first and left the design reading as not
routed, so the stage stopped at its own check; the swaps are now made by the stage's own
procedures, with the global router's incremental mode open for its callbacks::

   10_final_before  setup WNS    -6.3 ps  TNS       -6.3 ps  hold WNS   -13.8 ps
   vt_repair  cells made faster for setup 21
   vt_repair  cells made slower for hold 1
   10_final_swapped setup WNS     6.1 ps  TNS        0.0 ps  hold WNS    -3.3 ps
   10_final         setup WNS     6.1 ps  TNS        0.0 ps  hold WNS    -3.3 ps

The last hold miss is the scan hop itself: its launching flop is already at the slowest Vt.

Two misses were not mended. The slew repair of the ECO ran on wire-load estimates, not on
the SPEF (EST-0027), and missed the one slow net: a NAND2x1 (``_079128_``) driving nine
loads at 661 ps at SS. Nine clock pins stay over 60 ps at SS.

3. Port skew
============

All 201 port registers over the port-skew limit in R11 are ``logbuf_wr_data`` bits, late by
47 to 76 ps at SS; no port register is early by more than 38.2 ps. They are free
registers: their clock reaches them through ``clkbuf_regs_0_clk``, the root of the tree that
the tree builder gives the registers outside the clock gates, behind a chain of nine delay
buffers (``delaybuf_67_clk`` to ``delaybuf_75_clk``, about 17.5 ps each at SS) that the
builder inserted to balance that tree against the gated ones. A model on R11's sign-off
arrivals at SS (16,613 clock pins of clk, 1,866 of them free, 1,391 port registers) moves
every free register earlier by 17.5 ps for each delay buffer removed:

.. table:: Port skew at SS against the number of delay buffers removed (model)

   ========= =============== =========================== =================
   Removed   Mean (ps)       Port registers (ps from     Over 47.1 ps
                             the mean)
   ========= =============== =========================== =================
   0         359.0           -38.2 to +75.6              201
   1         357.0           -36.2 to +60.1              65
   2         355.1           -34.3 to +44.6              0
   3         353.1           -34.3 to +44.6              0
   4         351.1           -49.8 to +46.6              1
   ========= =============== =========================== =================

Two or three fewer delay buffers on the free registers' trunk would bring port skew within
the limit. The change moves 1,866 registers by 35 to 52 ps against the gated banks, so it
belongs in the clock-tree stage, ahead of timing repair, and was not tried on the routed
database. The model leaves out the SRAM clock buffers that hang on the tree.

4. Late change on the R12 ECO database
======================================

The late change ran on the R12 ECO database with the same reroute
(``make late-gds ECO_FROZEN_BUILT=1``). Up to legalization it gave 206 endpoints, 1,743
cone cells, 82 new registers, 897 cells swept, 1,854 cells changed (R11: 1,840), setup at
SS -84.0 ps after placement and -8.8 ps after its repair (changed nets on placement
estimates), and 99.11% of the frozen cells in place (``make late-check-placement
LATE_ECO_ROUTE=0``). Its reroute converged far more slowly than the frozen design's:

.. table:: Markers after each pass of the detailed route

   ====== ============================== ==============================
   Pass   Frozen design, ECO stage       Late change
   ====== ============================== ==============================
   1      35,691 (21.0 min)              41,358 (21.6 min)
   2      5,049 (29.4 min)               7,715 (30.0 min)
   3      3,745 (20.2 min)               6,534 (20.7 min)
   4      154 (10.5 min)                 1,569 (17.3 min)
   5      8                              1,155 (9.0 min)
   6      2                              905 (8.0 min)
   7      2                              740 (6.2 min)
   8      0                              541 (5.7 min)
   ====== ============================== ==============================

The route was stopped in its ninth pass, about two hours in, so that the frozen design's
final stage and sign-off could run; the router takes 42 GB of the machine's 47, and the
sign-off was not run beside it. The late change therefore has no
routed database, final views or sign-off in R12. Its new cells sit next to what they
connect to, anywhere in the core; where the remaining markers lie was not read. Padding
around each new cell, or placing the cells in the east column's free area as the
specification provisions, are the next candidates.

5. Sign-off
===========

The frozen design was signed off with ``signoff run signoff/pinhel_sgw.toml --record``
on ``build/flow`` and, side by side, with ``--release``. Against R11 (the route without
the ECO), setup stays met and hold is down to one endpoint:

.. table:: Sign-off of R11 and R12

   ================= ============================== ==============================
   Group             R11 (route without ECO)        R12
   ================= ============================== ==============================
   slack             setup +9.2 ps at SS; hold      setup +5.7 ps at SS; hold
                     -28.8 ps at SS on 2            -3.3 ps at FF on one scan
                     endpoints, -16.6 ps at FF      hop, met at SS and TT
                     on 23
   electrical        one net, 0.67 ns at SS         the same net, 0.66 ns at SS
   clocks            port skew 75.6 ps at SS,       port skew 75.9 ps at SS,
                     clock-pin slew 109 ps at TT    clock-pin slew 70.0 ps at TT
                     at 7 pins                      at 9 pins
   rtl               16 registers unmatched         the same 16 (same netlist)
   other groups      pass                           pass (faults 17 of 17)
   verdict           SIGNOFF FAIL                   SIGNOFF OPEN (every miss is
                                                    pending)
   ================= ============================== ==============================

The release run (``--release``) gave SIGNOFF FAIL with 26 checks passed and rtl, slack,
clocks and electrical failed, since a release admits no open item. Every own check passes
on the R12 database (``runs/r12_own_checks.txt``), and the hand-off reports agree with
sign-off on the one hold miss (``runs/r12_handoff.txt``). The stages were run one by one
on the R11 build (``make gds -o droute``, ``make handoff``, the sign-off runs and the own
checks), as ``make signoff`` runs them; ``make signoff`` itself, from a clean checkout,
was not run.
