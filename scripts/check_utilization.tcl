# ============================================================================
# check_utilization.tcl
# Outline and utilization against the floorplan settings
# ============================================================================
# Usage: openroad -no_init -exit scripts/check_utilization.tcl  (env ODB)

set settings [file join [file dirname [info script]] .. flow settings.tcl]
if {![file exists $settings]} {
  puts "FAIL utilization: missing $settings"
  exit 1
}
source $settings

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/6_final.odb"}]
if {![file exists $odb]} {
  puts "FAIL utilization: missing $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

proc um {value} { ord::dbu_to_microns $value }
proc area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# ============================================================================
# Outline
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
                  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]

# ============================================================================
# Cell areas
# ============================================================================

# Fill, decap and tap cells are left out of the standard-cell area.
set macro_area 0.0
set cell_area  0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + [area $master]}]
    incr cells
  }
}
if {$cells == 0} {
  puts "FAIL utilization: no standard cell in $odb"
  exit 1
}
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set std_cell_pct    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# ============================================================================
# Table and comparison
# ============================================================================

set margin [expr {$core_margin_rows * $row_height}]
set aspect_now [expr {$die_width / $die_height}]
set failures {}
if {abs($aspect_now - $aspect) > 0.01 * $aspect || $die_width <= $die_height} {
  lappend failures [format "aspect %.3f, long edges must be north and south at %.2f" $aspect_now $aspect]
}
foreach value $margins {
  if {abs($value - $margin) > 0.001} {
    lappend failures [format "core margins %s um, setting %.3f um" [join [lmap m $margins { format %.3f $m }] /] $margin]
    break
  }
}
# The floorplan rounds the height to whole rows, which may cost a tenth of a point.
if {$utilization_pct < 100.0 * $utilization - 0.5} {
  lappend failures [format "utilization %.1f%% below the floorplan's starting %.1f%%" $utilization_pct [expr {100.0 * $utilization}]]
}

puts [format "%-30s %10s %30s" item setting measured]
puts [format "%-30s %10s %30s" "die (um)" "" [format "%.3f x %.3f" $die_width $die_height]]
puts [format "%-30s %10s %30s" "core (um)" "" [format "%.3f x %.3f" $core_width $core_height]]
puts [format "%-30s %10.2f %30.3f" "aspect, width over height" $aspect $aspect_now]
puts [format "%-30s %10.3f %30s" "core margin (um)" $margin [join [lmap m $margins { format %.3f $m }] /]]
puts [format "%-30s %10s %30.1f" "macro area (um2)" "" $macro_area]
puts [format "%-30s %10s %30.1f" "standard-cell area (um2)" "" $cell_area]
puts [format "%-30s %10s %30d" "standard cells" "" $cells]
puts [format "%-30s %10.1f %30.1f" "utilization with macros (%)" [expr {100.0 * $utilization}] $utilization_pct]
puts [format "%-30s %10s %30.1f" "std-cell utilization (%)" "" $std_cell_pct]
puts [format "FIGURE utilization_pct %.1f" $utilization_pct]
puts [format "FIGURE std_cell_utilization_pct %.1f" $std_cell_pct]

foreach failure $failures { puts "FAIL utilization: $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS utilization: outline and utilization agree with the floorplan settings"
