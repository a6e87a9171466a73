==========================================
R01: first synthesis and WRITE_TAGS
==========================================

The RTL of commit d894a4e was synthesized with ``flow/1_synth.tcl`` (LVT, RVT and SLVT,
SS views, no adder map, ABC mapping for delay at 941 ps) at two values of WRITE_TAGS. The
count at 96 came from a copy of the RTL with only the parameter's default changed.

.. table:: Synthesis at two tag counts

   ========== ======== ======== =====================
   WRITE_TAGS Cells    Flops    Cell area (um2)
   ========== ======== ======== =====================
   64         82,656   16,422   12,250 (scan counted)
   96         84,101   16,654   --
   ========== ======== ======== =====================

Both counts are well above the planned 50,000 cells, so WRITE_TAGS stays at 64, the
value in the allowed range nearest to that size, and the planned size is corrected to the
count above. The tag table is a small part of the block: 32 more tags add 1,445 cells.
Most flip-flops sit in 512-bit and 641-bit line registers. The largest groups are the
write port's output buffer (2,601, four skid entries and the pin register), the walker's
segment table (1,536), and one 512-bit register each in the write port's gather stage,
the walker's line buffer, the aligner's two stages, the staging and log-buffer write
data, and the ``mw_data`` pins.

The outline from this synthesis at 46% utilization and 2:1 aspect is a die of
284.58 x 142.29 um and a core of 282.42 x 140.13 um (``build/flow/reports/2_floorplan_outline.txt``).
This is above the 10,000 um2 of cells at which the specification allows a single row of
lane pairs. The stacked lane columns were kept, because they already place each lane's
macros above its pins.
