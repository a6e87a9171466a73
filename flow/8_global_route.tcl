# ============================================================================
# 8_global_route.tcl
# Global routing, repair on routed parasitics, antennas
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

load_checkpoint 7_cts
set ::clock_tree_built 1
read_constraints $sdc_flow
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use [get_lib_cells [concat {*}[lmap pattern $synth_dont_use { string cat */$pattern }]]]

# ============================================================================
# Routing
# ============================================================================

foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/8_global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing 8_global_route_before_repair

# ============================================================================
# Repair on routed parasitics
# ============================================================================

# Each round repairs on the parasitics of the present routes, legalizes, and
# routes again only the nets that the repair and the legalizer touched. The
# rerouted nets can lose some of what the repair gained, so a second round
# repairs on the new routes; the report of each round says how much was lost.
for {set round 1} {$round <= $grt_rounds} {incr round} {
  set before [placement_state]
  repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $grt_hold_margin -verbose
  buffer_hold_endpoints grt$round $hold_endpoint_buffer 2 $grt_setup_margin
  report_stage_timing 8_global_route_repair_$round

  # Only new and resized cells are legalized. Left free, the legalizer
  # nudged every cell (R08), and the reroute that follows took over 95 minutes.
  global_route -start_incremental
  eco_legalize $before 8_global_route_repair_$round
  global_route -end_incremental \
    -congestion_report_file $report_dir/8_global_route_congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  report_stage_timing 8_global_route_rerouted_$round
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} break
}

global_connect
check_supply_pins
check_placement -verbose -report_file_name $report_dir/8_global_route_placement.rpt

if {[check_antennas -report_file $report_dir/8_global_route_antennas.txt]} {
  repair_antennas -iterations 3
  check_placement -verbose
}

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_stage_timing 8_global_route
report_vt_mix $report_dir/8_global_route_cells.txt
report_design_area
save_checkpoint 8_global_route
