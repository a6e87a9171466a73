# ============================================================================
# 4_scan.tcl
# Scan flop swap ahead of placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/3_pdn.odb

set block      [ord::get_db_block]
set db         [ord::get_db]
set sync_flops [split [string trim [read [open $build_dir/1_synth_sync.txt]]] \n]

# ============================================================================
# Swap
# ============================================================================

# Every DFFHQN flop except the synchronizer stages becomes its SDFH twin of
# the same drive and Vt, whose D, CLK and QN match. Until the chains are
# stitched, scan input and enable are tied low by one tie cell, kept out of
# tie and electrical repair, so that no enable tree is built before it is real.
set tie_master [$db findMaster [lindex $tie_lo 0]]
set tie_cell   [odb::dbInst_create $block $tie_master scan_tie_lo]
set tie_net    [odb::dbNet_create $block scan_tie_lo]
[$tie_cell findITerm [lindex $tie_lo 1]] connect $tie_net

# The database escapes bus brackets in names, the synthesis list does not.
set present [lmap inst [$block getInsts] { string map {\\ {}} [$inst getName] }]
foreach name $sync_flops {
  if {$name ni $present} { error "synchronizer flop $name is not in the netlist" }
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> base suffix]} continue
  if {[string map {\\ {}} [$inst getName]] in $sync_flops} continue
  if {![dict exists $scan_twin $base]} { error "[$inst getName]: no scan twin for $base" }
  set twin [$db findMaster [dict get $scan_twin $base]$suffix]
  if {$twin eq "NULL"} { error "[$inst getName]: [dict get $scan_twin $base]$suffix not in the kit" }

  # The twin has two more pins, which dbInst swapMaster refuses, so the flop
  # is created anew under its own name and takes over the old connections.
  set name [$inst getName]
  $inst rename ${name}__plain
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net }
  }
  odb::dbInst_destroy $inst

  [$scan_flop findITerm SE] connect $tie_net
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

global_connect
$tie_cell setDoNotTouch 1
$tie_net  setDoNotTouch 1
check_supply_pins

# ============================================================================
# Report
# ============================================================================

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] &&
      ![string match ICG* [$master getName]] && [string map {\\ {}} [$inst getName]] ni $sync_flops} {
    lappend plain [$inst getName]
  }
}

set handle [open $report_dir/4_scan.txt w]
puts $handle [format "scan_flops         %6d" $swapped]
puts $handle [format "synchronizer_flops %6d" [llength $sync_flops]]
puts $handle [format "other_plain_flops  %6d" [llength $plain]]
foreach name $plain { puts $handle "  $name" }
close $handle

if {[llength $plain]} {
  error "[llength $plain] flops other than the synchronizers stay without scan, first: [lrange $plain 0 4]"
}

save_checkpoint 4_scan
