==========================================
Pinhel-SGW runs
==========================================

Each row below is one run of the flow that decided something. WNS and TNS are setup at
SS (0.63 V, 100 C) with 5% OCV and 28 ps uncertainty, hold is at FF, and area is the
standard-cell area inside the core. A dash means that the stage does not give the figure.
R14a and R14b carry the late change's patch on the RTL of their row, and their stage is the
late ECO with its sign-off; the ECO keeps the frozen global routes, so it gives no overflow.
R15c's row gives its frozen level with its second ECO stage (the first left six pins over
the slew limit, and the final stage stopped); R15d repeats its clock tree and global route.
R16a is R16's frozen level up to its first sign-off, which failed on port skew; R16b is the
same level after the final stage's port-skew balancing, signed off. R16c is the late change
on R16's routed database, its final stage after that balancing, signed off.

.. table:: Runs

   ====== ========= ================ ========== ========== ========= ========== ===== =========== ==========================
   Run    RTL       Stage reached    WNS (ps)   TNS (ns)   Hold (ps) Overflow   DRC   Area (um2)  Record
   ====== ========= ================ ========== ========== ========= ========== ===== =========== ==========================
   R01    d894a4e   synthesis        --         --         --        --         --    12,250      :doc:`r01_size`
   R02    d894a4e   detailed place   -711.5     -15.34     -15.9     --         --    13,415      :doc:`r02_first_place`
   R03    b2af2da   detailed place   -71.3      -1.20      -12.2     --         --    12,454      :doc:`r03_place`
   R04    b2af2da   clock tree       +5.3       0.00       -4.5      --         --    13,822      :doc:`r04_cts`
   R05    4cf0795   clock tree       -71.3      -0.27      +3.6      --         --    --          :doc:`r05_synthesis_recipe`
   R06    4cf0795   GDS, sign-off     -81.7      -0.094     -4.1      0          0     14,356      :doc:`r06_first_pass`
   R07    4cf0795   sign-off of R06  --         --         --        0          0     --          :doc:`r07_router_patches`
   R08    4cf0795   global route     +16.8      0.00       +15.0     0          --    --          :doc:`r08_global_route_margins`
   R09    4cf0795   ECO, detailed    --         --         --        --         2,072 --          :doc:`r09_eco_on_r06`
   R10    4cf0795   global route     +17.2      0.00       +10.0     0          --    --          :doc:`r10_global_route_trial`
   R11    4cf0795   GDS, sign-off    +9.2       0.00       -28.8     0          0     14,361      :doc:`r11_second_pass`
   R12    4cf0795   ECO, sign-off    +5.7       0.00       -3.3      0          0     14,418      :doc:`r12_eco_reroute`
   R13    4cf0795   GDS, sign-off    +11.5      0.00       +5.9      0          0     14,244      :doc:`r13_third_pass`
   R14a   4cf0795   late ECO, s-off  +5.4       0.00       +5.4      --         0     14,345      :doc:`r14_late_change`
   R14b   4cf0795   late ECO, s-off  +7.2       0.00       +4.3      --         0     14,352      :doc:`r14_late_change`
   R15a   4cf0795   GDS, sign-off    +10.3      0.00       +3.9      --         0     --          :doc:`r15_clean_rebuild`
   R15b   4cf0795   clock tree       +23.1      0.00       +4.9      --         --    --          :doc:`r15_clean_rebuild`
   R15c   4cf0795   GDS, sign-off    +5.8       0.00       +5.5      0          0     14,263      :doc:`r15_clean_rebuild`
   R15d   4cf0795   global route     +22.1      0.00       +10.0     0          --    --          :doc:`r15_clean_rebuild`
   R16a   5024c9f   GDS, sign-off    +12.0      0.00       +3.1      0          0     14,150      :doc:`r16_length_sum`
   R16b   5024c9f   GDS, sign-off    +12.0      0.00       +3.1      0          0     14,150      :doc:`r16_length_sum`
   R16c   5024c9f   late ECO, s-off  +11.1      0.00       +2.6      --         0     14,253      :doc:`r16_length_sum`
   ====== ========= ================ ========== ========== ========= ========== ===== =========== ==========================
