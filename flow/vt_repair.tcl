# ============================================================================
# vt_repair.tcl
# Timing repair by Vt swaps on a routed database
# ============================================================================

# A cell of another Vt has the same footprint and pins, so these repairs need
# no new wires. A full reroute moved slack by up to 24 ps, and each reroute
# takes 90 minutes, so the last misses are mended this way. The
# resizer's own Vt swaps are not used: after them the design no longer read
# as routed.

proc vt_master {master vt} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$vt"
}

# Cells on the paths that a query finds, the launching flop included, move
# one Vt along the step map while the slack of the other kind through every
# pin of the cell stays above the guard. Returns the number of swaps.
proc swap_path_cells {rounds path_delay slack_max steps guard_property guard_ps} {
  set db [ord::get_db]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set names {}
    foreach path [find_timing_paths -path_delay $path_delay -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_max] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        dict set names [get_full_name [get_cells -of_objects $pin]] $pin
      }
    }
    if {![dict size $names]} break
    set changed 0
    dict for {name driver} $names {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set from [$master getName]
      if {![regexp {_75t_(SL|L|R)$} $from found vt] || ![dict exists $steps $vt]} continue
      set worst 1e9
      foreach pin [get_pins -of_objects [get_cells -of_objects $driver]] {
        set slack [get_property $pin $guard_property]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
      }
      if {$worst < $guard_ps} continue
      set target [$db findMaster [vt_master $from [dict get $steps $vt]]]
      if {$target eq "NULL"} continue
      $inst swapMaster $target
      incr changed
    }
    incr swapped $changed
    if {!$changed} break
  }
  return $swapped
}

# Setup paths under the margin: one Vt faster (R to L, L to SL) while the
# hold slack stays above the guard
proc speed_setup_paths {rounds margin_ps guard_ps} {
  set swapped [swap_path_cells $rounds max $margin_ps {R L L SL} slack_min $guard_ps]
  puts "vt_repair  cells made faster for setup $swapped"
  return $swapped
}

# Failing hold paths: one Vt slower (SL to L, L to R) while the setup slack
# stays above the guard
proc slow_hold_paths {rounds guard_ps} {
  set swapped [swap_path_cells $rounds min 0 {SL L L R} slack_max $guard_ps]
  puts "vt_repair  cells made slower for hold $swapped"
  return $swapped
}
