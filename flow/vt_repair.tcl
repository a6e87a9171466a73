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

# Cells on setup paths under the margin, the launching flop included, move
# one Vt faster (R to L, L to SL) while the hold slack through every pin of
# the cell stays above the guard.
proc speed_setup_paths {rounds margin_ps guard_ps} {
  set db [ord::get_db]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set names {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin_ps] {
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
      switch -glob -- $from {
        *_75t_SL { continue }
        *_75t_L  { set to [vt_master $from SL] }
        *_75t_R  { set to [vt_master $from L] }
        default  { continue }
      }
      set worst 1e9
      foreach pin [get_pins -of_objects [get_cells -of_objects $driver]] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
      }
      if {$worst < $guard_ps} continue
      set faster [$db findMaster $to]
      if {$faster eq "NULL"} continue
      $inst swapMaster $faster
      incr changed
    }
    incr swapped $changed
    if {!$changed} break
  }
  puts "vt_repair  cells made faster for setup $swapped"
  return $swapped
}

# Cells on failing hold paths, the launching flop included, move one Vt
# slower (SL to L, L to R) while the setup slack through every pin of the
# cell stays above the guard.
proc slow_hold_paths {rounds guard_ps} {
  set db [ord::get_db]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set names {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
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
      switch -glob -- $from {
        *_75t_SL { set to [vt_master $from L] }
        *_75t_L  { set to [vt_master $from R] }
        default  { continue }
      }
      set worst 1e9
      foreach pin [get_pins -of_objects [get_cells -of_objects $driver]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
      }
      if {$worst < $guard_ps} continue
      set slower [$db findMaster $to]
      if {$slower eq "NULL"} continue
      $inst swapMaster $slower
      incr changed
    }
    incr swapped $changed
    if {!$changed} break
  }
  puts "vt_repair  cells made slower for hold $swapped"
  return $swapped
}
