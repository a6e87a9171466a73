==========================================
R11: second pass through every stage
==========================================

R11 took the RTL of 4cf0795 through the flow of commit 560b925 (stages 1 to 9) in an empty
build folder, synthesis included. Against R06 it keeps the state encodings in synthesis,
scans the four retiming flops of the reset synchronizers, repairs at global route with
margins (setup 40 ps, hold 10 ps, slew and capacitance 30%) and buffers the hold endpoints
that the resizer leaves behind, legalizes only new and resized cells in each repair round,
routes on twelve threads, and saves every database before extraction.

.. table:: Timing by stage, R06 and R11 (SS setup, FF hold, flow SDC)

   ============================ ============ ============ ============ ============
   Stage                        R06 WNS (ps) R11 WNS (ps) R06 hold     R11 hold
   ============================ ============ ============ ============ ============
   Placement                    +56.7        +20.6        -12.1        -12.3
   Clock tree, before repair    -67.8        -210.4       -89.0        -93.3
   Clock tree                   +15.3        +19.5        +3.5         -19.3
   Global route, before repair  -239.5       -205.9       -54.2        -44.0
   Global route, repair 1       +5.7         +6.0         -15.9        +10.0
   Global route, rerouted 1     -89.9        -67.2        -36.8        +9.2
   Global route, stage result   -90.3        +2.0         +3.3         +10.0
   Detailed route, extracted    -81.7        +9.2         -18.7        -7.3
   ============================ ============ ============ ============ ============

Synthesis gave 81,092 cells and the same netlist as R08; 16,693 flops are scanned and only
the 12 synchronizer stages are not. The hold repair after the tree stopped at -19.3 ps on
SRAM data inputs (RSZ-0064) after about 9,700 hold buffers. Those inputs need about 130 ps
of data delay, because the gated register banks that drive them are clocked about 70 ps
before the SRAMs (the tree spreads the registers' arrivals from 180 to 442 ps). Global
routing needed 10 overflow iterations to reach 0 overflow (M2 40%, M3 41%), inserted 3,320
hold buffers over two rounds, and took 48 minutes. The first reroute lost 73 ps again on
the repaired paths; the second round recovered it, and its reroute lost nothing::

   8_global_route_repair_1 setup WNS     6.0 ps  TNS        0.0 ps  hold WNS    10.0 ps
   8_global_route_rerouted_1 setup WNS   -67.2 ps  TNS    -1279.3 ps  hold WNS     9.2 ps
   8_global_route_rerouted_2 setup WNS     2.0 ps  TNS        0.0 ps  hold WNS    10.0 ps

Detailed routing took 86 minutes on twelve threads (R06: 115 on eight), with 25,125
markers after the first pass, 4,286 after the second, and 0 after the seventh, at a peak
of 39.2 GB. No antenna repair was needed. On the extracted route, setup read +9.2 ps and
hold -7.3 ps (flow SDC), with one net of nine loads at 660 ps slew::

   9_eco_before     setup WNS     9.2 ps  TNS        0.0 ps  hold WNS    -7.3 ps
   9_eco  before: electrical violations 9
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 48 hold buffers.
   9_eco  cells added or changed 49  nets rerouted 97

The ECO stage's detailed route did not finish. In a new session the router swept the
whole block as in R09, with 753 markers after its first pass and 668 after its second,
and then stopped on a pin without an access point (DRT-1231) at the D pin of an
unchanged flop whose net had been rerouted. The stage cleared that net's wires and started
again, which repeated the sweep (1,421 and 1,336 markers) and stopped the same way at the
scan input of another unchanged flop::

   9_eco  detailed route attempt 1 stopped: DRT-1231
   [ERROR DRT-1231] Pin pf_wr_addr\[1\]$_SDFFE_PP0P_/D does not have access point
   9_eco  detailed route attempt 2 stopped: DRT-1231
   [ERROR DRT-1231] Pin oldest\[2\]$_SDFFE_PN0P_/SI does not have access point

Each attempt costs about 37 minutes before it stops, so the stage was stopped after 100
minutes. Both pins sit on nets that the hold repair buffered, and both stops came at the
start of the router's third pass, never in its first. Clearing one net a time does not
converge, and the cause of the missing access point was not found.

The final stage and the GDS were then built from the detailed route itself, in a build
folder of their own (``build/r11dr``, with the routed database in place of the ECO's), and
signed off with ``-D flow_build=build/r11dr``. This is not what ``make signoff`` builds,
because that runs the ECO stage; the figures below are those of the routed database
without its last repair.

.. table:: Sign-off of the R11 route (``signoff run signoff/pinhel_sgw.toml -D flow_build=build/r11dr --record``)

   ================= ======= ==========================================================
   Group             Result  Figure or first miss
   ================= ======= ==========================================================
   slack             fail    setup met in every mode and corner (+9.2 ps at SS); hold
                             -28.8 ps at SS on 2 scan-input paths, -16.6 ps at FF on 23
   electrical        fail    one net of nine loads, 0.67 ns at SS against 0.32 ns
   clocks            fail    port skew 75.6 ps at SS against 47.1 ps (201 of 1,391
                             registers), clock-pin slew 109 ps at 7 pins at TT
   rtl               open    16 of 17,107 next states, write-port l5_data behind 16
                             s4_synth registers without a partner
   routing, drc, lvs pass    0 violations, 0 markers, clean
   equiv, gatesim    pass    final netlist equal to synthesis; 24 of 24 runs
   crossings, power, pass
   ir, grid, macros
   antenna           N/A     the kit has no antenna rules
   ================= ======= ==========================================================

The project's own checks all pass on the same database (``make own-checks
CHECKS_ODB=build/r11dr/6_final.odb``). The hold misses on ``scan_in[13]`` and
``scan_in[12]`` come from the port budget, which counts from the mean clock arrival, at
flops clocked 64 ps after it; the port skew grew from R06's 55.5 ps with the tree's spread
of 180 to 442 ps. Neither was addressed in this run.

The late change ran on this route up to legalization (``make late-eco LATE_ECO_ROUTE=0
ECO_FROZEN=build/r11dr ECO_FROZEN_BUILT=1``): 206 changed or new registers, 1,743 cone
cells, 897 cells swept, 1,840 cells changed, setup at SS +9.2 ps and hold at FF -14.1 ps
after its repair (changed nets on placement estimates), and 99.10% of the frozen cells in
place (``make late-check-placement``). It was not rerouted.
