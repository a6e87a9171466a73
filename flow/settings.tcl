# ============================================================================
# settings.tcl
# Flow settings for Pinhel-SGW, by stage
# ============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set project_dir  [file dirname $flow_dir]
set build_dir    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_dir/build/flow"}]
set report_dir   $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads      8

file mkdir $build_dir $report_dir

# Each stage reads the settings of its own and earlier stages only, so that
# make reruns a stage when those files change and leaves earlier stages be.
foreach file {kit 1_synth 2_floorplan 3_pdn 4_scan 5_place 7_cts 8_global_route
              9_detail_route 9_eco 10_final} {
  source $flow_dir/settings/$file.tcl
}
