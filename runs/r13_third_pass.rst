========================================================
R13: third full pass, from synthesis, with a clean build
========================================================

R13 ran every stage of the flow of commit 53406dc (the late ECO stage changed after it,
in 5c3ad99, and is not part of R13) in an empty build folder, from synthesis to the GDS,
with ``make place``, ``make groute`` and ``make gds``, then the sign-off. The RTL is that
of commit 4cf0795, as in R06 to R12.

1. Changes
==========

Each change answers a miss of R12 (``runs/r12_eco_reroute.rst``).

- **Register match (rtl).** Synthesis (``opt_dff``) replaced the 16
  ``u_write_port.s4_synth`` flops that load a constant one from the lane-0 magic words by
  ties, so the register match found no partner for them. The synthesis script now gives
  the registers named in ``constant_registers`` a zero init and the keep attribute before
  generic synthesis, and takes the init off again before mapping.
- **Port skew (clocks).** The tree builder balances the free registers against the gated
  banks with a chain of delay buffers on the free registers' trunk; in R11 and R12 every
  ``logbuf_wr_data`` register (the media read data into the log-buffer SRAMs) was 47 to
  76 ps late at SS. The clock-tree stage now measures the offset of every register on a
  port path from its clock's mean arrival (``flow/clock_trunk.tcl``, the timer's
  arrivals on the placement estimate, in percent of each clock's period), and removes
  the delay buffer nearest the worst late register while that lowers the worst offset; a
  removal that raises it is undone. A first version, which missed every register with a
  bus index (the database escapes the brackets, the timer does not), took two of nine on
  the R12 tree; the corrected measurement reads 5.6% of the period for
  ``logbuf_wr_data[316]`` on that tree (sign-off: 8.1%), and the corrected trim was run in
  R13 only.
- **Clock-pin slew (clocks).** On the R12 tree 43 clock pins were over the SDC's 50 ps
  at SS on the placement estimate. The clock-tree stage now gives each such pin a buffer
  halfway from its leaf driver, as the ECO stage did after routing, before timing repair.
- **Slew (electrical).** The resizer's ``repair_design`` reads no SPEF: on the routed
  database it finds no estimated parasitics (EST-0027) and sizes on wire-load models. The
  ECO stage now reads the timer's slew violators on the extracted parasitics and gives
  each such net a buffer at the centre of its loads; on the R12 ECO database it found the
  NAND2x1 net of nine loads.
- **Hold (slack).** The ECO's clock-pin buffer threshold rose from 60 to 64 ps at SS
  (about 58 ps at TT): in R12 a pin at 60.2 ps got a buffer, and its delay made the last
  hold miss.

2. Synthesis to global route
============================

Synthesis took 82 s, placement 13 min (global 631 s, detailed 155 s), the clock tree
261 s and global routing with its two repair rounds 2,499 s, all on eight threads. The
clock-tree stage buffered 47 slow clock pins and took one delay buffer off the free
registers' trunk (``build/flow/reports/7_cts_port_skew.txt``)::

   port registers 1474, target 1.0% of the period at ss
   start  port skew 3.72% at logbuf_wr_data[481]$_DFF_P_/CLK, offsets -2.55% to 3.72%
   removed delaybuf_69_clk  port skew 2.37% at u_write_port.l5_be[61]$_DFF_P_/CLK, offsets -2.37% to 2.28%
   end  1 delay buffers removed, port skew 2.37% at u_write_port.l5_be[61]$_DFF_P_/CLK

After one removal the early side binds (``u_write_port.l5_be[61]``, 2.37% early), so the
chain stops there, with the port registers within 2.4% of the period on the placement
estimate.

.. table:: Stage summaries, R12 (stages of R11) against R13

   ============================ ======================== ========================
   Stage                        R11/R12                  R13
   ============================ ======================== ========================
   6_detail_place               +20.6 / -12.3 ps         +27.4 / -12.2 ps
   7_cts                        +19.5 / -19.3 ps         +23.1 / +4.9 ps
   8_global_route before repair -205.9 / -44.0 ps        -152.3 / -50.2 ps
                                TNS -21.3 ns             TNS -3.97 ns
   8_global_route               +2.0 / +10.0 ps,         +22.1 / +10.0 ps,
                                0 overflow               0 overflow
   9_eco before repair          +9.2 / -29.3 ps          +5.2 / -9.1 ps
   ============================ ======================== ========================

Figures are setup WNS at SS / hold WNS at FF. Global routing needed 17 extra iterations
to remove overflow (R11: 10), and ended with none on any layer (M2 39.5%, M3 40.5% used).

3. Detailed route
=================

Detailed routing took 4,609 s on twelve threads at a peak of 38.4 GB: 35,474 markers
after the first pass, then 5,181, 3,757, 115, 14, 8, 8 and 0.

4. ECO stage
============

The ECO stage found two slow nets on the extracted parasitics, which the new procedure
buffered, and fourteen clock pins over 64 ps at SS: ten flops behind one gate of the
walker's segment registers (``u_walker.g_seg[11]``, 72 to 94 ps) and four clock-gate clock
pins (up to 145 ps). None of them was among the 47 pins that the clock-tree stage
buffered for its placement estimate; their slow edges come from the routed wires. It then
changed 431 cells in all and routed the design again::

   9_eco_before     setup WNS     5.2 ps  TNS        0.0 ps  hold WNS    -9.1 ps
   9_eco  before: electrical violations 16  slow clock pins 14
   eco  slew violators 16 on 2 nets, buffers 2
   eco  clock buffers at slow clock pins 14
   [INFO RSZ-0032] Inserted 413 hold buffers.
   9_eco  cells added or changed 431  nets with changed pins 838
   9_eco  signal wires removed 98992
   9_eco  DRC markers 0  antenna rounds 0
   9_eco            setup WNS    11.5 ps  TNS        0.0 ps  hold WNS     5.9 ps
   9_eco  after: electrical violations 0  slow clock pins 0

The reroute took 35,431 markers after its first pass to 0 after the eighth (5,143, 3,891,
139, 6, 2, 2), the stage 4,598 s in all on twelve threads at a peak of 42.6 GB. This time
the reroute did not open a miss: setup and hold stayed above zero, so the final stage's
Vt repair found nothing to do (0 cells faster, 0 slower, 303 s).

5. Sign-off
===========

``signoff run signoff/pinhel_sgw.toml --record`` on the final database gave SIGNOFF PASS,
29 checks passed, with nothing pending (``runs/r13_signoff.txt``). A first run on the
same database, with R12's five pending rows still in place and stopped before its routing
and faults checks, failed only on those rows, each reported with "nothing fails under the
pending row"; the rows were removed. The run with ``--release``, started a minute after
the record run and beside it, gave SIGNOFF PASS with 30 checks; its comparison with the
record may have read the R12 figures or the R13 ones, so it is to be made again alone
before a release. The own checks pass on the same database, all eleven
(``runs/r13_own_checks.txt``), and the hand-off views and reports were built from it
(``runs/r13_handoff.txt``).

.. table:: Sign-off figures, R12 against R13

   ============================ ======================== ========================
   Item                         R12                      R13
   ============================ ======================== ========================
   Setup WNS, func, SS          +5.7 ps                  +11.5 ps
   Hold WNS, FF                 -3.3 ps (one scan hop)   +5.9 ps
   Slew, SS                     0.66 ns at 9 pins        0.284 ns worst, 0 over
   Port skew, clk, SS           75.9 ps, 201 over        33.6 ps, 0 of 1,394 over
   Port skew, clk, TT / FF      64.6 / 58.1 ps           28.5 / 25.5 ps
   Clock-pin slew, TT           70.0 ps at 9 pins        52.0 ps, 0 over
   Register match               16 of 17,107 unmatched   17,098 of 17,108 proved,
                                                         check passed
   Cell area                    14,418 um2               14,244 um2
   Power                        222.1 mW                 222.2 mW
   Verdict                      SIGNOFF OPEN, 25 pass    SIGNOFF PASS, 29 pass
   ============================ ======================== ========================

The worst port register at SS is now early (``u_tracker.g_tag[45].kind[0]``, 33.6 ps
before the mean of 341.2 ps), not a late ``logbuf_wr_data`` bit. The worst hold path at
FF runs from a kept ``s4_synth`` flop to ``l5_data[90]``, at +5.9 ps.

6. Open
=======

- The late change has not been run on the R13 database. Its route on R12 was stopped at
  541 markers; the padding of commit 5c3ad99 legalized there and has not been routed.
- R13 ran the frozen level's steps of ``make signoff`` one by one in an empty build
  folder; ``make signoff`` itself, which goes on to the late change, was not run.
- The clock-tree stage works on the placement estimate, which is not calibrated to the
  routed clock wires: routing put fourteen clock pins that it had not buffered over 64 ps,
  and the ECO stage buffered them.
