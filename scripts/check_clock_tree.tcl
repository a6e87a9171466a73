# ============================================================================
# check_clock_tree.tcl
# Clock insertion delay and skew at registers and SRAMs
# ============================================================================
# Usage: openroad -no_init -exit scripts/check_clock_tree.tcl
#   env CORNER (ss or ff), ODB, SPEF; PARASITICS=estimate for a database
#   that is not routed yet

set settings [file join [file dirname [info script]] .. flow settings.tcl]
if {![file exists $settings]} {
  puts "FAIL clock_tree: missing $settings"
  exit 1
}
source $settings

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set odb    [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/6_final.odb"}]
set sdc    [file join $project_dir constraints func.sdc]
set rules  $platform_dir/rcx_patterns.rules
if {$corner ni {ss ff}} {
  puts "FAIL clock_tree: corner $corner is neither ss nor ff"
  exit 1
}
foreach input [concat [list $odb $sdc $rules] [set libs_$corner] $macro_libs] {
  if {![file exists $input]} {
    puts "FAIL clock_tree: missing $input"
    exit 1
  }
}

# ============================================================================
# Design, clocks and parasitics
# ============================================================================

# One corner a session, so that no view of the other corner mixes in.
suppress_message STA 1212
foreach lib [concat [set libs_$corner] $macro_libs] { read_liberty $lib }
read_db $odb
read_sdc $sdc
set_propagated_clock [all_clocks]

# Insertion delay is reported as built, without the OCV derate.
unset_timing_derate

set block [ord::get_db_block]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "estimate"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement, not extracted"
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { incr routed }
  }
  if {$routed == 0} {
    puts "FAIL clock_tree: no routed clock net in $odb"
    exit 1
  }
  extract_parasitics -ext_model_file $rules
}
sta::find_timing_cmd 1

# ============================================================================
# Sinks
# ============================================================================

# Rising-edge arrival at a clock pin, in ps, or "" when no clock reaches it
proc arrival_ps {pin} {
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL"} { return [sta::time_sta_ui [$path arrival]] }
  }
  return ""
}

set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_names [$inst getName] }
}
if {[llength $macro_names] != 21} {
  puts "FAIL clock_tree: [llength $macro_names] SRAMs in $odb, 21 expected"
  exit 1
}

set sram_pins {}
foreach name $macro_names {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    foreach clock [get_property $pin clocks] { lappend sram_pins [get_full_name $clock] $pin }
  }
}

# ============================================================================
# Table
# ============================================================================

set failures {}
set clocked 0
puts [format "%-6s %-6s %-10s %7s %8s %8s %8s %8s" corner clock sinks count min_ps mean_ps max_ps skew_ps]
foreach clock {clk hclk} {
  set registers [lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_full_name [get_cells -of_objects $pin]] in $macro_names} continue
    set pin
  }]
  set srams [lmap {name pin} $sram_pins { if {$name ne $clock} continue; set pin }]
  incr clocked [llength $registers]
  foreach {group pins} [list registers $registers srams $srams] {
    if {![llength $pins]} {
      if {$clock eq "clk" || $group eq "registers"} { lappend failures "$clock reaches no $group" }
      continue
    }
    set arrivals {}
    set unclocked 0
    foreach pin $pins {
      set arrival [arrival_ps $pin]
      if {$arrival eq ""} { incr unclocked } else { lappend arrivals $arrival }
    }
    if {$unclocked} { lappend failures "$unclocked $group pins on $clock have no clock arrival" }
    if {![llength $arrivals]} continue
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%-6s %-6s %-10s %7d %8.1f %8.1f %8.1f %8.1f" $corner $clock $group [llength $pins] $low $mean $high [expr {$high - $low}]]
    puts [format "FIGURE clock_%s_%s_%s_insertion_ps %.1f" $corner $clock $group $mean]
    puts [format "FIGURE clock_%s_%s_%s_skew_ps %.1f" $corner $clock $group [expr {$high - $low}]]
  }
}

set all_flops [llength [lmap pin [all_registers -clock_pins -edge_triggered] {
  if {[get_full_name [get_cells -of_objects $pin]] in $macro_names} continue
  set pin
}]]
if {$all_flops != $clocked} { lappend failures "[expr {$all_flops - $clocked}] of $all_flops flops on neither clock" }

set sram_count [expr {[llength $sram_pins] / 2}]
if {$sram_count == 0} { lappend failures "no SRAM clock pin is clocked" }

foreach failure $failures { puts "FAIL clock_tree: $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS clock_tree: $corner, every register and all $sram_count SRAM clock pins of 21 SRAMs clocked"
