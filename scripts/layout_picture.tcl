# ============================================================================
# layout_picture.tcl
# Boxes of one flow database for the layout picture
# ============================================================================

foreach name {ODB BOXES} {
  if {![info exists ::env($name)]} { error "layout_picture: $name is not set" }
}
if {![file exists $::env(ODB)]} { error "layout_picture: missing $::env(ODB)" }

read_db $::env(ODB)
set block [ord::get_db_block]

# With FROZEN_ODB set, standard cells that the frozen database does not hold
# at the same place and orientation are drawn as changed (an ECO's cells).
set frozen NULL
if {[info exists ::env(FROZEN_ODB)] && $::env(FROZEN_ODB) ne ""} {
  if {![file exists $::env(FROZEN_ODB)]} { error "layout_picture: missing $::env(FROZEN_ODB)" }
  set frozen_db [odb::dbDatabase_create]
  odb::read_db $frozen_db $::env(FROZEN_ODB)
  if {[$frozen_db getChip] eq "NULL"} { error "layout_picture: no design in $::env(FROZEN_ODB)" }
  set frozen [[$frozen_db getChip] getBlock]
}
proc changed_cell {frozen inst} {
  if {$frozen eq "NULL" || [[$inst getMaster] getType] ne "CORE"} { return 0 }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} { return 0 }
  set other [$frozen findInst [$inst getName]]
  return [expr {$other eq "NULL" || [$other getLocation] ne [$inst getLocation] ||
                [$other getOrient] ne [$inst getOrient]}]
}

set out [open $::env(BOXES) w]

# Outline, instances, pins and blockages in database units
set die [$block getDieArea]
puts $out "units [$block getDefUnits]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  if {$kind eq "cell" && [changed_cell $frozen $inst]} { set kind changed }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
# Signal pins only; the supply pins are the M9 straps.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
