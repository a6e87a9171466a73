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

# A leaf net of the tree can join sinks far apart, and after routing its far
# pins see a slow edge (121 ps at SS on one pin, against the tree's 50 ps).
# Each such sink gets a clock buffer halfway along from the leaf driver, which
# splits the wire's delay in two.
proc buffer_slow_clock_pins {stage buffer limit_ps} {
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} continue
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found sink_x sink_y
    lassign [[sta::sta_to_db_pin [lindex $drivers 0]] getAvgXY] found driver_x driver_y
    set x [ord::dbu_to_microns [expr {($sink_x + $driver_x) / 2}]]
    set y [ord::dbu_to_microns [expr {($sink_y + $driver_y) / 2}]]
    puts [format "%s  clock pin %s at %.1f ps, buffer at %.1f %.1f" $stage [get_full_name $pin] $slew $x $y]
    insert_buffer -buffer_cell $buffer -net $net -load_pins $pin -location [list $x $y] \
      -buffer_name ${stage}_clock_$count -net_name ${stage}_clock_net_$count
    incr count
  }
  puts "$stage  clock buffers at slow clock pins $count"
  return $count
}

# The resizer's repair_design reads no SPEF: on the routed database it finds
# no estimated parasitics (EST-0027) and sizes on wire-load models, so in R11
# and R12 it missed a NAND2x1 net of nine loads at 0.66 ns at SS. Every net
# with a pin over its slew limit on the extracted parasitics gets a buffer
# that drives all its loads, at their centre. The timer's own violator report
# is read; a line that is not one of its known forms stops the stage.
proc buffer_slow_nets {stage buffer report} {
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line]
        || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} {
      close $handle
      error "$stage: line of $report not understood: $line"
    }
    lappend pins $name
  }
  close $handle
  set nets {}
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "$stage: slew violator $name is no pin" }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  set count 0
  dict for {name net} $nets {
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {![llength $loads]} continue
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $loads]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $loads]}]]
    puts [format "%s  slow net %s, %d loads, buffer at %.1f %.1f" $stage $name [llength $loads] $x $y]
    insert_buffer -buffer_cell $buffer -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name ${stage}_slew_$count -net_name ${stage}_slew_net_$count
    incr count
  }
  puts "$stage  slew violators [llength $pins] on [dict size $nets] nets, buffers $count"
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

# A reroute of the changed nets alone, in the routed design, stopped with
# DRT-1231 on pins that the ECO had not touched, at the start of the router's
# third pass. The first three passes sweep the whole die in any case, so the
# ECO removes every signal wire instead and routes the design again from its
# global routes, which global_route -end_incremental has brought up to date
# for the changed nets.
proc eco_reroute {before stage} {
  global report_dir drt_end_iteration drt_threads
  set block [ord::get_db_block]
  set changed [changed_insts $before]
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] 1
    }
  }
  puts "$stage  cells added or changed [llength $changed]  nets with changed pins [dict size $touched]"

  global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt

  # Every net with two or more pins needs its global route kept
  set wires 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      lappend unguided [$net getName]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr wires }
  }
  if {[llength $unguided]} {
    error "$stage: [llength $unguided] nets have no global route, first [lindex $unguided 0]"
  }
  puts "$stage  signal wires removed $wires"

  set_thread_count $drt_threads
  set route_args [list -droute_end_iter $drt_end_iteration -output_drc $report_dir/${stage}_drc.rpt \
    -drc_report_iter_step 10 -verbose 1]
  detailed_route {*}$route_args

  set rounds 0
  while {[check_antennas -report_file $report_dir/${stage}_antennas.txt] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  puts "$stage  DRC markers [detailed_route_num_drvs]  antenna rounds $rounds"
  if {![design_is_routed]} { error "nets are left unrouted after the ECO" }
}
