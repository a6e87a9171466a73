==========================================
R03: placement of the RTL that passes the bench
==========================================

The RTL of commit b2af2da went through ``make place`` with scan chains stitched by clock
gate after global placement (22 chains on clk, 2 on hclk). It is the first RTL that passes
the bench, and it carries the fixes of the R02 path groups: a flat acknowledge decode,
pipelined R4 compares, registered drain and retirement signals and a one-hot read
steering. Synthesis gave 79,304 cells and the outline below.

.. table:: Outline at R03

   ======================= ==========================
   Item                    Value
   ======================= ==========================
   Cells after synthesis   79,304
   Cell area (scan)        12,134 um2
   Macro area              5,946 um2
   Die                     283.50 x 141.75 um
   Core                    281.34 x 139.59 um
   Starting utilization    46.0%
   ======================= ==========================

Stage 6 has no setup repair, so its report gives the placed netlist as synthesized::

   6_detail_place   setup WNS   -71.3 ps  TNS    -1198.8 ps  hold WNS   -12.2 ps

The failing groups are now short: the R4 range compares in the tracker (-71.3 ps, 8
endpoints, from the walker's read range across the block) and a few adders in the log
builder and walker. A trial ``repair_timing -setup`` on this database, outside the flow,
gave::

   worst slack max 0.07
   tns max 0.00

so the placed design meets the period with the sizing that the clock-tree stage applies
anyway. The stage's static drop estimate fell to 2.11% on VDD and 2.03% on VSS with the
denser grid.

.. table:: Before and after

   ============================= ========== ==========
   Figure                        R02        R03
   ============================= ========== ==========
   Cells                         82,656     79,304
   Register WNS at placement     -129.3 ps  -71.3 ps
   TNS at placement              -15.34 ns  -1.20 ns
   WNS after a setup repair      --         +0.07 ps
   Static drop, VDD              4.97%      2.11%
   ============================= ========== ==========
