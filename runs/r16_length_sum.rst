================================================================
R16: both levels rebuilt with the length-sum mend
================================================================

R16 lays out the RTL of commit 5024c9f, whose walker keeps the sum of segment lengths in
36 bits, from a clean checkout with an empty build folder, and signs off both levels on
it: the frozen design, then the late change as its ECO on the new routed database. No
database of an earlier run was reused; the machine had none.

1. The change
=============

A chain whose segment lengths add up to the head LENGTH only modulo 2\ :sup:`33` passed
the length check, because the walker kept the sum in 33 bits and 16 segments of up to
2\ :sup:`32`-1 bytes need 36. A head of LENGTH 4 and COUNT 3 over segments of
0xFFFFFFFF, 0xFFFFFFFF and 6 bytes was walked: 4,032 data writes and 4,095 log lines,
then ``STATUS.LOG_STALL`` for good. A head of LENGTH 0xFFFFFFFD over three segments of
0xFFFFFFFF got STATUS 2 and the chain went on. Both must get STATUS 1 and end the chain.
The reference model had the same 33-bit sum, so the bench could not see it.

- RTL: ``length_sum`` is 36 bits, and the check compares it with the zero-extended head
  LENGTH (5024c9f). The synthesized design gains three flip-flops (16,712 scan flip-flops
  against 16,709 in R13).
- Model: the check sums in 64 bits (5024c9f). A segment length is now unsigned where the
  model builds records (fc87b79); held in a signed integer, a segment of 2\ :sup:`31`
  bytes or more got a sign-extended range, which a log region of about 2\ :sup:`25` lines
  would reach.
- Bench: both forms are in the ``errors`` run, each with a follow-on command, and judged
  at the pins besides the model: the completion words, the writes by kind and, in
  mid-chain, that no line of the next transaction is read (231dc12). On the walker
  before 5024c9f the run fails::

     check length_sum_wrap_mid_chain: FAIL, completions 000000025a5a1234 000000105a5a5a5c 0000001000015a5b (STATUS register 00000001); written: log lines 6, headers 2, data lines 6, commit records 2; lines of the next transaction in the chain read: 6
     check length_sum_wrap_last_transaction: FAIL, completions none (STATUS register 00000002); written: log lines 4032, headers 63, data lines 4032, commit records 0

  and on 5024c9f it passes::

     check length_sum_wrap_mid_chain: pass, completions 000000115a5a1234 0000001000015a5b; written: log lines 3, headers 1, data lines 3, commit records 1; lines of the next transaction in the chain read: 0
     check length_sum_wrap_last_transaction: pass, completions 000000115a5a1234 0000001000025a5b; written: log lines 3, headers 1, data lines 3, commit records 1

- Fault: ``length_sum_wraps`` puts the 33-bit sum back, at both levels, and must fail
  the ``errors`` run (68501f4).

Other sums and counts of descriptor fields were read for the same fault, in the walker
and the log builder: the log bound (``bound_lines``, 27 bits, from LENGTH bits 31:6 and
COUNT), the record and segment counters (bounded by COUNT at most 16), and the log
builder's line count of a transaction and its position sums, which only a transaction
that has passed the log bound reaches, so they stay below LOG_SIZE. None can outgrow its
register. Destination and source addresses advance modulo 2\ :sup:`64` in the RTL and the
model alike; the interface specification does not say what a segment that crosses
2\ :sup:`64` does.

2. Frozen level
===============

R16 began with ``make eco`` in a clean checkout of 5024c9f with an empty build folder, on
8 threads (12 for routing), as ``make signoff`` runs it. Each stage's figures, from the
flow's reports, against R15c (release 1.0.1's run of record, RTL before the mend):

.. table:: Frozen stages, R16 against R15c

   ======================= ======================== ========================
   Stage                   R16                      R15c
   ======================= ======================== ========================
   Synthesis               80,926 cells, 77 s       81,009 cells
   Scan insertion          16,712 scan flip-flops   16,709
   Detailed placement      +59.4 / -12.2 ps         --
   Clock tree              +20.5 / +3.6 ps, 250 s   +23.1 / +4.9 ps
   Global route            +33.1 / +10.0 ps, 0      +22.1 / +10.0 ps, 0
                           overflow, 2,930 s        overflow
   Detailed route          0 markers in 6 passes,   0 markers in 8 passes,
                           3,879 s, 38.2 GB peak    4,510 s
   ECO stage               +12.0 / +3.1 ps,         +5.8 / +5.5 ps,
                           0 markers, 4,267 s       0 markers
   Final stage             no Vt swap, no violation no Vt swap, no violation
                           at SS, FF and TT, 529 s  at SS, FF and TT
   ======================= ======================== ========================

Setup is WNS at SS and hold WNS at FF, both on extracted parasitics from the ECO stage on.
The detailed route's markers after each pass were 33,389, 4,776, 3,636, 141, 4 and 0. The
ECO stage found 418 pins over 75% of the 320 ps slew limit on 73 nets and buffered them
with 234 buffers, gave two slow clock pins a buffer each, inserted 404 hold buffers, and
changed 641 cells on 1,118 nets; its full reroute went 33,853, 4,764, 3,586, 126, 7, 0.
The final stage's check read no slew or capacitance violation at any corner, and TT clock
pins at worst 55.0 ps, none of 16,764 over 60 ps. The GDS stage took 18 s.

The final stage and the GDS ran beside the late change's ECO stage (section 3), pinned to
cores 12 to 14 and, a few minutes in, to 4 to 14; the core list is not part of a stage's
hash, since it does not change a result.

3. Late change
==============

The late change's stages ran on R16's frozen ECO database as ``make late-eco`` and ``make
late-gds`` run them: the patched copy's synthesis (74 s), the change list with its cones
(220 s), the ECO stage (5,239 s on 12 threads, 41.5 GB peak) and the final stage and GDS.

.. table:: Late change, R16 against R14b

   ============================= ======================== ========================
   Item                          R16                      R14b
   ============================= ======================== ========================
   Cone cells copied             1,762                    1,781
   New registers                 82                       82
   Dead cells swept              1,013                    919
   Cells added or changed        1,953                    1,959
   Setup at SS, placed, before   -93.3 ps                 --
   repair
   Route markers per pass        37,718  5,869  4,800     converged in 9 passes
                                 302  45  17  11  9  9  0
   Final stage                   28 cells one Vt faster,  --
                                 -3.3 to +11.1 ps setup,
                                 +2.6 ps hold
   ============================= ======================== ========================

The final stage's check read no slew or capacitance violation at SS, FF and TT, and TT
clock pins at worst 55.1 ps, none of 16,846 over 60 ps. The 82 new registers are spliced
into scan chain 14 (755 flip-flops before, 837 after).

4. First sign-off of the frozen level, and the fix
==================================================

``signoff run signoff/pinhel_sgw.toml --record`` on the frozen final database, at commit
88b4123 (which changes no input of a stage), gave **SIGNOFF FAIL**: 28 checks passed and
``clocks`` failed on one item::

   FAIL  clocks       15 of 16 items passed, 1218 s
         fail port_skew/func/SS/clk: 0.048521 ns (at most 0.04705), u_walker.queue_id[31]$_DFFE_PP_/CLK at 0.2914, mean 0.34; 1 of 1395 port registers over

Everything else passed, among it setup +12.0 ps at SS, hold +3.1 ps at FF, no slew or
capacitance violation (worst 0.2906 ns at FF against 0.32), IR drop 1.12% on VDD and
1.23% on VSS, 17,101 of 17,111 register next states proved equal to the RTL and 0
differences in 64 random runs, 0 routing violations, and 18 of 18 faults caught,
``length_sum_wraps`` among them. Power was 221.4 mW and the wire length 840,780 um.

The port registers' arrivals spread from -5.16% to +4.13% of the period about the
clock's mean at SS. The two earliest, ``u_walker.queue_id[31]`` (-5.16%) and
``u_walker.queue_id[47]`` (-5.00%), hang on two leaves of the queue clock gate's tree
(``clkbuf_leaf_3_u_walker.queue_clk`` and ``clkbuf_leaf_2_u_walker.queue_clk``, BUFx8
in LVT). The clock-tree stage had trimmed the port skew to 3.78% at placement, with
``u_walker.queue_id[31]`` already the worst; the routed clock wires moved it to 5.16%.

The final stage now balances port-register skew after its Vt repair (e90f457): the leaf
buffer of the furthest port register goes one Vt slower when the register is early,
faster when it is late, while the worst skew falls and setup and hold WNS keep 3 ps, until
the worst is 4.5% at most. The footprint stays, so no wire changes. Tried on the failing
final database in a session of its own, it swapped both leaves to RVT and left the worst
at 4.33% (``u_walker.queue_id[31]``), setup and hold WNS unchanged. The final stages of
both levels then ran again, with their GDS, hand-off, sign-off and checks (section 5).
The late change's sign-off at 88b4123 was stopped before its clocks check, since its final
database was to be rebuilt.

5. Second pass: both final stages again, and the sign-offs
==========================================================

At e90f457 both final stages ran again (frozen 9 min, late change 9 min, side by side).
The frozen stage swapped the same two leaves as the trial and ended at 4.33%; the late
change's stage found 5.30% and ended at 4.47%, so its level would have failed the same
item. Setup, hold and the electrical check were unchanged (frozen +12.0 / +3.1 ps, late
change +11.1 / +2.6 ps, no violation at SS, FF and TT).

The frozen sign-off (R16b, ``runs/r16_signoff.txt``) gave **SIGNOFF PASS**, 29 checks,
the lock compared: port skew 40.7 ps at SS against 47.05 ps, setup +12.0 ps at SS, hold
+3.1 ps at FF, 18 of 18 faults caught. It ran beside the late change's sign-off, and the
two together used the machine's 47 GB during their faults checks: the late change's run
was killed there (exit 137, first by hand, to let the frozen run finish) and started
again alone. Its late-check-placement (98.95% of frozen cells in place) and
check-trigger-latency (growth 0 cycles) passed.

6. The late change's sign-off (R16c)
====================================

The late change's run started alone at section 5's end did not finish: the working
session that held it ended in its faults check. Started again alone on all 15 cores, it
passed every check up to faults and was then killed by the kernel for want of memory
(exit 137): the faults check builds one simulator a planted fault, one compile a core
(each of the kernel's three reports in that run listed 14 or 15 C++ compilers at once, of
about 3 GB each), beside the command's own process of 10 to 15 GB, which the kernel
killed first. Started again alone with
``-j 6`` (``runs/r16_eco_signoff.txt``), the machine's memory in use peaked at 32 GB,
read every 15 s, and the run took 2,104 s to its routing check and 1,034 s in faults.
``make signoff`` now passes ``-j $(SIGNOFF_JOBS)``, 6 by default, to both sign-off runs.

It gave **SIGNOFF PASS**, 30 checks, the lock compared:

- setup +11.1 ps at SS (func, ``u_aligner.s1_rotate[0]`` to ``u_aligner.s2_data[267]``),
  hold +2.6 ps at FF (``u_walker.head_source[11]`` to ``u_walker.src_addr[11]``), the
  flow's final stage figures to the tenth;
- no slew or capacitance violation, worst slew 0.303 ns at FF against 0.32;
- port skew 42.1 ps at SS against 47.05 ps (``u_walker.queue_id[31]`` again the earliest),
  36.6 ps at TT and 36.9 ps at FF; clock-pin slew 55.1 ps at TT against 60;
- IR drop 1.12% on VDD and 1.23% on VSS;
- 17,183 of 17,193 register next states proved equal to the RTL, and 19 of 19 faults
  caught, ``length_sum_wraps`` and ``late_trigger_fires_late`` among them;
- power 221.6 mW, wire length 862,545 um, cell area 14,253 um\ :sup:`2`.

Its figures replace the late change's rows of ``runs/signoff.csv``, which were R14b's.
