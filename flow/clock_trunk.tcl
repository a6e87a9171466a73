# ============================================================================
# clock_trunk.tcl
# Port-register skew after the clock tree, and the delay buffers that cause it
# ============================================================================

# Sign-off holds the registers on port paths within 5% of the period of the
# clock's mean arrival at its registers. The tree builder balances the free
# registers (those outside the clock gates) against the gated banks with a
# chain of delay buffers (delaybuf_*) on the free registers' trunk; in runs
# R11 and R12 that chain made every logbuf_wr_data register 47 to 76 ps late
# at SS. These procedures measure port skew on the built tree with the
# timer's arrivals, and take delay buffers off the chain while that lowers it.

# Ports whose paths are port paths: the clock ports, the asynchronous resets
# and the test controls carry no port budget against the clock.
proc port_path_inputs {} {
  set skip {clk hclk scan_en test_mode rst_n hresetn}
  return [lmap port [all_inputs] { if {[get_name $port] in $skip} continue; set port }]
}

# Clock pins of the registers on port paths, as the timer's full names
# (the database escapes the brackets of bus bits, the timer does not)
proc port_register_clock_pins {} {
  set pins {}
  set found [concat [get_fanout -from [port_path_inputs] -endpoints_only -flat -trace_arcs enabled] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]]
  foreach pin $found {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} continue
    dict set pins [sta::get_full_name [$pin instance]]/CLK 1
  }
  return [dict keys $pins]
}

# {worst_percent pin offsets}: the largest distance of a port register's
# clock arrival from its clock's mean at the corner, in percent of that
# clock's period (sign-off allows 5%), the pin that has it, and every port
# register's offset in percent (late positive) as a dict.
proc port_skew {port_pins corner} {
  set offsets {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set period [get_property [get_clocks $clock] period]
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} { lappend times [dict get $corners $corner] }
    }
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict for {pin corners} $pins {
      set name [sta::get_full_name $pin]
      if {$name ni $port_pins || ![dict exists $corners $corner]} continue
      dict set offsets $name [expr {100.0 * [sta::time_sta_ui [expr {[dict get $corners $corner] - $mean}]] / $period}]
    }
  }
  if {[dict size $offsets] != [llength $port_pins]} {
    error "port_skew: [dict size $offsets] of [llength $port_pins] port registers have a clock arrival at $corner"
  }
  set worst 0.0
  set worst_pin ""
  dict for {pin offset} $offsets {
    if {abs($offset) > $worst} { set worst [expr {abs($offset)}]; set worst_pin $pin }
  }
  return [list $worst $worst_pin $offsets]
}

proc offset_range {offsets} {
  set values [dict values $offsets]
  return [format "offsets %.2f%% to %.2f%%" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Delay buffers of the tree between a register's clock pin and the clock
# port, nearest the register first
proc delay_buffers_above {pin_name} {
  set found {}
  set net [[sta::sta_to_db_pin [sta::find_pin $pin_name]] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} { lappend found $inst }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set net [$input getNet]; break }
    }
  }
  return $found
}

# Takes a buffer out of its net: its loads move to its input net. Returns
# what puts it back.
proc remove_buffer {inst} {
  set input  [lindex [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0]
  set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  set in_net  [$input getNet]
  set out_net [$output getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {$iterm eq $output} continue
    lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
    $iterm connect $in_net
  }
  set undo [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$in_net getName] [$out_net getName] [[$input getMTerm] getName] [[$output getMTerm] getName] $loads]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return $undo
}

proc restore_buffer {undo} {
  lassign $undo name master location orient in_name out_name in_pin out_pin loads
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setOrient $orient
  $inst setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block $out_name]
  $out_net setSigType CLOCK
  set in_net [$block findNet $in_name]
  [$inst findITerm $in_pin] connect $in_net
  [$inst findITerm $out_pin] connect $out_net
  foreach load $loads {
    set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
    $iterm disconnect
    $iterm connect $out_net
  }
}

# Takes delay buffers off the trunk above the worst late port register while
# port skew at the corner is over the target and falls with each one; a
# removal that raises it is undone. Writes a line per step to the report.
proc trim_late_trunk {target_percent corner report} {
  set port_pins [port_register_clock_pins]
  estimate_parasitics -placement
  set handle [open $report w]
  puts $handle "port registers [llength $port_pins], target $target_percent% of the period at $corner"
  lassign [port_skew $port_pins $corner] worst pin offsets
  puts $handle [format "start  port skew %.2f%% at %s, %s" $worst $pin [offset_range $offsets]]
  set removed 0
  while {$worst > $target_percent && [dict get $offsets $pin] > 0} {
    set buffers [delay_buffers_above $pin]
    if {![llength $buffers]} {
      puts $handle "no delay buffer above $pin"
      break
    }
    set name [[lindex $buffers 0] getName]
    set undo [remove_buffer [lindex $buffers 0]]
    estimate_parasitics -placement
    lassign [port_skew $port_pins $corner] new_worst new_pin new_offsets
    if {$new_worst >= $worst} {
      restore_buffer $undo
      estimate_parasitics -placement
      puts $handle [format "kept   %s: port skew would be %.2f%% at %s" $name $new_worst $new_pin]
      break
    }
    incr removed
    lassign [list $new_worst $new_pin $new_offsets] worst pin offsets
    puts $handle [format "removed %s  port skew %.2f%% at %s, %s" $name $worst $pin [offset_range $offsets]]
  }
  puts $handle [format "end  %d delay buffers removed, port skew %.2f%% at %s" $removed $worst $pin]
  close $handle
  puts [format "port skew at %s %.2f%% of the period after %d delay buffers removed" $corner $worst $removed]
  return $removed
}
