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

# ============================================================================
# Design
# ============================================================================

# The flow reads the top and the file list from design.json. FLOW_DESIGN
# points elsewhere for a bring-up netlist.
set design_json [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : "$project_dir/design.json"}]

set macro_cells {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64}

# ============================================================================
# Kit views
# ============================================================================

# LVT comes first, so flip-flops, clock buffers, ties and fill are LVT.
set vt_list  {L R SL}
set vt_names {L LVT R RVT SL SLVT}

proc kit_libs {corner} {
  global platform_dir vt_list vt_names
  set libs {}
  foreach vt $vt_list {
    set name [dict get $vt_names $vt]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $name $corner]
    }
  }
  return $libs
}

set libs_ss       [kit_libs SS]
set libs_ff       [kit_libs FF]
set seq_lib_ss    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs    [lmap cell $macro_cells { string cat $platform_dir/lib/NLDM/$cell.lib }]
set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     [lmap vt $vt_list { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs    [lmap cell $macro_cells { string cat $platform_dir/lef/$cell.lef }]

# ============================================================================
# 1 Synthesis
# ============================================================================

set clk_period_ps 941

# DFFHQx4 and the other flops without a scan twin stay out, so plain flops map
# to DFFHQNx*, which stage 4 swaps for SDFH*. Scan and clock-gate cells are
# only instantiated, never inferred.
set synth_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
}

set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9

# ============================================================================
# 2 Floorplan
# ============================================================================

set site              asap7sc7p5t
set row_height        0.270
set site_width        0.054
set utilization       0.46
set aspect            2.0
set core_margin_rows  4
set macro_halo        2.0
set min_channel       14.0

# The outline is fixed at RTL freeze (specification, section RTL freeze): die
# width and height in um. Empty sizes the die from synthesis at the
# utilization above, as at the first synthesis.
set frozen_die        {283.50 141.75}

# Scan flops replace DFFHQN flops after the floorplan, so the outline counts
# their area already.
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Bands of the floorplan
set south_band        25.0
set east_column       50.0
set lane_count        8
set trace_channel     14.0
set prefetch_lanes    {2 3}

# Macro orientations, held by the floorplan check
set macro_orient {
  u_stage_ram_*    R0
  u_logbuf_ram_*   R0
  u_prefetch_ram_* R0
  u_txn_ram        R0
  u_trace_ram_0    MY
  u_trace_ram_1    R0
}

# Pin layers and the persist corner
set pin_layer_ns      M5
set pin_layer_ew      M4
set persist_corner    10.0

set tap_cell          TAPCELL_ASAP7_75t_L
set tap_distance      25

# ============================================================================
# 3 Power grid
# ============================================================================

set rail_width        0.018
set rail_pitch        0.54
set m5_strap          {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
set m6_strap          {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap          {width 0.544 spacing 0.544 pitch 5.4  offset 2.0}
set m8_strap          {width 1.6   spacing 1.6   pitch 10.8 offset 2.0}
set m9_strap          {width 1.6   spacing 1.6   pitch 10.8 offset 2.0}

# Over the SRAMs the M5 straps are five times denser, so that each macro's
# M4 supply rails reach the grid through several straps, not one.
set sram_m5_strap     {width 0.12  spacing 0.072 pitch 1.08 offset 0.300}

# V6 and V8 arrays at the default pitch break the cut spacing rules.
set m6_m7_cut_pitch   0.078
set m8_m9_cut_pitch   0.114

# M8 and M9 carry no resistance in the kit's technology view.
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3

# Static drop estimate at SS, SRAMs at their full-rate power
set supply_ss         0.63
set macro_power_mw    {fakeregfile_64x64 3.0 fakeregfile_128x64 3.0 fakeram_256x64 5.0}

# ============================================================================
# 4 Scan
# ============================================================================

set sync_modules      {sgw_sync sgw_reset_sync}

# Chains for each clock, stitched by placement after global placement. Chains
# 0 to 21 shift on clk and 22 and 23 on hclk, as the SDC times them.
set scan_chains       {clk 22 hclk 2}
set scan_chain_limit  1000

# ============================================================================
# 5 Global placement and 6 detailed placement
# ============================================================================

set signal_layers     {M2 M7}
set clock_layers      {M4 M7}
set place_density     0.60
set slew_margin       20
set cap_margin        20
set path_count        20

# One SDC for both modes; FLOW_SDC points elsewhere for a trial
set sdc_flow [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$project_dir/constraints/flow.sdc"}]

# ============================================================================
# 7 Clock tree
# ============================================================================

# Two clock pins on each 1R1W macro, one on each trace macro
set sram_clock_pin_count 40

# The platform's clock wire estimate (51 ohm/um) is that of the lower
# layers; the tree is routed on M4 to M7, so M5 stands for it.
set cts_wire_layer    M5
set cts_root_buffer   BUFx12f_ASAP7_75t_L
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_sram_buffer   BUFx8_ASAP7_75t_L
set cts_sram_levels_up 2

# Margins of the repair at the tree and at global routing, in ps
set setup_margin      10
set hold_margin       5

# ============================================================================
# 8 Global routing and 9 detailed routing
# ============================================================================

set grt_adjustments   {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set drt_end_iteration 64

# ============================================================================
# 10 Final
# ============================================================================

# The final views keep the names that the sign-off configuration reads.
set final_name        6_final
# One filler set for each Vt, whose implant the filler continues
set fill_cells        [concat {*}[lmap vt $vt_list { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set rcx_rules         $platform_dir/rcx_patterns.rules
