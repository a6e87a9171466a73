# ============================================================================
# 8_global_route.tcl
# Global routing settings
# ============================================================================

# Equal adjustments on every layer. Taking more of M2 and M3 (0.50 and 0.35,
# R08) needed all 50 overflow iterations and read 91 ps worse before repair.
set grt_adjustments   {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Margins of the repair on global-route parasitics, in ps. Rerouting the
# touched nets lost up to 100 ps on a few endpoints in R06, so setup is
# repaired with margin.
set grt_setup_margin  40
set grt_hold_margin   10
set grt_slew_margin   30
set grt_cap_margin    30
set grt_rounds        2

# Buffer for hold endpoints that the resizer leaves behind
set hold_endpoint_buffer BUFx2_ASAP7_75t_R
