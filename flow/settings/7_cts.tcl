# ============================================================================
# 7_cts.tcl
# Clock tree settings
# ============================================================================

# Two clock pins on each 1R1W macro, one on each trace macro
set sram_clock_pin_count 40

# The platform's clock wire estimate (51 ohm/um) is that of the lower
# layers; the tree is routed on M4 to M7, so M5 stands for it.
set cts_wire_layer    M5
set cts_root_buffer   BUFx12f_ASAP7_75t_L
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_sram_buffer   BUFx8_ASAP7_75t_L
set cts_sram_levels_up 2

# Margins of the repair after the tree, in ps
set cts_setup_margin  20
set cts_hold_margin   10

# Delay buffers come off the free registers' trunk while the worst register
# on a port path is late and its offset from its clock's mean, in percent of
# the period at SS, is over this (sign-off allows 5%). At 1% the chain comes
# down until the early side binds: on the R12 tree two of nine, from 4.4% to
# 1.7% late on the placement estimate, where sign-off read 8.1% (75.9 ps)
# after routing.
set cts_port_skew_target 1.0

# Clock pins slower than this at SS on the placement estimate get a buffer
# halfway from their leaf driver: the SDC's clock-path transition limit.
set cts_clock_slew   50
set cts_leaf_buffer  BUFx4_ASAP7_75t_L
