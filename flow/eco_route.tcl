# ============================================================================
# eco_route.tcl
# Legalizing and rerouting an ECO on a routed database
# ============================================================================

# An ECO round: take a snapshot, open the global router's incremental mode,
# make the edits, then eco_legalize and eco_reroute with the snapshot.

# Location, orientation and master of a cell
proc inst_state {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc placement_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [inst_state $inst]
  }
  return $state
}

proc changed_insts {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [inst_state $inst]} continue
    lappend changed $inst
  }
  return $changed
}

# The resizer leaves some hold endpoints behind (RSZ-0064), mostly SRAM data
# inputs and scan inputs fed straight from a flop. Each gets a buffer at its
# pin, in rounds, unless its setup slack is under the margin.
proc buffer_hold_endpoints {stage buffer rounds setup_margin_ps} {
  set count 0
  set skipped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # Path objects do not outlive the next timing query, so pins first
    set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0]
    set pins [lmap path $paths { get_property $path endpoint }]
    if {![llength $pins]} break
    foreach pin $pins {
      set setup_slack [get_property $pin slack_max]
      if {$setup_slack ne "" && $setup_slack < $setup_margin_ps} { incr skipped; continue }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${stage}_hold_$count -net_name ${stage}_hold_net_$count
      incr count
    }
  }
  puts "$stage  delay buffers at hold endpoints $count, left for setup $skipped"
  return $count
}

# Unchanged cells are locked while the legalizer runs, so that only new and
# resized cells move.
proc eco_legalize {before stage} {
  global report_dir
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[inst_state $inst] ne [dict get $before $name]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose -report_file_name $report_dir/${stage}_placement.rpt
}

# Every net of a cell that was added, moved or resized loses its wires, so
# that the router connects it again. The router can stop on a pin without an
# access point (DRT-1231) next to the change. The error names no pin, so the
# pins are read from the stage's log; their nets lose their wires too, and the
# route runs again.
proc eco_reroute {before stage} {
  global report_dir drt_end_iteration drt_threads
  set block [ord::get_db_block]
  set touched {}
  set changed [changed_insts $before]
  foreach inst $changed {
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
  puts "$stage  cells added or changed [llength $changed]  nets rerouted [dict size $touched]"

  global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt

  set_thread_count $drt_threads
  set route_args [list -droute_end_iter $drt_end_iteration -output_drc $report_dir/${stage}_drc.rpt -verbose 1]
  set log_file [file readlink /proc/[pid]/fd/1]
  for {set attempt 1} {[catch { detailed_route {*}$route_args } message]} {incr attempt} {
    puts "$stage  detailed route attempt $attempt stopped: $message"
    flush stdout
    if {$attempt >= 4 || ![string match *DRT-1231* $message] || ![file isfile $log_file]} { error $message }
    set handle [open $log_file]
    set names {}
    foreach {match name} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]] {
      lappend names $name
    }
    close $handle
    set cleared 0
    foreach name [lsort -unique $names] {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr cleared }
    }
    puts "$stage  nets cleared for pins without access $cleared"
    if {!$cleared} { error $message }
  }

  set rounds 0
  while {[check_antennas -report_file $report_dir/${stage}_antennas.txt] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  puts "$stage  DRC markers [detailed_route_num_drvs]  antenna rounds $rounds"
  if {![design_is_routed]} { error "nets are left unrouted after the ECO" }
}
