# ============================================================================
# 9_eco.tcl
# Timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 9_detail_route
set ::clock_tree_built 1
read_constraints $sdc_flow
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use [get_lib_cells [concat {*}[lmap pattern $synth_dont_use { string cat */$pattern }]]]

set block [ord::get_db_block]

# ============================================================================
# Extracted timing of the routed design
# ============================================================================

proc extract_timing {name} {
  global build_dir rcx_rules
  define_process_corner -ext_model_index 0 $rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/$name.spef
  foreach corner {ss ff} { read_spef -corner $corner $build_dir/$name.spef }
}

extract_timing 9_eco_before
report_stage_timing 9_eco_before

# ============================================================================
# Repair
# ============================================================================

proc placement_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $state
}

set before [placement_state]
set violated [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0}]

if {$violated} {
  # The legalizer must be set up before the first buffer is placed at a pin,
  # or insert_buffer crashes in its legality check.
  detailed_placement
  global_route -start_incremental

  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0 -verbose

  # The resizer leaves some hold endpoints behind (RSZ-0064), mostly scan
  # inputs fed straight from the previous flop. Each gets a buffer at its pin.
  set eco_buffer BUFx2_ASAP7_75t_L
  set count 0
  for {set round 1} {$round <= 4} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
    if {[llength $paths] == 0} break
    foreach path $paths {
      set pin   [get_property $path endpoint]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      lassign [$iterm getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      insert_buffer -buffer_cell $eco_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
        -location $location -buffer_name eco_hold_$count -net_name eco_hold_net_$count
      incr count
    }
  }
  puts "9_eco  delay buffers at hold endpoints $count"

  detailed_placement
  check_placement -verbose -report_file_name $report_dir/9_eco_placement.rpt

  # Every net of a cell that was added, moved or resized loses its wires, so
  # the router connects it again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "9_eco  nets rerouted [dict size $touched]"

  global_route -end_incremental -congestion_report_file $report_dir/9_eco_congestion.rpt
  detailed_route -droute_end_iter $drt_end_iteration -output_drc $report_dir/9_eco_drc.rpt -verbose 1

  set rounds 0
  while {[check_antennas -report_file $report_dir/9_eco_antennas.txt] && $rounds < 3} {
    repair_antennas
    detailed_route -droute_end_iter $drt_end_iteration -output_drc $report_dir/9_eco_drc.rpt -verbose 1
    incr rounds
  }
  puts "9_eco  DRC markers [detailed_route_num_drvs]  antenna rounds $rounds"
  if {![design_is_routed]} { error "nets are left unrouted after the ECO" }

  extract_timing 9_eco_after
}

report_stage_timing 9_eco
global_connect
check_supply_pins
report_design_area
save_checkpoint 9_eco
