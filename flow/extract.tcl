# ============================================================================
# extract.tcl
# Parasitic extraction of a routed database
# ============================================================================

# Extraction drops the router's patch shapes from the database in memory, so
# a stage that saves its database extracts in a session of its own: run with
# EXTRACT_ODB and EXTRACT_SPEF, this script reads one database and writes its
# SPEF only.

if {![info exists build_dir]} {
  source [file join [file dirname [info script]] common.tcl]
}

proc extract_spef {spef} {
  global rcx_rules
  define_process_corner -ext_model_index 0 $rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
}

proc read_corner_spef {spef} {
  foreach corner {ss ff} { read_spef -corner $corner $spef }
}

# The port budgets count from the mean clock arrival, which the SDC takes
# when it is read. Read before the SPEF, it takes the arrivals without wires
# (hold at the scan inputs then read 22 ps better than at sign-off), so the
# SDC is read again on the extracted tree, then the SPEF, which set_load needs.
proc read_extracted_timing {spef} {
  global sdc_flow
  set ::clock_tree_built 1
  read_corner_spef $spef
  read_constraints $sdc_flow
  set_propagated_clock [all_clocks]
  read_corner_spef $spef
}

# SPEF of a saved database, from a separate session
proc extract_saved {odb spef} {
  global flow_dir threads
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -no_init -exit -threads $threads \
    $flow_dir/extract.tcl >@ stdout 2>@ stderr
  if {![file exists $spef]} { error "extraction of $odb wrote no $spef" }
}

if {[info exists ::env(EXTRACT_ODB)]} {
  read_db $::env(EXTRACT_ODB)
  file delete $::env(EXTRACT_SPEF)
  extract_spef $::env(EXTRACT_SPEF)
}
