==========================================
R06: first routed pass and sign-off
==========================================

The RTL of 4cf0795 with the synthesis recipe of R05 went through every stage in a new
checkout with an empty build folder, on eight cores. Synthesis gave 81,000 cells; the die
stays at the outline of the freeze (46.3% at the first synthesis).

.. table:: Timing by stage (SS setup, FF hold, flow SDC)

   ============================ ========== ========== ========== ===============
   Stage                        WNS (ps)   TNS (ns)   Hold (ps)  Cells
   ============================ ========== ========== ========== ===============
   Placement                    +56.7      0.00       -12.1      --
   Clock tree, before repair    -67.8      -0.78      -89.0      --
   Clock tree                   +15.3      0.00       +3.5       96,289
   Global route, before repair  -239.5     -14.32     -54.2      --
   Global route, repair 1       +5.7       0.00       -15.9      --
   Global route, rerouted 1     -89.9      -0.31      -36.8      --
   Global route, repair 2       +10.6      0.00       +5.0       --
   Global route                 -90.3      -0.09      +3.3       101,274
   ============================ ========== ========== ========== ===============

Global routing has no overflow (28.7% of the resources). Its parasitics read about 250 ps
worse than placement's on the 512-bit aligner and write-port datapaths, where single
AO21x1 cells drive 17 to 19 fF of wire with 270 to 300 ps slews::

   _086487_/Y (AO21x1_ASAP7_75t_R)   18.4 fF  291.5 ps slew  166.2 ps
   u_write_port.g_word1[28]  slack -90.3 ps

Each repair round closes setup on the routes of the moment, and the incremental route of
the touched nets then loses up to 100 ps on a few endpoints. After the second round a
single endpoint misses (-90.3 ps); the ECO stage on the extracted database resizes
three cells on that path (a trial on the global-route database with its parasitics as SPEF
took it to +17 ps).

Detailed routing on M1 to M7 took 2 hours on eight cores and up to 36.7 GB. The router's
markers fell from 37,354 after the first pass to 5,678, 4,207, 163 and 30, and reached 0
in the eighth pass; no antenna repair was needed::

   [INFO DRT-0199]   Number of violations = 37354.
   [INFO DRT-0199]   Number of violations = 163.
   [INFO DRT-0199]   Number of violations = 0.
   9_detail_route  DRC markers 0  antenna rounds 0

Extracted, the routed design missed setup on three endpoints and hold on ten::

   9_eco_before     setup WNS   -81.7 ps  TNS      -91.7 ps  hold WNS   -18.7 ps

Three ECOs on the routed database failed, and the ECO stage now only extracts and
reports, so the final database is the detailed route's:

.. table:: ECO trials on the routed database

   ============================================ ================================================
   Trial                                        Outcome
   ============================================ ================================================
   6 hold buffers and 13 resized cells, wires   1,619,337 markers at 30% of the first pass of
   of the 130 touched nets stripped, detailed   the detailed route, 44.8 GB; stopped
   route of the block
   12 threshold swaps (setup) and 6 (hold)      setup +0.2 ps, hold -15.4 ps in the flow's
   inside the global router's incremental       report; the sign-off run then found 32 nets
   mode                                         open, all on the swapped cells
   the same swaps without incremental mode      crash in the router's swap callback
                                                (GlobalRouter::addDirtyNet)
   ============================================ ================================================

The first full sign-off run, on the database of the second trial, is kept as
``runs/r06_signoff_swapped.txt``; the run of record is on the unchanged detailed route.

The final stage fills the rows and extracts again::

   10_final         setup WNS   -81.7 ps  TNS      -94.1 ps  hold WNS    -4.1 ps

``make signoff`` then ran the full sign-off of both modes at every corner (excerpt in
``runs/r06_signoff.txt``). Function, structure, crossings, equivalence of the synthesized
and final netlists, gate simulation, power, IR drop, grid, macros, placement and
parasitics pass. The misses, each a row of ``signoff/pending``:

.. table:: Sign-off misses of R06

   ==================== ===================================================================
   Check                Miss
   ==================== ===================================================================
   slack                setup -81.7 ps on 4 endpoints (func, SS); hold -4.1 ps on 6 (FF)
   electrical           slew over 0.32 ns on up to 54 pins (worst 0.84 ns at SS), one net
                        at 52.8 fF against 46.1 fF in shift
   drc                  5 rules in the sampled windows (V1.M2.EN.2 24,209, M3.S.6 2,255,
                        M2.S.6 330, V1.S.3 6, M4.S.2 2) and 8 M2 shapes missing from the GDS
   lvs                  the same 8 M2 shapes
   rtl                  374 register next states of the CRC pipeline not matched to the RTL
   routing              corner spacing on M2 to M7 (7,936 on M3), minimum area on M2
                        (27,474), end-of-line and spacing on M3 and M4, none of them in the
                        router's own count of 0
   clocks               port skew 55.5 ps against 47.1 ps at 44 port registers (SS);
                        clock slew 60.8 ps against 60 ps at 2 pins (TT)
   ==================== ===================================================================

The DRC and routing classes and the missing shapes have not been traced to their cause yet. The final stage writes the database before extraction, and whether the router's patch shapes reach the saved database was not checked; the minimum-area markers point there. The
register match fails behind ``u_log_builder.s1_op``, which synthesis re-encoded into a
register with no RTL partner; the synthesized and final netlists are equivalent, and gate
simulation and the bench pass on them.

A preview sign-off run on the same detailed route, finished and streamed in a separate
build folder before the ECO trials and stopped before its DRC ended, gave LVS 7 of 7
with no missing shape. Why the GDS of the run of record lacks 8 M2 shapes was not
examined.
