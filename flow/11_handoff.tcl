# ============================================================================
# 11_handoff.tcl
# Abstract, timing models, netlist, parasitics and SDC
# ============================================================================

# HANDOFF_VIEW selects the view of this session: "layout" for the LEF,
# netlist and SPEF, a mode (func, shift) for its SDC, or a corner (ss, tt,
# ff) for its Liberty model. Each corner has a session of its own, because
# with several loaded the fast model takes the slow clock-to-output.

source [file join [file dirname [info script]] common.tcl]

set view    $::env(HANDOFF_VIEW)
set handoff $build_dir/handoff
set top     pinhel_sgw
file mkdir $handoff

# ============================================================================
# Abstract, netlist and parasitics
# ============================================================================

if {$view eq "layout"} {
  read_db $build_dir/$final_name.odb
  write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
  write_verilog $handoff/$top.v
  file copy -force $build_dir/$final_name.spef $handoff/$top.spef
  exit
}

# ============================================================================
# SDC of one mode, or the timing model of one corner
# ============================================================================

set corner [expr {$view in {func shift} ? "SS" : [string toupper $view]}]
foreach lib [concat [kit_libs $corner] $macro_libs] { read_liberty $lib }
read_db $build_dir/$final_name.odb
read_spef $build_dir/$final_name.spef
set ::clock_tree_built 1

if {$view in {func shift}} {
  read_constraints $project_dir/constraints/$view.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $handoff/${top}_$view.sdc
  exit
}

read_constraints $project_dir/constraints/func.sdc
set_propagated_clock [all_clocks]

# The ports are driven ideally in the model, so that the integrator's own
# driver is not counted in every arc a second time.
set_drive 0 [all_inputs]

write_timing_model -library_name ${top}_$view -cell_name $top $handoff/${top}_$view.lib
