# ============================================================================
# check_eco_placement.tcl
# Frozen cells and macros left in place by the ECO
# ============================================================================
# Usage: openroad -no_init -exit scripts/check_eco_placement.tcl
#        (env FROZEN_ODB, ECO_ODB, optional ECO_PLACEMENT_MIN in percent)

set minimum [expr {[info exists ::env(ECO_PLACEMENT_MIN)] ? $::env(ECO_PLACEMENT_MIN) : 95.0}]
foreach variable {FROZEN_ODB ECO_ODB} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    puts "FAIL eco_placement: $variable does not name a database"
    exit 1
  }
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  if {[catch { odb::read_db $db $file } message] || [$db getChip] eq "NULL"} {
    puts "FAIL eco_placement: cannot read $file: $message"
    exit 1
  }
  return [[$db getChip] getBlock]
}

# Standard cells only: macros, taps, end caps and fill are left out.
proc standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE" &&
                ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# ============================================================================
# Frozen cells in the ECO database
# ============================================================================

set frozen [open_block $::env(FROZEN_ODB)]
set eco    [open_block $::env(ECO_ODB)]

set total    0
set kept     0
set moved    0
set removed  0
set examples {}
foreach inst [$frozen getInsts] {
  if {![standard_cell $inst]} continue
  incr total
  set other [$eco findInst [$inst getName]]
  if {$other eq "NULL"} {
    incr removed
  } elseif {[$other getLocation] eq [$inst getLocation] && [$other getOrient] eq [$inst getOrient] &&
            [$other getPlacementStatus] ne "NONE"} {
    incr kept
  } else {
    incr moved
    if {[llength $examples] < 5} { lappend examples [$inst getName] }
  }
}
if {!$total} {
  puts "FAIL eco_placement: the frozen database holds no standard cells"
  exit 1
}

# ============================================================================
# Macros
# ============================================================================

set macros      0
set macro_moves {}
foreach inst [$frozen getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set other [$eco findInst [$inst getName]]
  if {$other eq "NULL" || [$other getLocation] ne [$inst getLocation] ||
      [$other getOrient] ne [$inst getOrient] || [[$other getMaster] getName] ne [[$inst getMaster] getName]} {
    lappend macro_moves [$inst getName]
  }
}

set share [expr {100.0 * $kept / $total}]
puts [format "%-22s %8d" frozen_cells $total]
puts [format "%-22s %8d" at_frozen_location $kept]
puts [format "%-22s %8d" moved $moved]
puts [format "%-22s %8d" removed $removed]
puts [format "%-22s %8.2f %%" share_in_place $share]
if {[llength $examples]} { puts "moved, first: [join $examples {, }]" }
puts [format "%-22s %8d" frozen_macros $macros]
puts [format "%-22s %8d" macros_changed [llength $macro_moves]]

if {!$macros || [llength $macro_moves]} {
  puts "FAIL eco_placement: macros moved, removed or changed: [join $macro_moves {, }]"
  exit 1
}

if {$share < $minimum} {
  puts [format "FAIL eco_placement: %.2f%% of the frozen standard cells in place, under %.2f%%" $share $minimum]
  exit 1
}
puts [format "PASS eco_placement: %.2f%% of the frozen standard cells in place, limit %.2f%%" $share $minimum]
