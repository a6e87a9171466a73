# ============================================================================
# 6_detail_place.tcl
# Detailed placement and placed timing at the slow corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 5_global_place
read_constraints $sdc_flow
set_layer_parasitics
set_dont_use [get_lib_cells [concat {*}[lmap pattern $synth_dont_use { string cat */$pattern }]]]

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/6_detail_place_placement.rpt

check_macros
global_connect
check_supply_pins

# Again with the chains stitched and the ports buffered
check_constraints

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_stage_timing 6_detail_place
report_vt_mix $report_dir/6_detail_place_cells.txt

# Static drop, an estimate: cells at the default activity, SRAMs at their
# full-rate figures, fed over the M9 straps
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] * 1e-3}] -corner ss
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_ss -corner ss
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner ss
foreach net {VDD VSS} {
  tee -file $report_dir/6_detail_place_ir_$net.txt \
    [list analyze_power_grid -net $net -corner ss -source_type STRAPS \
      -voltage_file $report_dir/6_detail_place_ir_$net.csv]
}

save_checkpoint 6_detail_place
