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

# Slew left after the last route: the driver of each pin over the limit less
# the margin, at either corner, moves one Vt faster (R to L, L to SL) while
# the hold slack through its pins stays above the guard. A faster driver
# sharpens its own edge and, downstream, the edges that its loads pass on,
# and needs no new wire; a slew that the wire alone makes is left over, and
# the final stage's check then stops the flow. Returns the number of swaps.
proc speed_slew_drivers {rounds report limit_ps margin_pct guard_ps} {
  set db [ord::get_db]
  set steps {R L L SL}
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers {}
    foreach name [slow_net_pins final $report $limit_ps $margin_pct] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} { error "final: slew violator $name is no pin" }
      if {[get_property $pin is_clock]} continue
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} continue
      }
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $driver
    }
    set changed 0
    dict for {name driver} $drivers {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set from [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} continue
      if {![regexp {_75t_(SL|L|R)$} $from found vt] || ![dict exists $steps $vt]} continue
      set worst 1e9
      foreach cell_pin [get_pins -of_objects [get_cells -of_objects $driver]] {
        set slack [get_property $cell_pin slack_min]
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
  puts "vt_repair  cells made faster for slew $swapped"
  return $swapped
}

# Port-register skew after the last route. A gated branch can leave a port
# register beyond sign-off's 5% of the period from its clock's mean arrival
# (R16: u_walker.queue_id[31] at -5.16% at SS, on one leaf of the queue
# clock gate). The leaf buffer of the furthest port register is made one Vt
# slower when the register is early, faster when late, while the worst skew
# falls and neither setup nor hold WNS drops below the guard. The swap keeps
# the footprint, so no wire changes. Returns the worst skew in percent.
proc balance_port_skew {rounds target_pct guard_ps} {
  set db [ord::get_db]
  sta::delays_invalid
  set pins [port_register_clock_pins]
  set swapped 0
  lassign [port_skew $pins ss] worst pin offsets
  for {set round 1} {$round <= $rounds && $worst > $target_pct} {incr round} {
    set net [[sta::sta_to_db_pin [sta::find_pin $pin]] getNet]
    set leaf NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
    }
    if {$leaf eq "NULL"} break
    set from [[$leaf getMaster] getName]
    set steps [expr {[dict get $offsets $pin] < 0 ? {SL L L R} : {R L L SL}}]
    if {![regexp {^(BUF|INV).*_75t_(SL|L|R)$} $from found kind vt] || ![dict exists $steps $vt]} break
    set target [$db findMaster [vt_master $from [dict get $steps $vt]]]
    if {$target eq "NULL"} break

    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set original [$leaf getMaster]
    $leaf swapMaster $target
    sta::delays_invalid
    lassign [port_skew $pins ss] new_worst new_pin new_offsets
    set new_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set new_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$new_worst >= $worst || $new_setup < min($setup, $guard_ps) || $new_hold < min($hold, $guard_ps)} {
      $leaf swapMaster $original
      sta::delays_invalid
      puts [format "vt_repair  port skew: %s kept, swap to %s gave %.2f%%, setup %.1f ps, hold %.1f ps" \
        [$leaf getName] [$target getName] $new_worst $new_setup $new_hold]
      break
    }
    puts [format "vt_repair  port skew %.2f%% at %s: %s to %s, now %.2f%% at %s" \
      $worst $pin [$leaf getName] [$target getName] $new_worst $new_pin]
    lassign [list $new_worst $new_pin $new_offsets] worst pin offsets
    incr swapped
  }
  puts [format "vt_repair  clock leaves swapped for port skew %d, port skew %.2f%% at %s" $swapped $worst $pin]
  return $worst
}
