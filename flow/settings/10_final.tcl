# ============================================================================
# 10_final.tcl
# Final stage settings
# ============================================================================

# The final views keep the names that the sign-off configuration reads.
set final_name        6_final
# One filler set for each Vt, whose implant the filler continues
set fill_cells        [concat {*}[lmap vt $vt_list { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# Vt repair before filler, in ps: the setup margin, the hold slack that a
# cell must keep to be made faster, and the setup slack that it must keep to
# be made slower
set final_setup_margin  5
set final_setup_guard   10
set final_hold_guard    30

# Slew after the last route, in percent of the limit: drivers of pins within
# this margin of it are made one Vt faster
set final_slew_margin   3

# Port-register skew after the last route, in percent of the period (sign-off
# allows 5), and the setup and hold WNS in ps that a leaf swap must keep
set final_port_skew_target 4.5
set final_port_skew_guard  3

# Register clock-pin slew at TT, in ps: sign-off's limit for ASAP7
set final_clock_slew_tt 60
