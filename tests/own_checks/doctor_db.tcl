# ============================================================================
# doctor_db.tcl
# One deliberate fault in a copy of a flow database
# ============================================================================
# Usage: openroad -no_init -exit tests/own_checks/doctor_db.tcl  (env ODB, FAULT, OUT)

set odb   $::env(ODB)
set fault $::env(FAULT)
set out   $::env(OUT)
if {![file exists $odb]} { error "missing $odb" }

read_db $odb
set block [ord::get_db_block]
set db    [ord::get_db]

proc scan_flops {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
  }
}

switch $fault {
  broken_chain {
    # SI of one scan flop left open, halfway along its chain
    set flops [scan_flops]
    set flop  [lindex $flops [expr {[llength $flops] / 2}]]
    [$flop findITerm SI] disconnect
    puts "doctor: SI of [$flop getName] disconnected"
  }
  undriven_output {
    # cmd_ready loses its driver
    set net [[$block findBTerm cmd_ready] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        puts "doctor: [[$iterm getInst] getName] no longer drives cmd_ready"
      }
    }
  }
  all_slvt {
    # Every cell that has an SLVT twin takes it
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} continue
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
    }
    puts "doctor: $swapped cells swapped to SLVT"
  }
  wide_die {
    # Die 20% wider than placed
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
      [expr {[$die xMin] + round(1.2 * [$die dx])}] [$die yMax]]
    puts "doctor: die widened to [ord::dbu_to_microns [[$block getDieArea] dx]] um"
  }
  unclocked_flop {
    # One scan flop loses its clock
    set flop [lindex [scan_flops] 0]
    [$flop findITerm CLK] disconnect
    puts "doctor: CLK of [$flop getName] disconnected"
  }
  moved_macro {
    # One SRAM shifted by one placement grid step
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + 54}] $y
      $inst setPlacementStatus FIRM
      puts "doctor: [$inst getName] moved east by 54 dbu"
      break
    }
  }
  shifted_cells {
    # Every sixteenth standard cell shifted by one site, 6.25% of them
    set count 0
    set shifted 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      if {[incr count] % 16} continue
      lassign [$inst getLocation] x y
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + 54}] $y
      $inst setPlacementStatus $status
      incr shifted
    }
    puts "doctor: $shifted of $count standard cells shifted by one site"
  }
  misplaced_pin {
    # pf_flush moved from the south-east corner to the west edge
    set bterm [$block findBTerm pf_flush]
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      set dx  [expr {[$box xMax] - [$box xMin]}]
      set dy  [expr {[$box yMax] - [$box yMin]}]
      set layer [$box getTechLayer]
      set y0 [expr {[[$block getDieArea] yMin] + [[$block getDieArea] dy] / 2}]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer 0 $y0 $dx [expr {$y0 + $dy}]
    }
    puts "doctor: pf_flush moved to the west edge"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $out
