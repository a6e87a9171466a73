# ============================================================================
# common.tcl
# Kit loading, checkpoints and stage checks
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# ============================================================================
# Kit and checkpoints
# ============================================================================

# SS carries setup, FF hold. The SRAMs have only their typical view, which
# serves both corners under the SDC's derate.
proc read_timing_libs {} {
  global libs_ss libs_ff macro_libs
  define_corners ss ff
  foreach lib [concat $libs_ss $macro_libs] { read_liberty -corner ss $lib }
  foreach lib [concat $libs_ff $macro_libs] { read_liberty -corner ff $lib }
}

proc load_checkpoint {name} {
  global build_dir
  read_timing_libs
  read_db $build_dir/$name.odb
}

proc save_checkpoint {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

proc set_layer_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# ============================================================================
# Constraints
# ============================================================================

# The SDC is read with object queries that fail on a pattern that matches
# nothing, so a stale name stops the stage instead of dropping a constraint.
proc strict_query {command args} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set arg [lindex $args $i]
    if {$arg in {-of_objects -filter}} {
      lappend options $arg [lindex $args [incr i]]
    } elseif {[string match -* $arg]} {
      lappend options $arg
    } else {
      lappend patterns {*}$arg
    }
  }
  foreach pattern $patterns {
    if {![llength [::loose_$command {*}$options $pattern]]} {
      error "SDC: $command '$pattern' matches nothing"
    }
  }
  return [::loose_$command {*}$args]
}

proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::loose_$command
    interp alias {} ::$command {} strict_query $command
  }
  set failed [catch { read_sdc $sdc } message]
  foreach command $queries {
    interp alias {} ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} { error $message }
}

# ============================================================================
# Stage checks
# ============================================================================

# Asynchronous inputs (the resets) carry a maximum delay instead of an input
# delay, so the port checks are left to the endpoint check.
proc check_constraints {} {
  global report_dir
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    report_checks -unconstrained -format end -group_path_count 20 > $report_dir/unconstrained.txt
    error "check_setup: the constraints leave endpoints or registers untimed"
  }
}

proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, first: [lrange $open 0 4]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} { error "macro $name is not fixed" }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {other rect} $boxes {
      if {[$box xMin] < [lindex $rect 2] && [lindex $rect 0] < [$box xMax] &&
          [$box yMin] < [lindex $rect 3] && [lindex $rect 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] / 2 != 21} { error "expected 21 macros, found [expr {[llength $boxes] / 2}]" }
}

# ============================================================================
# Reports
# ============================================================================

# Setup at SS and hold at both corners, with the worst paths of each group.
# Before the clock tree the clocks are ideal.
proc report_stage_timing {stage} {
  global report_dir path_count
  report_checks -path_delay max -corner ss -group_path_count $path_count \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/${stage}_setup.txt
  report_checks -path_delay min -group_path_count $path_count -digits 1 \
    > $report_dir/${stage}_hold.txt
  report_tns -digits 1 > $report_dir/${stage}_tns.txt
  set summary [format "%-16s setup WNS %7.1f ps  TNS %10.1f ps  hold WNS %7.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $summary
  set handle [open $report_dir/${stage}_summary.txt w]
  puts $handle $summary
  close $handle
}

# Cell count and area by threshold voltage, taps and end caps left out
proc report_vt_mix {file} {
  set count {L 0 R 0 SL 0}
  set area  {L 0.0 R 0.0 SL 0.0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} continue
    dict incr count $vt
    dict set area $vt [expr {[dict get $area $vt] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set total [tcl::mathop::+ {*}[dict values $count]]
  set handle [open $file w]
  puts $handle [format "%-5s %8s %6s %10s" vt cells pct area_um2]
  foreach vt {L R SL} {
    puts $handle [format "%-5s %8d %6.1f %10.1f" $vt [dict get $count $vt] \
      [expr {100.0 * [dict get $count $vt] / $total}] [dict get $area $vt]]
  }
  close $handle
}
