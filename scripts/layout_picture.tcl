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
set out [open $::env(BOXES) w]

# Outline, instances, pins and blockages in database units
set die [$block getDieArea]
puts $out "units [$block getDefUnits]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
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
