==========================================
Pinhel-SGW runs
==========================================

Each row below is one run of the flow that decided something. WNS and TNS are setup at
SS (0.63 V, 100 C) with 5% OCV and 28 ps uncertainty, hold is at FF, and area is the
standard-cell area inside the core. A dash means that the stage does not give the figure.

.. table:: Runs

   ====== ========= ================ ========== ========== ========= ========== ===== =========== ==========================
   Run    RTL       Stage reached    WNS (ps)   TNS (ns)   Hold (ps) Overflow   DRC   Area (um2)  Record
   ====== ========= ================ ========== ========== ========= ========== ===== =========== ==========================
   R01    d894a4e   synthesis        --         --         --        --         --    12,250      :doc:`r01_size`
   R02    d894a4e   detailed place   -711.5     -15.34     -15.9     --         --    13,415      :doc:`r02_first_place`
   ====== ========= ================ ========== ========== ========= ========== ===== =========== ==========================
