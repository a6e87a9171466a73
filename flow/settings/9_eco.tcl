# ============================================================================
# 9_eco.tcl
# ECO settings on the routed database
# ============================================================================

# Margins of the ECO on extracted parasitics, in ps. The ECO routes the
# design again, which moved slack by up to 24 ps; the final stage's Vt repair
# mends what that leaves.
set eco_setup_margin  10
set eco_hold_margin   10
set eco_slew_margin   10
set eco_cap_margin    10

# Clock pins slower than this at SS get a buffer halfway from their leaf
# driver. Sign-off allows 60 ps at TT, where the same pins are about 10%
# faster; 64 ps at SS stands for about 58 ps at TT. At 60 ps the ECO of R12
# buffered a pin at 60.2 ps that met the limit at TT, and the buffer's delay
# made the last hold miss.
set eco_clock_slew    64
set eco_clock_buffer  BUFx4_ASAP7_75t_L

# Buffer that takes over the loads of a net over its slew limit
set eco_slew_buffer   BUFx4_ASAP7_75t_L
