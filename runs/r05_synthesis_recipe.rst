==========================================
R05: synthesis recipe for delay
==========================================

The RTL of commit 4cf0795 (two changes after the freeze) went through ``make groute``
with the synthesis recipe of R03. Placement came out 166 ps worse than R03 for nearly the
same RTL, and the report of stage 6 was full of adders and range compares::

   6_detail_place   setup WNS -236.9 ps  TNS -16021.4 ps  hold WNS -11.9 ps

   r4_src_line[0]  SDFHx1  QN   114.5
   OA211x2 OA31x2 MAJx2 MAJx2 AOI21x1 OA222x2 OA22x2 AOI21x1 OA222x2 OR5x1 AO32x1
   OA211x2 OA211x2 MAJx2 AO21x1 MAJx2 AND3x1 OA21x2 MAJx2 MAJx2  (20 cells)
   u_tracker.src_above[0]  D  1126.0   slack -236.9

The 58-bit compare is a ripple chain of carry cells. Yosys maps every compare and adder
to a Brent-Kung carry tree, and the ABC recipe of stage 1 (``&syn2``, ``&synch2`` and
``&if -g`` rounds) rewrote those trees for size, so the outcome changed from one
netlist to the next. Timing the netlists of stage 1 at zero wire load in OpenSTA showed
the cause before placement:

.. table:: Zero-wire timing of the synthesized netlist at SS

   ============================== ================ =================
   Figure                         AIG rewriting    Structural choices
   ============================== ================ =================
   Worst setup slack              -99.6 ps         +196.1 ps
   Total negative slack           -2.05 ns         0.00 ns
   Cells                          78,649           81,000
   Cell area with macros          16,702 um2       16,840 um2
   ============================== ================ =================

Stage 1 now runs ``strash; dch; map -B 0.9`` and the same sizing steps. ``dch`` keeps the
carry trees as structural choices and ``map`` picks the fastest cover, for 3% more cells
and 1.3% more cell area. The die stays at the outline of the freeze, at 46.3%.

.. table:: Before and after, RTL of 4cf0795

   ============================== ================ =================
   Figure                         R05 (rewriting)  R06 (choices)
   ============================== ================ =================
   Setup WNS after placement      -236.9 ps        +56.7 ps
   Setup TNS after placement      -16.02 ns        0.00 ns
   Setup WNS after the tree       -71.3 ps         +15.3 ps
   Hold WNS after the tree        +3.6 ps          +3.5 ps
   Hold buffers of the tree stage 9,058            8,972
   ============================== ================ =================

The run with the old recipe was stopped at global routing. Its global route, repeated
outside the flow on three cores to try the stage script, read -133.4 ps before repair.
