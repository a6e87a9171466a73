# ============================================================================
# check_vt_share.tcl
# SLVT share of standard cells against its limit
# ============================================================================
# Usage: openroad -no_init -exit scripts/check_vt_share.tcl  (env ODB, LIMIT_PCT)

set odb       [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/6_final.odb"}]
set limit_pct [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 32.0}]

if {![file exists $odb]} {
  puts "FAIL vt_share: missing $odb"
  exit 1
}
read_db $odb

# ============================================================================
# Count cells by threshold flavour
# ============================================================================

array set count {L 0 R 0 SL 0 other 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isFiller]} continue
  set name [$master getName]
  if {[string match "TAPCELL*" $name] || [string match "*DECAP*" $name]} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    set flavour other
  }
  incr count($flavour)
  incr total
}

if {$total == 0} {
  puts "FAIL vt_share: no standard cell found in $odb"
  exit 1
}

set slvt_pct [expr {100.0 * $count(SL) / $total}]
puts [format "cells %d  LVT %d  RVT %d  SLVT %d  other %d" $total $count(L) $count(R) $count(SL) $count(other)]
puts [format "FIGURE slvt_pct %.2f" $slvt_pct]
if {$count(other) > 0} {
  puts "FAIL vt_share: $count(other) cells of no known flavour"
  exit 1
}
if {$slvt_pct > $limit_pct} {
  puts [format "FAIL vt_share: SLVT %.2f%% above %.1f%%" $slvt_pct $limit_pct]
  exit 1
}
puts [format "PASS vt_share: SLVT %.2f%% within %.1f%%" $slvt_pct $limit_pct]
