# ============================================================================
# 9_eco.tcl
# Timing ECO on the routed database, threshold swaps only
# ============================================================================

# The cells of the three threshold flavors share footprints and pins, so a
# swap keeps every wire. A buffer or a resize would need its nets routed
# again, and an incremental detailed route of the routed block reported over
# a million markers and ran out of memory, so this stage changes masters only.

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 9_detail_route
set ::clock_tree_built 1
read_constraints $sdc_flow
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use [get_lib_cells [concat {*}[lmap pattern $synth_dont_use { string cat */$pattern }]]]

# ============================================================================
# Extracted timing of the routed design
# ============================================================================

define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/9_eco.spef
foreach corner {ss ff} { read_spef -corner $corner $build_dir/9_eco.spef }

report_stage_timing 9_eco_before

# ============================================================================
# Setup: faster flavors on the failing paths
# ============================================================================

# Every swap marks the cell's nets for the global router, which must be in
# incremental mode to take them (a swap outside it crashes in addDirtyNet).
# The mode is never ended: its end routes the marked nets again and drops
# their detailed wires, which left 32 nets open in the first sign-off run.
global_route -start_incremental

repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -match_cell_footprint -verbose

# ============================================================================
# Hold: slower flavors on the failing paths
# ============================================================================

# A data cell on a hold path moves from LVT or SLVT to RVT where its setup
# slack keeps a margin; clock cells and flops stay as they are.
proc slower_master {master} {
  if {![regsub {_ASAP7_75t_(L|SL)$} [$master getName] {_ASAP7_75t_R} name]} { return "" }
  return [[ord::get_db] findMaster $name]
}

set hold_setup_margin 40e-12
set swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 5 -slack_max 0]
  if {[llength $paths] == 0} break

  # The path pins are collected first, because a slack query or a swap
  # invalidates the paths.
  set pins {}
  foreach path $paths {
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
  }
  set candidates {}
  foreach pin [lsort -unique $pins] {
    if {[get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} [$master getName]]} continue
    if {[string match {clkbuf*} [$inst getName]] || [string match {delaybuf*} [$inst getName]]} continue
    set slower [slower_master $master]
    if {$slower eq "" || $slower eq "NULL"} continue
    if {[get_property $pin slack_max] < $hold_setup_margin} continue
    dict set candidates [$inst getName] [list $inst $slower]
  }
  if {[dict size $candidates] == 0} break
  foreach {name entry} $candidates {
    lassign $entry inst slower
    $inst swapMaster $slower
    incr swaps
  }
}
puts "9_eco  threshold swaps for hold $swaps"


report_stage_timing 9_eco
report_vt_mix $report_dir/9_eco_cells.txt
if {![design_is_routed]} { error "nets are left unrouted after the ECO" }
save_checkpoint 9_eco
