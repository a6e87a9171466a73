================================================================
R14: the late change on the signed-off frozen database (R13)
================================================================

R14 ran the late change's stages (``make late-gds ECO_FROZEN_BUILT=1``) on the routed
and signed-off frozen database of R13 (``build/flow``, flow 53406dc), then its sign-off
with ``--record``, its hand-off views and the two checks of the late change. The RTL is
that of commit 4cf0795 with the patch ``eco/late_trigger.patch``. It ran twice: R14a with
the ECO stage of commit 00f63d4, and R14b with the two fixes that R14a's sign-off called
for (commit 23a7111) and the corrected fault list of the late change's sign-off (commit
7581771).

1. R14a: first route of the late change
=======================================

Synthesis of the patched copy took 83 s and the change list with its cones 254 s. The
ECO stage (5,932 s on 12 threads) copied 1,781 cone cells and 82 new registers into the
database, swept 919 dead cells, spliced the 14 new scan flops into one chain, repaired
the change only (setup at SS -83.0 to +11.4 ps on the placement estimate, hold at FF
-8.9 to -4.1 ps, the rest on frozen scan-input paths whose cells the repair may not
touch), legalized 1,885 cells with one free site on either side, and routed every signal
net again from the kept global routes. The route converged in eight passes, against 541
markers after eight passes on the R12 database without the free sites::

   39,636  6,570  4,725  254  9  1  1  0      (markers after each pass)

It took 91 min 45 s at 41.5 GB peak. The final stage read setup -67.4 ps at SS on the
extracted routed database; its Vt repair made 71 cells faster, to +5.4 ps at SS, with
hold +5.4 ps at FF. (Its summary line after the swaps printed -430.6 ps from the timer's
worst slack over both corners while the SS report of the same step gave +5.4 ps; the
figures after extraction of the final database agree with sign-off.)

The placement check gave 99.06% of the frozen standard cells at their frozen places (0
moved, 919 removed by the sweep, 21 macros unchanged); the trigger-latency check gave 3
cycles frozen, 3 with the late change, growth 0.

Sign-off (``signoff run signoff/pinhel_sgw_eco.toml --record``): SIGNOFF FAIL, 28 checks
pass, two fail:

- **electrical.** 17 pins on 7 nets of the change over the 320 ps slew limit at SS, in
  both modes; worst ``late_cell_1318/A`` at 430 ps. Their nets had been repaired on the
  placement estimate, which on the legalized placement read 239 to 279 ps at six of these
  pins: routing made them up to 1.59 times slower. Four of the seven nets are frozen
  ``source_words`` register outputs (SDFHx1) that gained a copied load; three are driven
  by copied gates.
- **electrical, port_buffers.** ``rst_n`` drove a copied gate directly: the cone of the
  new registers holds a copy of the reset mux (``test_mode`` and ``rst_n``), and the ECO
  tied its input to the port's own net instead of the output of the port's buffer.
- **faults.** None of the 14 planted bugs was caught: the patches change ``rtl/``, while
  the late change's bench reads the patched copy in ``build/eco/src``; two entries named
  patches that had been renamed, and one named ``goals``, which no fault can fail.

Every other check passed: setup +5.4 ps at SS, hold +5.4 ps at FF, port skew 33.9 ps,
clock-pin slew 53.1 ps at TT, rtl (register match), lvs, drc, routing, frozen (ports,
pins, pin order and outline kept; 1,885 cells added, 919 removed, 12 resized, 0 moved),
bench, coverage (99.5% lines, 99.1% branches), mutants (96.7%, 95.0% control), power
222.4 mW at TT, static drop 1.23%.

2. Fixes for R14b
=================

- The ECO stage maps a cone's port input onto the output of the port's single input
  buffer where the frozen design has one, else onto the port's net (``test_mode``, whose
  frozen loads are gates).
- The change's nets are repaired to a 40% slew margin (the frozen stages keep 10%): with
  the measured ratio of 1.59, an estimate within 192 ps stays within 305 ps after the
  route.
- The late change's fault list equals the frozen level's 17 planted bugs, each followed
  by ``make eco-rtl`` in the copy so that the patched copy carries the bug, and adds one
  in the trigger itself (``late_trigger_fires_late``: a wait over the count fires, not a
  wait of the count), for the directed test of a wait of exactly the count. Every patch
  was seen to apply under the late change's patch with no fuzz; whether the bench
  catches each one is the sign-off's to say.

3. R14b
=======

R14b ran the ECO stage of commit 23a7111 on the same frozen database (synthesis and the
change list were reused: their inputs had not changed). A first start was stopped by the
kernel's out-of-memory killer in the route's first pass, while R14a's sign-off ran beside
it; the stage was started again with nothing heavy beside it. A comment of the stage
script that gave R14a's slow nets as 8 (they are 7) was corrected after R14b, so the
stage's inputs of the last commit differ from R14b's by that comment only.

The ECO stage (6,958 s) repaired the change to the 40% slew margin and legalized 1,959
cells (74 more than R14a; their split between slew and timing repair was not read),
with setup +11.5 ps at SS and hold -4.1 ps at FF on the estimate (the same frozen
scan-input paths as in R14a). ``rst_n`` now drives only its input buffer. The route converged in nine passes, in 109 min at 42.8 GB peak::

   39,045  6,402  5,000  311  77  23  12  12  0      (markers after each pass)

The final stage read setup -19.1 ps at SS on the extracted database and made 52 cells
faster, to +7.2 ps; hold +4.3 ps at FF; no slew, capacitance or fanout violator in the
flow's own report. (Its summary line after the swaps again printed a corner-wide worst
slack, -544.9 ps, that the SS report of the same step does not show.) Picture:
``runs/r14_eco_routed.png``, cells not at their frozen place in orange.

The placement check gave 99.06% of the frozen standard cells at their frozen places (0
moved, 919 removed, 21 macros unchanged), and the trigger-latency check growth 0 (3
cycles in both). The hand-off views and reports were built (``make handoff
FLOW_BUILD=build/eco``, ``make handoff-excerpt RUN=r14``, ``runs/r14_handoff.txt``):
setup +7.2 ps at SS and hold +4.3 ps at FF in the functional mode.

Sign-off of R14b:

- ``signoff run signoff/pinhel_sgw_eco.toml --record``: started twice, each time beside
  other sign-off runs, and both times stopped by the kernel's out-of-memory killer (the
  sign-off process held 10 to 14 GB). The second run had passed 29 checks with none
  failed (every check but faults and record) when it was stopped in its faults check.
- ``signoff run signoff/pinhel_sgw_eco.toml --release`` (beside that second record run):
  **SIGNOFF PASS**, 31 checks pass, nothing pending (``runs/release_1.0.txt``). Setup +7.2
  ps at SS, hold +4.3 ps at FF, every mode and corner met; slew and capacitance within;
  port skew 31.5 ps at SS for clk (0 of 1,394 port registers over) and 34.4 ps for hclk;
  clock-pin slew 53.4 ps at TT; register match 17,180 of 17,190 next states proved and 0
  differences in 64 random runs; 18 of 18 faults caught, the trigger's among them;
  ``[frozen]``: 1,959 cells added, 919 removed, 42 resized, 0 moved, ports, pins, pin order
  and outline kept. Its record check compared with R14a's figures, the only ones of this
  level in ``runs/signoff.csv`` at that time.
- ``signoff run signoff/pinhel_sgw_eco.toml --record --only
  bench,size,placement,routing,power,slack,constrained,exceptions``: the checks that give
  the 15 recorded figures, run after the release run had ended (a CI run of the project
  ran beside it), to write R14b's figures to ``runs/signoff.csv``.
  SIGNOFF PARTIAL (as any run with ``--only``), 8 of 8 checks pass, 15 figures written;
  they equal the release run's figures.
