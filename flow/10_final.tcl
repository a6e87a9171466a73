# ============================================================================
# 10_final.tcl
# Filler, final database and extracted timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] vt_repair.tcl]
source [file join [file dirname [info script]] slew_repair.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]

load_checkpoint 9_eco
set_layer_parasitics
set_dont_use [get_lib_cells [concat {*}[lmap pattern $synth_dont_use { string cat */$pattern }]]]

# ============================================================================
# Vt repair on the routed database
# ============================================================================

extract_saved $build_dir/9_eco.odb $build_dir/10_final_before.spef
read_extracted_timing $build_dir/10_final_before.spef
report_stage_timing 10_final_before

# A master swap marks its nets for the global router, which crashes unless
# its incremental mode is open. It is never closed here: closing it reroutes
# the marked nets and removes their wires.
global_route -start_incremental
speed_setup_paths 5 $final_setup_margin $final_setup_guard
slow_hold_paths 5 $final_hold_guard
speed_slew_drivers 3 $report_dir/10_final_slew_pins.txt $eco_slew_limit $final_slew_margin $final_hold_guard
balance_port_skew 6 $final_port_skew_target $final_port_skew_guard
if {![design_is_routed]} { error "the Vt repair left nets unrouted" }

# After swapMaster the timer's design-wide worst slack and TNS stay stale: on
# the late change of R14b they read -544.9 ps and -992.1 ps, while its path
# search found +7.2 ps and no negative endpoint. A full update makes them agree.
sta::delays_invalid
report_stage_timing 10_final_swapped

# ============================================================================
# Filler and final views
# ============================================================================

# Filler only: decap placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose -report_file_name $report_dir/10_final_placement.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build_dir/$final_name.odb
write_def $build_dir/$final_name.def
write_verilog $build_dir/$final_name.v

# ============================================================================
# Extracted timing
# ============================================================================

extract_spef $build_dir/$final_name.spef
read_constraints $sdc_flow
set_propagated_clock [all_clocks]
read_corner_spef $build_dir/$final_name.spef

report_stage_timing 10_final
report_clock_skew -setup -digits 1 > $report_dir/10_final_skew.txt
report_clock_skew -hold -digits 1 >> $report_dir/10_final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/10_final_electrical.txt
report_vt_mix $report_dir/10_final_cells.txt
report_design_area

# ============================================================================
# Electrical check at every corner of sign-off
# ============================================================================

# Nothing after this stage repairs slew or capacitance, so a pin left over a
# limit at SS, FF or TT, or a register clock pin over the clock-pin limit at
# TT, stops the flow here. Each corner is judged in a session of its own.
check_electrical_corners $build_dir/$final_name.odb $build_dir/$final_name.spef $report_dir/10_final_electrical
