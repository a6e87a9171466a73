# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

# Run from the project root: openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_ODB names another placed database.

set settings [file join [file dirname [info script]] .. flow settings.tcl]
if {![file exists $settings]} { error "missing input: $settings" }
source $settings

set odb_file  [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/6_detail_place.odb"}]
set netlist   $build_dir/1_synth.v
set sync_file $build_dir/1_synth_sync.txt
foreach input [list $odb_file $netlist $sync_file] {
  if {![file exists $input]} { error "missing input: $input" }
}

read_db $odb_file
set block [ord::get_db_block]
set db    [ord::get_db]
if {$block eq "NULL"} { error "no block in $odb_file" }

proc um {value} { ord::dbu_to_microns $value }
proc plain {name} { string map {\\ {}} $name }

# Buffers, inverters and delay cells pass a chain, a clock or a data bit on
proc buffer_like {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

proc input_net {inst} {
  [lindex [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet
}

# Cell that drives a flop's D pin, through buffers and inverters
proc d_source {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![buffer_like $inst]} { return $inst }
    set net [input_net $inst]
  }
  return ""
}

set failures 0
proc result {ok what} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $what]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set width  [um [$die dx]]
set height [um [$die dy]]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# ============================================================================
# Synchronizer stages
# ============================================================================

# Synthesis lists every flop of the synchronizer modules, and so also the two
# retiming flops behind each reset synchronizer. Only the first stage, fed from
# outside the list, and the stage right after it are taken as synchronizer flops.
set listed [split [string trim [read [open $sync_file]]] \n]
set listed_flops [dict create]
foreach inst $cells {
  set name [plain [$inst getName]]
  if {$name in $listed} { dict set listed_flops $name $inst }
}
foreach name $listed {
  if {![dict exists $listed_flops $name]} { error "synchronizer flop $name of $sync_file is not in $odb_file" }
}

set first_stages {}
dict for {name inst} $listed_flops {
  set source [d_source $inst]
  if {$source eq "" || ![dict exists $listed_flops [plain [$source getName]]]} { lappend first_stages $name }
}
set sync_flops $first_stages
dict for {name inst} $listed_flops {
  set source [d_source $inst]
  if {$source ne "" && [plain [$source getName]] in $first_stages} { lappend sync_flops $name }
}
set not_stages [lmap name $listed { if {$name in $sync_flops} continue; set name }]
puts [format "INFO %d synchronizer stages of %d listed flops, not stages: %s" \
  [llength $sync_flops] [llength $listed] [join $not_stages {, }]]

# ============================================================================
# Outline and utilization
# ============================================================================

result [expr {abs($width / $height - $aspect) < 0.01 * $aspect && $width > $height}] \
  [format "outline %.3f x %.3f um, aspect %.3f, long edges north and south" $width $height [expr {$width / $height}]]

# Starting utilization from the synthesized netlist, each flop outside the
# synchronizers at the area of its scan twin, against the placed core
set handle [open $netlist]
set text [read $handle]
close $handle
set synth_area 0.0
set synth_cells 0
foreach {line type name} [regexp -all -inline -line {^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\($} $text] {
  set master [$db findMaster $type]
  if {$master eq "NULL"} { error "netlist cell $type of $name is not in the database's libraries" }
  set base [regsub {_ASAP7_75t_.*$} $type ""]
  if {[dict exists $scan_twin $base] && [string trimleft $name \\] ni $sync_flops} {
    set master [$db findMaster [string map [list $base [dict get $scan_twin $base]] $type]]
  }
  set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr synth_cells
}
if {!$synth_cells} { error "no cell instances read from $netlist" }
set start_util [expr {$synth_area / $core_area}]
result [expr {abs($start_util - $utilization) < 0.005 && $utilization == 0.46}] \
  [format "starting utilization %.1f%% (%d cells, %.0f um2 with macros and scan flops), target 46%%" \
    [expr {100 * $start_util}] $synth_cells $synth_area]

set placed_area 0.0
foreach inst $cells {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
  set placed_area [expr {$placed_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
foreach inst $macros {
  set placed_area [expr {$placed_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
puts [format "INFO placed utilization %.1f%% after repair" [expr {100 * $placed_area / $core_area}]]

# ============================================================================
# Macros: count, orientation, lanes, keep-outs
# ============================================================================

proc macro_of {wrapper} {
  global macros
  set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] "${wrapper}?u_macro"]
  if {[llength $found] != 1} { error "expected one macro in $wrapper, found [llength $found]" }
  [ord::get_db_block] findInst [lindex $found 0]
}

result [expr {[llength $macros] == 21}] "21 macros placed ([llength $macros] found)"

set wrong {}
foreach inst $macros {
  set wrapper [regsub {.u_macro$} [$inst getName] ""]
  set want ""
  dict for {pattern orient} $macro_orient {
    if {$want eq "" && [string match $pattern $wrapper]} { set want $orient }
  }
  if {[$inst getOrient] ne $want || ![$inst isFixed]} { lappend wrong "$wrapper [$inst getOrient]" }
}
result [expr {![llength $wrong]}] "macro orientations as set and fixed [join $wrong {, }]"

set lane_edges [list $x0]
set lane_ok 1
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set stage  [[macro_of u_stage_ram_$lane] getBBox]
  set logbuf [[macro_of u_logbuf_ram_$lane] getBBox]
  if {[$logbuf xMin] != [$stage xMin] || [$logbuf yMin] < [$stage yMax] ||
      [um [$stage xMin]] <= [lindex $lane_edges end]} { set lane_ok 0 }
  lappend lane_edges [um [$stage xMax]]
}
result $lane_ok "lanes 0 to 7 west to east, log buffer stacked on staging in each column"

set centre [expr {$width / 2}]
set prefetch_ok 1
foreach index {0 1} {
  set box [[macro_of u_prefetch_ram_$index] getBBox]
  if {[um [$box xMax]] > $centre || [um [$box yMin]] < $y1 - 38.0} { set prefetch_ok 0 }
}
result $prefetch_ok "prefetch macros in the north band west of the centre"

set east_ok 1
foreach wrapper {u_txn_ram u_trace_ram_0 u_trace_ram_1} {
  if {[um [[[macro_of $wrapper] getBBox] xMin]] < $x1 - $east_column} { set east_ok 0 }
}
result $east_ok "table and trace macros in the east column"

# The manufacturing grid, the die and overlaps are the sign-off macros check's.
set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[um [$box xMin]] < $x0 || [um [$box yMin]] < $y0 ||
      [um [$box xMax]] > $x1 || [um [$box yMax]] > $y1} { lappend outside [$inst getName] }
}
result [expr {![llength $outside]}] "macros inside the core [join $outside {, }]"

# Keep-outs: the halo round each macro and every gap under the minimum channel
# between macros or between a macro and the core edge hold no standard cell.
set narrow [expr {$min_channel - 0.001}]
set keepouts {}
set boxes [lmap inst $macros {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]
foreach box $boxes {
  lassign $box left bottom right top
  lappend keepouts [list [expr {$left - $macro_halo}] [expr {$bottom - $macro_halo}] \
    [expr {$right + $macro_halo}] [expr {$top + $macro_halo}] "halo"]
  foreach other [concat $boxes [list [list -1e9 -1e9 $x0 1e9] [list $x1 -1e9 1e9 1e9] \
                                     [list -1e9 -1e9 1e9 $y0] [list -1e9 $y1 1e9 1e9]]] {
    lassign $other o_left o_bottom o_right o_top
    set low  [expr {max($bottom, $o_bottom)}]
    set high [expr {min($top, $o_top)}]
    if {$high > $low && $o_left >= $right && $o_left - $right < $narrow} {
      lappend keepouts [list $right $low $o_left $high "gap"]
    }
    if {$high > $low && $left >= $o_right && $left - $o_right < $narrow} {
      lappend keepouts [list $o_right $low $left $high "gap"]
    }
    set low  [expr {max($left, $o_left)}]
    set high [expr {min($right, $o_right)}]
    if {$high > $low && $o_bottom >= $top && $o_bottom - $top < $narrow} {
      lappend keepouts [list $low $top $high $o_bottom "gap"]
    }
    if {$high > $low && $bottom >= $o_top && $bottom - $o_top < $narrow} {
      lappend keepouts [list $low $o_top $high $bottom "gap"]
    }
  }
}
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set left [um [$box xMin]]; set bottom [um [$box yMin]]
  set right [um [$box xMax]]; set top [um [$box yMax]]
  foreach keepout $keepouts {
    lassign $keepout k_left k_bottom k_right k_top kind
    if {$left < $k_right - 1e-4 && $right > $k_left + 1e-4 && $bottom < $k_top - 1e-4 && $top > $k_bottom + 1e-4} {
      lappend intruders "[$inst getName] ($kind)"
      break
    }
  }
}
result [expr {![llength $intruders]}] [format "no cell in a %.1f um halo or a gap under %.1f um (%d found) %s" \
  $macro_halo $min_channel [llength $intruders] [lrange $intruders 0 4]]

set unplaced [llength [lmap inst $cells { if {[$inst isPlaced]} continue; $inst }]]
result [expr {!$unplaced}] "every cell placed ($unplaced not)"

# ============================================================================
# Pins
# ============================================================================

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { error "pin $name missing or unplaced" }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[$box getTechLayer] getName]
}

proc edge_of {x y} {
  global width height
  set distances [list north [expr {$height - $y}] south $y east [expr {$width - $x}] west $x]
  lindex [lsort -real -stride 2 -index 1 $distances] 0
}

set sides {
  north {cmd_* cpl_* clk rst_n}
  south {mrq_* mrs_* mw_*}
  east  {pf_*}
  west  {ahb_* hclk hresetn scan_* test_mode}
}
set misplaced {}
set high_layer {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set want $side } }
  }
  lassign [pin_box $name] x y layer
  if {$want eq "" || [edge_of $x $y] ne $want} { lappend misplaced "$name ([edge_of $x $y])" }
  if {[string match pf_* $name] && hypot($width - $x, $y) > $persist_corner} { lappend misplaced "$name (corner)" }
  if {[scan $layer M%d] > 7} { lappend high_layer $name }
  incr count
}
result [expr {![llength $misplaced]}] "$count signal pins on their edges, persist within $persist_corner um of the south-east corner [lrange $misplaced 0 5]"

set off_lane {}
foreach name [lmap bterm [$block getBTerms] { $bterm getName }] {
  if {![regexp {^(mrs_data|mw_data|mw_be)\[([0-9]+)\]$} $name -> bus bit]} continue
  set lane [expr {$bus eq "mw_be" ? $bit / 8 : $bit / 64}]
  set x [lindex [pin_box $name] 0]
  if {$x < [lindex $lane_edges $lane] || $x > [lindex $lane_edges [expr {$lane + 1}]]} { lappend off_lane $name }
}
result [expr {![llength $off_lane]}] "line data and byte enables under their lane columns [lrange $off_lane 0 5]"

set clock_x [lindex [pin_box clk] 0]
result [expr {abs($clock_x - $centre) < 5.0}] [format "clk at the north centre (%.2f um off)" [expr {$clock_x - $centre}]]

# ============================================================================
# Layers
# ============================================================================

result [expr {![llength $high_layer]}] "no signal pin above M7 [lrange $high_layer 0 5]"
result [expr {[lindex $signal_layers end] eq "M7" && [lindex $clock_layers end] eq "M7"}] \
  "flow routes signals and clocks up to [lindex $signal_layers end]"

set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[scan [[$shape getTechLayer] getName] M%d] > 7} { lappend high_wires [$net getName]; break }
  }
}
result [expr {![llength $high_wires]}] "no signal wire above M7 [lrange $high_wires 0 5]"

set supply_pins {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  if {[lsort -unique $layers] ne "M9"} { lappend supply_pins "$net on [lsort -unique $layers]" }
}
result [expr {![llength $supply_pins]}] "supply pins on M9 only [join $supply_pins {, }]"

# ============================================================================
# Scan and threshold voltage
# ============================================================================

set plain_flops {}
set scan_flops 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} { incr scan_flops; continue }
  if {[plain [$inst getName]] ni $sync_flops} { lappend plain_flops [$inst getName] }
}
result [expr {![llength $plain_flops] && $scan_flops > 0}] \
  "$scan_flops scan flops, only the [llength $sync_flops] synchronizer flops without scan [lrange $plain_flops 0 4]"

# Chains traced from each scan_in port through SI pins to its scan_out port.
# Only buffers and inverters may stand between a QN and the next SI.

proc follow {net} {
  set reached {}
  set inversions 0
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend reached [list port [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend reached [list flop $inst $inverted]
      } elseif {[buffer_like $inst]} {
        set flip [string match INV* [[$inst getMaster] getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
  }
  return $reached
}

proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[buffer_like $inst]} {
      set net [input_net $inst]
    } else {
      return ""
    }
  }
}

proc driving_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![buffer_like [$driver getInst]]} { return "" }
    set net [input_net [$driver getInst]]
  }
}

set chain_file $build_dir/5_scan_chains.txt
if {![file exists $chain_file]} { error "missing input: $chain_file" }
set listed {}
foreach line [lrange [split [string trim [read [open $chain_file]]] \n] 1 end] {
  dict set listed [lindex $line 0] [lrange $line 1 end]
}

set chain_clocks {}
dict for {clock count} $scan_chains { lappend chain_clocks {*}[lrepeat $count $clock] }

set chain_faults {}
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend chain_faults "scan_in\[$chain\] unconnected"; continue }
  set net [$port getNet]
  set members {}
  set inversions 0
  set end ""
  while {1} {
    set reached [follow $net]
    if {[llength $reached] != 1} {
      lappend chain_faults "chain $chain: [llength $reached] scan loads after [llength $members] flops"
      break
    }
    lassign [lindex $reached 0] kind object inverted
    incr inversions $inverted
    if {$kind eq "port"} { set end $object; break }
    if {[dict exists $on_chain [$object getName]]} { lappend chain_faults "chain $chain: loops at [$object getName]"; break }
    dict set on_chain [$object getName] $chain
    lappend members $object
    incr inversions
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} { lappend chain_faults "chain $chain: [$object getName] drives nothing"; break }
  }
  set length [llength $members]
  lappend lengths $length
  if {$end ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at '$end'" }
  if {$length == 0 || $length > $scan_chain_limit} { lappend chain_faults "chain $chain holds $length flops" }
  foreach flop $members {
    set root [clock_root [[$flop findITerm CLK] getNet]]
    if {$root ne [lindex $chain_clocks $chain]} {
      lappend chain_faults "chain $chain: [$flop getName] on '$root', not [lindex $chain_clocks $chain]"
      break
    }
  }
  foreach flop [list [lindex $members 0] [lindex $members end]] {
    if {$flop ne "" && [plain [$flop getName]] in $sync_flops} {
      lappend chain_faults "chain $chain starts or ends on synchronizer [$flop getName]"
    }
  }
  set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
  if {$length && (![dict exists $listed $chain] || [dict get $listed $chain] ne [list [lindex $chain_clocks $chain] $length \
      $polarity [plain [[lindex $members 0] getName]] [plain [[lindex $members end] getName]]])} {
    lappend chain_faults "chain $chain differs from $chain_file"
  }
}

set unchained 0
set off_enable 0
foreach inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $on_chain [$inst getName]]} { incr unchained }
  if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} { incr off_enable }
}
if {$unchained} { lappend chain_faults "$unchained scan flops on no chain" }
if {$off_enable} { lappend chain_faults "$off_enable scan flops with SE not on scan_en" }

result [expr {![llength $chain_faults]}] [format "%d chains (%s), %d to %d flops, at most %d, every scan flop on one, SE on scan_en %s" \
  [llength $lengths] [join [lmap {clock count} $scan_chains { string cat "$count on $clock" }] ", "] \
  [tcl::mathfunc::min 1e9 {*}$lengths] [tcl::mathfunc::max 0 {*}$lengths] $scan_chain_limit [lrange $chain_faults 0 4]]

set vt_count {L 0 R 0 SL 0}
foreach inst $cells {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt] &&
      ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr vt_count $vt
  }
}
set slvt [expr {100.0 * [dict get $vt_count SL] / [tcl::mathop::+ {*}[dict values $vt_count]]}]
result [expr {$slvt <= 32.0}] [format "SLVT %.1f%% of cells, at most 32%%" $slvt]

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
