# ============================================================================
# 2_floorplan.tcl
# Outline, macros, pins, blockages and taps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
package require json

set design [json::json2dict [read [open $design_json]]]
set top    [dict get $design top]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $build_dir/1_synth.v
link_design $top

set block [ord::get_db_block]
set db    [ord::get_db]

proc um {value}  { ord::microns_to_dbu $value }
proc dbu {value} { ord::dbu_to_microns $value }

# ============================================================================
# Outline from the netlist
# ============================================================================

set sync_flops [split [string trim [read [open $build_dir/1_synth_sync.txt]]] \n]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set base [regsub {_ASAP7_75t_.*$} [$master getName] ""]
  if {[dict exists $scan_twin $base] && [string map {\\ {}} [$inst getName]] ni $sync_flops} {
    set twin [$db findMaster [string map [list $base [dict get $scan_twin $base]] [$master getName]]]
    set area [expr {[dbu [$twin getWidth]] * [dbu [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Die of aspect W = aH with a margin m of whole rows. The core area
# (aH - 2m)(H - 2m) is solved for H, which is rounded to the row height.
set margin    [expr {$core_margin_rows * $row_height}]
set core_need [expr {($cell_area + $macro_area) / $utilization}]
set height    [expr {($margin * ($aspect + 1) + sqrt(($margin * ($aspect + 1)) ** 2 - $aspect * (4 * $margin ** 2 - $core_need))) / $aspect}]
set height    [expr {round($height / $row_height) * $row_height}]
set width     [expr {$aspect * $height}]
if {[llength $frozen_die] == 2} {
  lassign $frozen_die width height
  if {abs($height / $row_height - round($height / $row_height)) > 1e-6} {
    error "frozen die height $height is not a whole number of rows"
  }
}

set x0 $margin
set y0 $margin
set x1 [expr {$width - $margin}]
set y1 [expr {$height - $margin}]
set core_width  [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $x0 $y0 $x1 $y1] -site $site
source $platform_dir/openRoad/make_tracks.tcl

set start_util [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set handle [open $report_dir/2_floorplan_outline.txt w]
puts $handle [format "cell_area_um2   %10.1f (scan flops counted)" $cell_area]
puts $handle [format "macro_area_um2  %10.1f" $macro_area]
puts $handle [format "die_um          %10.3f x %.3f" $width $height]
puts $handle [format "core_um         %10.3f x %.3f" $core_width $core_height]
puts $handle [format "utilization_pct %10.1f" $start_util]
close $handle

# ============================================================================
# Macros
# ============================================================================

# Each wrapper holds one macro, u_macro, found by query on the wrapper's name.
proc macro_of {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "expected one macro in $wrapper, found [llength $found]" }
  return [lindex $found 0]
}

proc macro_size {wrapper} {
  set master [[macro_of $wrapper] getMaster]
  list [dbu [$master getWidth]] [dbu [$master getHeight]]
}

proc orient_of {wrapper} {
  global macro_orient
  dict for {pattern orient} $macro_orient {
    if {[string match $pattern $wrapper]} { return $orient }
  }
  error "no orientation set for $wrapper"
}

proc place {wrapper x y args} {
  set inst [macro_of $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [orient_of $wrapper] {*}$args
  set box [$inst getBBox]
  list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]
}

# Lane columns: lane 0 at the west. Each column ends in its staging macro with
# the log-buffer macro stacked on it; the channel west of them holds the lane's
# flops and faces the macro pins.
lassign [macro_size u_stage_ram_0] lane_macro_width lane_macro_height
set lane_width [expr {$core_width - $east_column}]
set lane_pitch [expr {$lane_width / $lane_count}]
set lane_gap   [expr {$lane_pitch - $lane_macro_width}]
set lane_y     [expr {$y0 + $south_band}]

if {$lane_gap < $min_channel} {
  error [format "lane pitch %.2f um leaves %.2f um between lane macros, under %.1f um: the core (%.1f x %.1f um for %.0f um2 of cells) is too narrow for the stacked plan" \
    $lane_pitch $lane_gap $min_channel $core_width $core_height $cell_area]
}

proc lane_x {lane} {
  global x0 lane_pitch lane_macro_width
  expr {$x0 + ($lane + 1) * $lane_pitch - $lane_macro_width}
}

# The log-buffer macro sits on the staging macro, raised to the next whole M4
# pitch so that its pins stay on the tracks that the staging pins use.
set m4_grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [dbu [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]]
set stack    [expr {ceil($lane_macro_height / $m4_pitch - 1e-6) * $m4_pitch}]

for {set lane 0} {$lane < $lane_count} {incr lane} {
  lassign [place u_stage_ram_$lane [lane_x $lane] $lane_y] left bottom
  place u_logbuf_ram_$lane $left [expr {$bottom + $stack}] -exact
}

# North band: the prefetch macros stand over the lane columns west of the
# centre, flush with the north edge, under the host pins.
lassign [macro_size u_prefetch_ram_0] prefetch_width prefetch_height
set north_band [expr {$core_height - $south_band - $stack - $lane_macro_height}]
if {$north_band < $prefetch_height + $macro_halo} {
  error [format "north band %.2f um is under the prefetch macro height %.2f um plus halo: the core (%.1f x %.1f um for %.0f um2 of cells) is too low for the stacked plan" \
    $north_band $prefetch_height $core_width $core_height $cell_area]
}
# Macros flush with the north edge are asked one pitch lower, because the snap
# to the M4 tracks rounds up.
set north_flush [expr {$y1 - $m4_pitch}]
foreach lane $prefetch_lanes index {0 1} {
  place u_prefetch_ram_$index [lane_x $lane] [expr {$north_flush - $prefetch_height}]
}

# East column: the open-transaction table flush with the east edge above the
# south band, the trace macros in the north-east corner facing each other
# across their own channel.
lassign [macro_size u_txn_ram] txn_width txn_height
place u_txn_ram [expr {$x1 - $txn_width}] $lane_y

lassign [macro_size u_trace_ram_0] trace_width trace_height
place u_trace_ram_1 [expr {$x1 - $trace_width}] [expr {$north_flush - $trace_height}]
place u_trace_ram_0 [expr {$x1 - 2 * $trace_width - $trace_channel}] [expr {$north_flush - $trace_height}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ============================================================================
# Rows, halos and blockages
# ============================================================================

# Keep-outs: every macro with its halo, and every gap under the minimum
# channel, between two macros or between a macro and the core edge.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}

set keepouts {}
foreach box $macro_boxes {
  lassign $box left bottom right top
  lappend keepouts [list [expr {$left - $macro_halo}] [expr {$bottom - $macro_halo}] \
                         [expr {$right + $macro_halo}] [expr {$top + $macro_halo}]]
}

# Gaps are differences of coordinates in microns, so a channel of exactly
# the minimum can read a hair under it. One grid step of tolerance keeps it.
set narrow [expr {$min_channel - 0.001}]

set gaps {}
foreach box $macro_boxes {
  lassign $box left bottom right top
  foreach other $macro_boxes {
    lassign $other other_left other_bottom other_right other_top
    set gap_x [expr {$other_left - $right}]
    set gap_y [expr {$other_bottom - $top}]
    set low   [expr {max($bottom, $other_bottom)}]
    set high  [expr {min($top, $other_top)}]
    if {$gap_x > 0 && $gap_x < $narrow && $high > $low} {
      lappend gaps [list $right $low $other_left $high]
    }
    set low   [expr {max($left, $other_left)}]
    set high  [expr {min($right, $other_right)}]
    if {$gap_y > 0 && $gap_y < $narrow && $high > $low} {
      lappend gaps [list $low $top $high $other_bottom]
    }
  }
  if {$left - $x0 > 0 && $left - $x0 < $narrow}     { lappend gaps [list $x0 $bottom $left $top] }
  if {$x1 - $right > 0 && $x1 - $right < $narrow}   { lappend gaps [list $right $bottom $x1 $top] }
  if {$bottom - $y0 > 0 && $bottom - $y0 < $narrow} { lappend gaps [list $left $y0 $right $bottom] }
  if {$y1 - $top > 0 && $y1 - $top < $narrow}       { lappend gaps [list $left $top $right $y1] }
}

foreach gap $gaps {
  lassign $gap left bottom right top
  odb::dbBlockage_create $block [um $left] [um $bottom] [um $right] [um $top]
  lappend keepouts $gap
}

# Rows are cut around every keep-out, so cells and taps stay out of them.
foreach row [$block getRows] {
  set box    [$row getBBox]
  set bottom [dbu [$box yMin]]
  set top    [dbu [$box yMax]]
  set spans  [list [list [dbu [$box xMin]] [dbu [$box xMax]]]]
  foreach keepout $keepouts {
    lassign $keepout k_left k_bottom k_right k_top
    if {$k_top <= $bottom || $k_bottom >= $top} continue
    set cut {}
    foreach span $spans {
      lassign $span left right
      if {$k_right <= $left || $k_left >= $right} { lappend cut $span; continue }
      if {$k_left > $left}   { lappend cut [list $left $k_left] }
      if {$k_right < $right} { lappend cut [list $k_right $right] }
    }
    set spans $cut
  }
  if {$spans eq [list [list [dbu [$box xMin]] [dbu [$box xMax]]]]} continue

  set name   [$row getName]
  set orient [$row getOrient]
  set row_site [$row getSite]
  set index  0
  odb::dbRow_destroy $row
  foreach span $spans {
    lassign $span left right
    set first [expr {int(ceil(($left - $x0) / $site_width - 1e-6))}]
    set last  [expr {int(floor(($right - $x0) / $site_width + 1e-6))}]
    if {$last - $first < 8} continue
    odb::dbRow_create $block ${name}_[incr index] $row_site \
      [um [expr {$x0 + $first * $site_width}]] [um $bottom] $orient HORIZONTAL \
      [expr {$last - $first}] [um $site_width]
  }
}

# ============================================================================
# Pins
# ============================================================================

# Spread pins evenly over an edge span, each on a track of its layer.
proc spread_pins {pins side from to layer} {
  global width height
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid  [[ord::get_db_block] findTrackGrid $tech_layer]
  set count [llength $pins]
  set step  [expr {($to - $from) / $count}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$side in {north south}} {
      set offset [dbu [lindex [$grid getGridX] 0]]
      set pitch  [dbu [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
    } else {
      set offset [dbu [lindex [$grid getGridY] 0]]
      set pitch  [dbu [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
    }
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $side {
      north { set location [list $along [expr {$height - 0.096}]]; set size {0.024 0.192} }
      south { set location [list $along 0.096];                    set size {0.024 0.192} }
      east  { set location [list [expr {$width - 0.096}] $along];  set size {0.192 0.024} }
      west  { set location [list 0.096 $along];                    set size {0.192 0.024} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# South edge: byte j of lane k in pin order mrs_data, mw_data, mw_be, so each
# lane's pins lie under its own column.
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set pins {}
  for {set byte 0} {$byte < 8} {incr byte} {
    set low [expr {64 * $lane + 8 * $byte}]
    lappend pins {*}[bus mrs_data $low [expr {$low + 7}]] {*}[bus mw_data $low [expr {$low + 7}]]
    lappend pins "mw_be\[[expr {8 * $lane + $byte}]\]"
  }
  spread_pins $pins south [expr {$x0 + $lane * $lane_pitch}] [expr {$x0 + ($lane + 1) * $lane_pitch}] $pin_layer_ns
}

# Media control and tags under the east column, beside the write-port arbiter
set media_control [concat mrq_valid mrq_ready [bus mrq_addr 0 57] [bus mrq_tag 0 5] \
  mrs_valid [bus mrs_tag 0 5] mw_valid mw_ready [bus mw_addr 0 57] [bus mw_tag 0 6]]
spread_pins $media_control south [expr {$x0 + $lane_width}] [expr {$x1 - $persist_corner}] $pin_layer_ns

# Persist pins on the east edge next to the south-east corner
spread_pins [concat pf_flush pf_ack_valid [bus pf_ack_tag 0 6]] east \
  [expr {$y0}] [expr {$persist_corner - 2.0}] $pin_layer_ew

# North edge: clock and reset at the centre, host command to the west over the
# prefetch macros, completion to the east
set centre    [expr {$width / 2}]
set host_start [expr {[lane_x [lindex $prefetch_lanes 0]] - $lane_gap}]
set host_pitch [expr {($centre - 1.0 - $host_start) / 130}]
spread_pins {clk rst_n} north [expr {$centre - 0.5}] [expr {$centre + 0.5}] $pin_layer_ns
spread_pins [concat cmd_valid cmd_ready [bus cmd_data 0 127]] north $host_start [expr {$centre - 1.0}] $pin_layer_ns
spread_pins [concat cpl_valid cpl_ready [bus cpl_data 0 63]] north \
  [expr {$centre + 1.0}] [expr {$centre + 1.0 + 66 * $host_pitch}] $pin_layer_ns

# West edge: register slave and its clock in the north band, test below
set ahb_pins [concat hclk hresetn ahb_hsel [bus ahb_haddr 0 11] [bus ahb_htrans 0 1] ahb_hwrite \
  [bus ahb_hsize 0 2] [bus ahb_hwdata 0 31] ahb_hready ahb_hreadyout ahb_hresp [bus ahb_hrdata 0 31]]
spread_pins $ahb_pins west [expr {$y1 - $north_band}] $y1 $pin_layer_ew
spread_pins [concat scan_en test_mode [bus scan_in 0 23] [bus scan_out 0 23]] west \
  [expr {$y0 + $south_band}] [expr {$y1 - $north_band}] $pin_layer_ew

set unplaced [lmap bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]]} continue
  $bterm getName
}]
if {[llength $unplaced]} { error "pins left unplaced: [lrange $unplaced 0 9]" }

# ============================================================================
# Taps and end caps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

check_macros
save_checkpoint 2_floorplan
