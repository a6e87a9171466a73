# ============================================================================
# 5_global_place.tcl
# Timing-driven global placement and electrical repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 4_scan
read_constraints $sdc_flow
set_layer_parasitics
set_dont_use [get_lib_cells [concat {*}[lmap pattern $synth_dont_use { string cat */$pattern }]]]

# ============================================================================
# Stage checks
# ============================================================================

check_constraints
check_macros
check_supply_pins

# ============================================================================
# Placement
# ============================================================================

# One tie cell for each constant pin, placed beside its load
repair_tie_fanout [lindex $tie_lo 0]/[lindex $tie_lo 1]
repair_tie_fanout [lindex $tie_hi 0]/[lindex $tie_hi 1]

global_placement -timing_driven -density $place_density

# ============================================================================
# Scan chains
# ============================================================================

set block [ord::get_db_block]

# Clock port behind a register's clock pin, through buffers and clock gates
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getDrivingITerm]
    if {$driver eq "NULL"} {
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
}

# Index of a point on a Hilbert curve over a 2^order grid
proc hilbert {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Scan flops of each clock, ordered along a Hilbert curve over the core, so
# that neighbours in a chain are neighbours on the die. Flops behind one clock
# gate stay together, in the order of their centroids, because the tree
# builder balances gated branches against each other only coarsely and every
# hop across branches costs hold buffers.
set core  [$block getCoreArea]
set order 10
set scale [expr {(1 << $order) - 1}]
proc curve_index {x y} {
  global core order scale
  set gx [expr {int($scale * double($x - [$core xMin]) / [$core dx])}]
  set gy [expr {int($scale * double($y - [$core yMin]) / [$core dy])}]
  hilbert $order $gx $gy
}

set members_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_root $clock_net]
  if {![dict exists $scan_chains $clock]} { error "scan flop [$inst getName] is clocked from '$clock'" }
  dict lappend members_of [list $clock [$clock_net getName]] $inst
}

set flops_of [dict create]
dict for {group members} $members_of {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set group_index [curve_index [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  foreach inst $members {
    lassign [$inst getLocation] x y
    dict lappend flops_of [lindex $group 0] [list $group_index [lindex $group 1] [curve_index $x $y] $inst]
  }
}

set scan_en_net  [[$block findBTerm scan_en] getNet]
set scan_tie     [$block findInst scan_tie_lo]
set scan_tie_net [$block findNet scan_tie_lo]
$scan_tie     setDoNotTouch 0
$scan_tie_net setDoNotTouch 0
set chain 0
set chain_rows {}
dict for {clock count} $scan_chains {
  set ordered [lsort -integer -index 2 [dict get $flops_of $clock]]
  set ordered [lsort -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set flops [lmap entry $ordered { lindex $entry 3 }]
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set members [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    if {[llength $members] > $scan_chain_limit} {
      error "chain $chain on $clock holds [llength $members] flops, over $scan_chain_limit"
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $members {
      foreach pin {SE SI} { [$flop findITerm $pin] disconnect }
      [$flop findITerm SE] connect $scan_en_net
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
      }
      set previous [$output getNet]
    }

    # The output port leaves its tie cell and joins the last flop's net.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }

    # Every SDFH stage inverts, so a chain of odd length delivers its data
    # inverted at the port.
    set polarity [expr {[llength $members] % 2 ? "inverted" : "true"}]
    lappend chain_rows [list $chain $clock [llength $members] $polarity \
      [string map {\\ {}} [[lindex $members 0] getName]] [string map {\\ {}} [[lindex $members end] getName]]]
    incr chain
  }
}

if {[llength [$scan_tie_net getITerms]] != 1} {
  error "[expr {[llength [$scan_tie_net getITerms]] - 1}] scan pins still tied low after stitching"
}
odb::dbInst_destroy $scan_tie
odb::dbNet_destroy $scan_tie_net

set handle [open $build_dir/5_scan_chains.txt w]
puts $handle [format "%-5s %-5s %6s %-8s %-50s %s" chain clock length output first_flop last_flop]
foreach row $chain_rows { puts $handle [format "%-5s %-5s %6s %-8s %-50s %s" {*}$row] }
close $handle

# ============================================================================
# Electrical repair
# ============================================================================

# Every port gets its own buffer beside its pin.
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

global_connect
check_supply_pins

estimate_parasitics -placement
report_stage_timing 5_global_place
save_checkpoint 5_global_place
