# ============================================================================
# 5_global_place.tcl
# Timing-driven global placement and electrical repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 4_scan
read_constraints $sdc_flow
set_layer_parasitics
set_dont_use [get_lib_cells [concat {*}[lmap pattern $synth_dont_use { string cat */$pattern }]]]

# ============================================================================
# Stage checks
# ============================================================================

check_constraints
check_macros
check_supply_pins

# ============================================================================
# Placement
# ============================================================================

# One tie cell for each constant pin, placed beside its load
repair_tie_fanout [lindex $tie_lo 0]/[lindex $tie_lo 1]
repair_tie_fanout [lindex $tie_hi 0]/[lindex $tie_hi 1]

global_placement -timing_driven -density $place_density

# ============================================================================
# Electrical repair
# ============================================================================

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

global_connect
check_supply_pins

estimate_parasitics -placement
report_stage_timing 5_global_place
save_checkpoint 5_global_place
