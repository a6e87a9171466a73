# ============================================================================
# 9_eco.tcl
# Extracted timing of the routed database, before the final stage
# ============================================================================

# This stage reports and changes nothing. Three ECOs on the routed block
# failed with this OpenROAD: buffers and resizes with an incremental detailed
# route of the 130 touched nets (1.6 million markers, 44.8 GB at 30% of the
# first pass); threshold swaps in the global router's incremental mode (the
# swapped cells' nets lost their detailed wires, 32 nets open at sign-off);
# and threshold swaps outside it (a crash in the router's swap callback,
# GlobalRouter::addDirtyNet). The misses stay in the sign-off's pending list.

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 9_detail_route
set ::clock_tree_built 1
read_constraints $sdc_flow
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/9_eco.spef
foreach corner {ss ff} { read_spef -corner $corner $build_dir/9_eco.spef }

report_stage_timing 9_eco
report_vt_mix $report_dir/9_eco_cells.txt
save_checkpoint 9_eco
