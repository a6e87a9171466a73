==========================================
R04: clock tree of R03
==========================================

``flow/7_cts.tcl`` built the clk tree from its north-centre pin and the hclk tree in the
west, with clock wires at M5 resistance. The 40 clock pins of the 21 SRAMs were taken off
before the tree and hung on buffers fed from the register tree. The SDC was then read
again with the tree built, and setup and hold were repaired at SS and FF::

   7_cts_before_repair setup WNS -181.2 ps TNS -35705.2 ps hold WNS -108.4 ps
   7_cts            setup WNS     5.3 ps  TNS        0.0 ps  hold WNS    -4.5 ps

An earlier tree on the R02 netlist took 19,008 hold buffers, two thirds of them on scan
paths that hopped between branches of the tree at every flip-flop. Stitching each chain
through the flip-flops of one clock gate at a time cut the buffers on scan inputs from
6,861 to 152, and the whole repair took 9,299 buffers. Most of the rest serve SRAM
inputs, whose clocks arrive 30 to 80 ps after their flip-flops' on top of the macros'
50 ps hold time. The remaining hold misses (-4.5 ps) are in the write port, from
``s4_be`` to ``l5_be``.

The tree spreads its latency widely: at SS, clk reaches registers between 156 and
442 ps, a skew of 269 ps that the repair absorbs. Standard-cell area rose to 13,822 um2
(50% of the core with the macros).
