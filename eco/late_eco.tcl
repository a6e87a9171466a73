# ============================================================================
# late_eco.tcl
# Late change cones copied into the frozen routed database
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join $flow_dir extract.tcl]
source [file join $flow_dir eco_route.tcl]
package require json

if {![info exists ::env(ECO_FROZEN)]} { error "ECO_FROZEN (frozen build folder) is not set" }
set frozen_odb   $::env(ECO_FROZEN)/9_eco.odb
set frozen_spef  $::env(ECO_FROZEN)/9_eco.spef
set change_list  $build_dir/late_changes.txt
set cone_file    $build_dir/late_cones.json
set eco_route    [expr {![info exists ::env(LATE_ECO_ROUTE)] || $::env(LATE_ECO_ROUTE)}]
set eco_report   $report_dir/late_eco.txt
foreach file [list $frozen_odb $frozen_spef $change_list $cone_file] {
  if {![file isfile $file]} { error "late_eco: $file is missing" }
}

read_timing_libs
read_db $frozen_odb
set_layer_parasitics

set db    [ord::get_db]
set block [ord::get_db_block]

set before [placement_state]
global_route -start_incremental

# ============================================================================
# Change list and cones
# ============================================================================

# Rows: kind register pin cell clock instance
set endpoints {}
set handle [open $change_list]
gets $handle
while {[gets $handle line] >= 0} {
  if {[llength $line] != 6} { error "late_eco: unparsed line in $change_list: $line" }
  lassign $line kind register pin cell clock instance
  if {$kind ni {new changed}} { error "late_eco: $kind $register cannot be mapped onto the database" }
  lappend endpoints [list $kind $register $pin $cell $clock $instance]
}
close $handle

set handle [open $cone_file]
set cone [dict get [json::json2dict [read $handle]] modules pinhel_sgw]
close $handle
set cone_cells [dict get $cone cells]
set cone_ports [dict get $cone ports]

# ============================================================================
# Database names
# ============================================================================

# Registers are found by the name that synthesis gave them, without the
# flop-type suffix that the patched netlist may spell differently.
proc base_name {name} {
  return [regsub {\$_[A-Z]+_[A-Z0-9]+_$} [string map {\\ {}} $name] {}]
}

proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set cut_pattern {^(SDF|DFF|ASYNC|ICG|DHL|DLL)}
set cut_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp $cut_pattern [$master getName]]} continue
  set name [base_name [$inst getName]]
  if {[dict exists $cut_insts $name]} { error "late_eco: two cells are named $name without their suffix" }
  dict set cut_insts $name $inst
}

proc cut_inst {name} {
  global cut_insts
  if {![dict exists $cut_insts $name]} { error "late_eco: no register, clock gate or macro $name in the database" }
  return [dict get $cut_insts $name]
}

# Net on a pin of a database cell; an output pin without one gets a new net.
proc pin_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "late_eco: [$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    if {![$iterm isOutputSignal]} { error "late_eco: input [$inst getName]/$pin is unconnected" }
    set net [odb::dbNet_create $block late_net_[$inst getId]_$pin]
    $iterm connect $net
  }
  return $net
}

# Clock source of a clock net, through buffers and inverters: a port name or
# the clock gate's instance name.
proc clock_source {net} {
  global clock_source_of
  set key [$net getName]
  if {[info exists clock_source_of($key)]} { return $clock_source_of($key) }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set source [base_name [$inst getName]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && [[$inst findITerm A] getNet] ne "NULL"} {
      set source [clock_source [[$inst findITerm A] getNet]]
    } else {
      error "late_eco: clock net $key is driven by [$inst getName] ($master)"
    }
  }
  set clock_source_of($key) $source
  return $source
}

# ============================================================================
# New registers
# ============================================================================

# Added registers become the scan twin of the synthesized flop, as every
# flop of the frozen flow did at its scan stage.
set new_flops {}
foreach endpoint $endpoints {
  lassign $endpoint kind register pin cell clock instance
  if {$kind ne "new" || [dict exists $cut_insts $register]} continue
  if {![regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_.*)$} $cell -> base suffix] || ![dict exists $scan_twin $base]} {
    error "late_eco: new register $register is a $cell, which has no scan twin"
  }
  set master [$db findMaster [dict get $scan_twin $base]$suffix]
  if {$master eq "NULL"} { error "late_eco: [dict get $scan_twin $base]$suffix is not in the kit" }
  set name [database_name $instance]
  if {[$block findInst $name] ne "NULL"} { error "late_eco: $name is in the frozen database already" }
  set flop [odb::dbInst_create $block $master $name]
  dict set cut_insts $register $flop
  dict set new_flops $register [list $flop $clock]
}

# ============================================================================
# Cone cells and nets
# ============================================================================

# The flow puts a buffer behind the input ports, and sign-off wants no logic
# on such a port's own net. A cone that reads a port reads what the frozen
# loads read: the output of the port's one buffer where it has one, else the
# port's net (test_mode, whose frozen loads are gates).
proc port_buffer_net {net} {
  set loads [$net getITerms]
  if {[llength $loads] != 1} { return $net }
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} { return $net }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  error "late_eco: port buffer [$inst getName] has no output net"
}

# Inputs of the cones map onto the nets of register and macro outputs and of
# ports. Every other cone net and every cone cell is created under a new name.
proc cone_port_net {name index} {
  global block
  set width [llength [dict get $::cone_ports $name bits]]
  if {[regexp {^(.*)\$reg\.(\w+)$} $name -> register pin]} {
    if {$pin ne "QN"} { error "late_eco: cone reads $name" }
    return [pin_net [cut_inst $register] $pin]
  }
  set bus [expr {$width > 1 ? "\[$index\]" : ""}]
  set bterm [$block findBTerm $name$bus]
  if {$bterm ne "NULL"} {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} { error "late_eco: cone reads port $name$bus" }
    return [port_buffer_net [$bterm getNet]]
  }
  set dot [string last . $name]
  set pin [string range $name [expr {$dot + 1}] end]
  if {$dot < 0 || $pin in {GCLK CLK}} { error "late_eco: cone input $name cannot be mapped" }
  return [pin_net [cut_inst [string range $name 0 [expr {$dot - 1}]]] $pin$bus]
}

# Bits that reach clock pins are checked against the clock tree, never copied.
set clock_bits {}
dict for {name port} $cone_ports {
  if {[dict get $port direction] eq "output" && [string match *.CLK $name]} {
    lappend clock_bits {*}[dict get $port bits]
  }
}

set bit_net {}
dict for {name port} $cone_ports {
  if {[dict get $port direction] ne "input"} continue
  set index 0
  foreach bit [dict get $port bits] {
    dict set bit_net $bit [expr {$bit in $clock_bits ? "CLOCK" : [cone_port_net $name $index]}]
    incr index
  }
}

set tie_insts {}
proc tie_net {value} {
  global block db tie_hi tie_lo tie_nets tie_insts
  if {![info exists tie_nets($value)]} {
    lassign [expr {$value eq "1" ? $tie_hi : $tie_lo}] cell pin
    set inst [odb::dbInst_create $block [$db findMaster $cell] late_tie_$value]
    lappend tie_insts $inst
    set tie_nets($value) [odb::dbNet_create $block late_tie_net_$value]
    [$inst findITerm $pin] connect $tie_nets($value)
  }
  return $tie_nets($value)
}

proc bit_net {bit} {
  global block bit_net
  if {$bit in {0 1}} { return [tie_net $bit] }
  if {![string is integer -strict $bit]} { error "late_eco: cone bit '$bit' is undefined" }
  if {![dict exists $bit_net $bit]} {
    dict set bit_net $bit [odb::dbNet_create $block late_net_$bit]
  }
  if {[dict get $bit_net $bit] eq "CLOCK"} { error "late_eco: cone logic reads a clock" }
  return [dict get $bit_net $bit]
}

set cone_insts {}
set count 0
dict for {name cell} $cone_cells {
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} { error "late_eco: cone cell $name is a [dict get $cell type], which is not in the kit" }
  set inst [odb::dbInst_create $block $master late_cell_[incr count]]
  if {$inst eq "NULL"} { error "late_eco: late_cell_$count exists already" }
  dict for {pin bits} [dict get $cell connections] {
    if {[llength $bits] != 1} { error "late_eco: cone cell $name pin $pin is a bus" }
    [$inst findITerm $pin] connect [bit_net [lindex $bits 0]]
  }
  lappend cone_insts $inst
}

# ============================================================================
# Endpoints
# ============================================================================

# Each endpoint pin leaves its old net for its new cone. The old nets are
# where the sweep starts.
set old_nets {}
set clock_mismatch {}
foreach endpoint $endpoints {
  lassign $endpoint kind register pin cell clock instance
  set port "$register\$reg.$pin"
  if {![dict exists $cone_ports $port]} { set port $register.$pin }
  if {![dict exists $cone_ports $port]} { error "late_eco: no cone for $register/$pin" }
  set inst  [cut_inst $register]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "late_eco: [$inst getName] has no pin $pin" }

  if {$kind eq "changed" && $clock ne "-"} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [clock_source $clock_net] ne $clock} {
      lappend clock_mismatch $register
    }
  }

  set net [bit_net [lindex [dict get $cone_ports $port bits] 0]]
  set old [$iterm getNet]
  if {$old eq $net} continue
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets [$old getName]
  }
  $iterm connect $net
}
if {[llength $clock_mismatch]} {
  error "late_eco: [llength $clock_mismatch] changed registers sit on another clock than in the patched netlist: [lrange $clock_mismatch 0 4]"
}

# ============================================================================
# Sweep
# ============================================================================

# Cells left without a load are removed, back from the old endpoint nets.
# Registers, clock gates, macros, ties, physical cells and clock cells stay.
proc kept_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 1 }
  if {[regexp {^(SDF|DFF|ASYNC|ICG|DHL|DLL|TIE|TAP|FILL|DECAP)} [$master getName]]} { return 1 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc unloaded {net} {
  if {[llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { return 0 }
  }
  return 1
}

set swept {}
set work $old_nets
set thinned_nets $old_nets
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || [$net isSpecial] || ![unloaded $net]} continue
  set drivers [$net getITerms]
  if {![llength $drivers]} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [[lindex $drivers 0] getInst]
  if {[kept_cell $inst]} continue
  set dead 1
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {![unloaded $pin_net]} { set dead 0 }
    } else {
      lappend inputs [$pin_net getName]
    }
  }
  if {!$dead} continue
  lappend swept [$inst getName]
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$iterm isOutputSignal]} { $iterm disconnect; odb::dbNet_destroy $pin_net }
  }
  odb::dbInst_destroy $inst
  lappend work {*}$inputs
  lappend thinned_nets {*}$inputs
}
puts "late_eco: cone cells [llength $cone_insts]  new registers [dict size $new_flops]  swept cells [llength $swept]"

# ============================================================================
# Placement
# ============================================================================

# Each new cell is drawn to the centroid of the other pins on its nets, and
# the frozen pins hold the solution in place. Clock and scan pins are not
# connected yet. A net with more frozen pins than spread_limit (a reset or an
# enable) spans the block, so it is left out rather than pull its cells to
# the middle.
set dbu          [$block getDbUnitsPerMicron]
set core         [$block getCoreArea]
set spread_limit 32
set new_insts    [concat $cone_insts $tie_insts [lmap {register flop} $new_flops { lindex $flop 0 }]]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set movable {}
foreach inst $new_insts { dict set movable [$inst getName] 1 }

set net_pins {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $net_pins [$net getName]]} continue
    set fixed {}
    set moving {}
    foreach pin [$net getITerms] {
      set other [$pin getInst]
      if {[dict exists $movable [$other getName]]} {
        lappend moving [$other getName]
      } else {
        lappend fixed [inst_center $other]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $fixed] > $spread_limit} continue
    dict set net_pins [$net getName] [list $fixed $moving]
  }
}

set nets_of {}
dict for {name pins} $net_pins {
  foreach cell [lsort -unique [lindex $pins 1]] { dict lappend nets_of $cell $name }
}

# Start at the frozen pins
set core_center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_insts {
  set cell [$inst getName]
  set position($cell) $core_center
  if {![dict exists $nets_of $cell]} continue
  set x 0.0
  set y 0.0
  set count 0
  foreach name [dict get $nets_of $cell] {
    foreach point [lindex [dict get $net_pins $name] 0] {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
      incr count
    }
  }
  if {$count} { set position($cell) [list [expr {$x / $count}] [expr {$y / $count}]] }
}

for {set round 0} {$round < 40} {incr round} {
  set sums {}
  dict for {name pins} $net_pins {
    lassign $pins fixed moving
    set x 0.0
    set y 0.0
    foreach point $fixed { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
    foreach cell $moving { set x [expr {$x + [lindex $position($cell) 0]}]; set y [expr {$y + [lindex $position($cell) 1]}] }
    dict set sums $name [list $x $y [expr {[llength $fixed] + [llength $moving]}]]
  }
  foreach inst $new_insts {
    set cell [$inst getName]
    if {![dict exists $nets_of $cell]} continue
    set x 0.0
    set y 0.0
    set nets 0
    foreach name [dict get $nets_of $cell] {
      lassign [dict get $sums $name] sum_x sum_y pins
      if {$pins < 2} continue
      set x [expr {$x + ($sum_x - [lindex $position($cell) 0]) / ($pins - 1)}]
      set y [expr {$y + ($sum_y - [lindex $position($cell) 1]) / ($pins - 1)}]
      incr nets
    }
    if {$nets} { set next($cell) [list [expr {$x / $nets}] [expr {$y / $nets}]] }
  }
  foreach cell [array names next] { set position($cell) $next($cell) }
}

# Free sites of the core, one string of 0 (free) and 1 (taken) per row
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict lappend rows $row_y [list $row_x [$row getSpacing] [$row getOrient] [string repeat 0 [$row getSiteCount]]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base   [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set row_list   [lsort -integer [dict keys $rows]]

proc take_sites {x_min y_min x_max y_max} {
  global rows row_height row_base
  set row_y [expr {$row_base + max(0, ($y_min - $row_base) / $row_height) * $row_height}]
  for {} {$row_y < $y_max} {incr row_y $row_height} {
    if {![dict exists $rows $row_y]} continue
    set updated {}
    foreach segment [dict get $rows $row_y] {
      lassign $segment start spacing orient sites
      set first [expr {max(0, ($x_min - $start) / $spacing)}]
      set last  [expr {min([string length $sites], ($x_max - $start + $spacing - 1) / $spacing) - 1}]
      if {$last >= $first} {
        set sites [string replace $sites $first $last [string repeat 1 [expr {$last - $first + 1}]]]
      }
      lappend updated [list $start $spacing $orient $sites]
    }
    dict set rows $row_y $updated
  }
}

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  take_sites [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Each cell takes the free run of sites nearest its target, widest cells
# first. Rows are searched outward from the target row.
set order [lsort -integer -decreasing -index 1 [lmap inst $new_insts { list $inst [[$inst getMaster] getWidth] }]]
set distances {}
foreach item $order {
  lassign $item inst width
  lassign $position([$inst getName]) target_x target_y
  set target_x [expr {min(max(round($target_x - $width / 2), [$core xMin]), [$core xMax] - $width)}]
  set target_y [expr {min(max(round($target_y - $row_height / 2), [$core yMin]), [$core yMax] - $row_height)}]
  set nearest [expr {max(0, min([llength $row_list] - 1, ($target_y - [lindex $row_list 0]) / $row_height))}]
  set best {}
  for {set step 0} {$step < 2 * [llength $row_list]} {incr step} {
    set index [expr {$step % 2 ? $nearest - ($step + 1) / 2 : $nearest + $step / 2}]
    if {$index < 0 || $index >= [llength $row_list]} continue
    set row_y [lindex $row_list $index]
    set distance_y [expr {abs($row_y - $target_y)}]
    if {[llength $best] && $distance_y >= [lindex $best 0] + $row_height} break
    foreach segment [dict get $rows $row_y] {
      lassign $segment start spacing orient sites
      set need [expr {($width + $spacing - 1) / $spacing}]
      set free [string repeat 0 $need]
      set site [expr {max(0, min([string length $sites] - $need, round(($target_x - $start) / double($spacing))))}]
      foreach found [list [string first $free $sites $site] [string last $free $sites [expr {$site + $need - 1}]]] {
        if {$found < 0} continue
        set x [expr {$start + $found * $spacing}]
        set cost [expr {abs($x - $target_x) + $distance_y}]
        if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x $row_y $orient] }
      }
    }
  }
  if {![llength $best]} { error "late_eco: the core has no room for [$inst getName]" }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  take_sites $x $y [expr {$x + $width}] [expr {$y + $row_height}]
  lappend distances [ord::dbu_to_microns $cost]
}

# ============================================================================
# Clocks of new registers
# ============================================================================

# A new flop joins the nearest leaf net of its clock and clock gate. A leaf
# takes new sinks only up to the largest sink count of that tree's leaves.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [dict exists $new_flops [base_name [$inst getName]]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  dict incr leaves [$net getName]
}
set leaves_of {}
set sink_limit {}
dict for {name sinks} $leaves {
  set source [clock_source [$block findNet $name]]
  dict lappend leaves_of $source $name
  if {![dict exists $sink_limit $source] || $sinks > [dict get $sink_limit $source]} { dict set sink_limit $source $sinks }
}

proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [inst_center [$iterm getInst]] }
  }
  error "late_eco: leaf net [$net getName] has no driver"
}

set used_leaves {}
dict for {register flop} $new_flops {
  lassign $flop inst clock
  if {![dict exists $leaves_of $clock]} { error "late_eco: no leaf net of clock $clock for $register" }
  lassign [inst_center $inst] x y
  set best {}
  foreach name [dict get $leaves_of $clock] {
    if {[dict get $leaves $name] >= [dict get $sink_limit $clock]} continue
    lassign [driver_center [$block findNet $name]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $name] }
  }
  if {![llength $best]} { error "late_eco: every leaf of clock $clock is full" }
  set leaf [lindex $best 1]
  [$inst findITerm CLK] connect [$block findNet $leaf]
  dict incr leaves $leaf
  dict incr used_leaves $leaf
}

# ============================================================================
# Scan of new registers
# ============================================================================

# The new flops form one segment, spliced into the clk chain in front of the
# chain flop nearest to them. Chains are traced back from their scan outputs
# through buffers, as the flow stitched them. Each new flop takes the scan
# enable net of its nearest frozen scan flop.
proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

set chain_of {}
set chain_length {}
set chain 0
dict for {clock count} $scan_chains {
  for {set i 0} {$i < $count} {incr i; incr chain} {
    if {$clock ne "clk"} continue
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    while {[set driver [chain_driver $net]] ne "NULL"} {
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set chain_of [$inst getName] $chain
        incr length
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
      } else {
        error "late_eco: scan chain $chain passes [$inst getName]"
      }
      if {$net eq "NULL" || $length > $scan_chain_limit} { error "late_eco: scan chain $chain is broken at [$inst getName]" }
    }
    dict set chain_length $chain $length
  }
}

set flops [lmap {register flop} $new_flops { lindex $flop 0 }]
if {[llength $flops]} {
  set sum_x 0
  set sum_y 0
  foreach inst $flops { lassign [inst_center $inst] x y; incr sum_x $x; incr sum_y $y }
  set center_x [expr {$sum_x / [llength $flops]}]
  set center_y [expr {$sum_y / [llength $flops]}]

  set splice {}
  set enable_flops {}
  dict for {name chain} $chain_of {
    set inst [$block findInst $name]
    lappend enable_flops $inst
    if {[dict get $chain_length $chain] + [llength $flops] > $scan_chain_limit} continue
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {![llength $splice] || $distance < [lindex $splice 0]} { set splice [list $distance $inst] }
  }
  if {![llength $splice]} { error "late_eco: no clk scan chain has room for [llength $flops] flops" }
  set next_flop [lindex $splice 1]

  # Order from the splice point outward, nearest neighbour first
  set ordered {}
  lassign [inst_center $next_flop] x y
  set left $flops
  while {[llength $left]} {
    set best {}
    foreach inst $left {
      lassign [inst_center $inst] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    set inst [lindex $best 1]
    lappend ordered $inst
    set left [lsearch -all -inline -not -exact $left $inst]
    lassign [inst_center $inst] x y
  }
  set ordered [lreverse $ordered]

  set scan_in [[$next_flop findITerm SI] getNet]
  [$next_flop findITerm SI] disconnect
  foreach inst $ordered {
    [$inst findITerm SI] connect $scan_in
    set scan_in [pin_net $inst QN]
  }
  [$next_flop findITerm SI] connect $scan_in

  foreach inst $flops {
    lassign [inst_center $inst] x y
    set best {}
    foreach other $enable_flops {
      lassign [inst_center $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $other] }
    }
    [$inst findITerm SE] connect [[[lindex $best 1] findITerm SE] getNet]
  }
  set spliced_chain [dict get $chain_of [$next_flop getName]]
  puts "late_eco: new flops spliced into scan chain $spliced_chain before [$next_flop getName]"
}

# ============================================================================
# Timing repair
# ============================================================================

# Frozen nets keep the extracted parasitics of the frozen design. Every net
# of an added, moved or resized cell, and every net that lost a load in the
# sweep, is estimated from placement instead.
set ::clock_tree_built 1
read_constraints $sdc_flow
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells [concat {*}[lmap pattern $synth_dont_use { string cat */$pattern }]]]
estimate_parasitics -placement
read_corner_spef $frozen_spef

proc estimate_changed_nets {before} {
  global thinned_nets
  set block [ord::get_db_block]
  set nets {}
  foreach inst [changed_insts $before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  foreach name $thinned_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set nets $name $net }
  }
  # The estimate of a single net leaves the delays already computed in
  # place, so they are invalidated here.
  foreach net [dict values $nets] { est::estimate_parasitic_net [sta::find_net [$net getName]] }
  sta::delays_invalid
  return [dict size $nets]
}

# Setup at SS and hold at FF: worst and total negative slack in ps
proc stage_figures {} {
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  return [lmap value [list [sta::worst_slack_scene $ss max] [sta::total_negative_slack_scene_cmd $ss max] \
                           [sta::worst_slack_scene $ff min] [sta::total_negative_slack_scene_cmd $ff min]] {
    sta::time_sta_ui $value
  }]
}

puts "late_eco: nets estimated from placement [estimate_changed_nets $before]"
report_stage_timing late_eco_before
set timing_before [stage_figures]

# Repair is held to the nets of the new cells, other than clock and scan
# enable nets, and to the cells on those nets. The frozen paths and the scan
# enable tree stay as routed, so that only the change is legalized and
# rerouted. The hold is released after the repair, before any database is
# written.
set repair_nets {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "SE"} continue
    dict set repair_nets [$net getName] 1
  }
}
set repair_insts {}
foreach name [dict keys $repair_nets] {
  foreach iterm [[$block findNet $name] getITerms] { dict set repair_insts [[$iterm getInst] getName] 1 }
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $repair_insts [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
foreach net [$block getNets] {
  if {[dict exists $repair_nets [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
puts "late_eco: cells open to repair [dict size $repair_insts]  nets [dict size $repair_nets]"

# Slew margin of the change's nets, in percent. The placement estimate gives
# them lower slews than routing does: on the first routed late change (run
# R14a) 17 pins on 7 of its nets were over 320 ps at SS after the route, at
# up to 1.59 times their estimate on the legalized placement
# (late_cell_1318/A: 270 ps estimated, 430 ps routed). With 40%, an estimate
# within 192 ps stays within 305 ps at that ratio. The frozen stages keep
# eco_slew_margin.
set late_eco_slew_margin 40

repair_design -slew_margin $late_eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose

foreach object $held { $object setDoNotTouch 0 }

# ============================================================================
# Legalization
# ============================================================================

# The route of the late change on the R12 database converged slowly (41,358
# markers after the first pass, 541 after the eighth, mostly short, spacing
# and end-of-line markers on M2 to M4) where the own placement above packs
# new cells edge to edge into free runs of sites between frozen cells. Each
# added or changed cell keeps a free site on either side while it is
# legalized, so that its pins stay reachable; the frozen cells stay locked.
set late_eco_padding 1
set padded [lmap inst [changed_insts $before] { sta::find_instance [string map {\\ {}} [$inst getName]] }]
if {"NULL" in $padded || "" in $padded} { error "late_eco: a changed cell has no timer instance" }
set_placement_padding -instances $padded -left $late_eco_padding -right $late_eco_padding
eco_legalize $before late_eco
set_placement_padding -instances $padded -left 0 -right 0
puts "late_eco: check_placement passed, [llength $padded] cells legalized with $late_eco_padding free site each side"
global_connect
check_supply_pins

estimate_changed_nets $before
report_stage_timing late_eco
set timing_after [stage_figures]
set changed [changed_insts $before]

# ============================================================================
# Report
# ============================================================================

set box_x {}
set box_y {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend box_x [$box xMin] [$box xMax]
  lappend box_y [$box yMin] [$box yMax]
}
set box_x [lsort -integer $box_x]
set box_y [lsort -integer $box_y]
set area 0.0
foreach inst $new_insts {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set handle [open $eco_report w]
puts $handle [format "%-26s %s" frozen_database $frozen_odb]
puts $handle [format "%-26s %d" endpoints [llength $endpoints]]
puts $handle [format "%-26s %d" cone_cells [llength $cone_insts]]
puts $handle [format "%-26s %d" new_registers [dict size $new_flops]]
puts $handle [format "%-26s %d" swept_cells [llength $swept]]
puts $handle [format "%-26s %s" check_placement passed]
puts $handle [format "%-26s %.1f" new_cell_area_um2 $area]
puts $handle [format "%-26s %.2f %.2f %.2f %.2f" new_cells_box_um \
  [ord::dbu_to_microns [lindex $box_x 0]] [ord::dbu_to_microns [lindex $box_y 0]] \
  [ord::dbu_to_microns [lindex $box_x end]] [ord::dbu_to_microns [lindex $box_y end]]]
puts $handle [format "%-26s %.2f %.2f" target_distance_um \
  [expr {[tcl::mathop::+ 0.0 {*}$distances] / max(1, [llength $distances])}] [tcl::mathfunc::max 0.0 {*}$distances]]
puts $handle [format "%-26s %d" changed_cells [llength $changed]]
foreach {stage figures} [list placed $timing_before repaired $timing_after] {
  lassign $figures setup_wns setup_tns hold_wns hold_tns
  puts $handle [format "%-26s %.1f %.1f" setup_ss_${stage}_ps $setup_wns $setup_tns]
  puts $handle [format "%-26s %.1f %.1f" hold_ff_${stage}_ps $hold_wns $hold_tns]
}
puts $handle [format "%-26s %d" clock_leaves_used [dict size $used_leaves]]
dict for {leaf added} $used_leaves { puts $handle [format "  %-24s +%d" $leaf $added] }
if {[info exists spliced_chain]} {
  puts $handle [format "%-26s %d (%d + %d flops)" scan_chain $spliced_chain [dict get $chain_length $spliced_chain] [llength $flops]]
}
puts $handle "swept:"
foreach name $swept { puts $handle "  $name" }
close $handle
puts "late_eco: report in $eco_report"

# ============================================================================
# Routing and database
# ============================================================================

# The legalized database is kept for review; the stage's database is the
# rerouted one.
write_db $build_dir/late_eco_placed.odb
if {$eco_route} {
  eco_reroute $before late_eco
  global_connect
  check_supply_pins
  save_checkpoint 9_eco
}
