# ============================================================================
# write_netlist.tcl
# Verilog netlist of a flow database
# ============================================================================
# Usage: openroad -no_init -exit scripts/write_netlist.tcl  (env ODB, NETLIST)

set odb $::env(ODB)
if {![file exists $odb]} {
  puts "FAIL write_netlist: missing $odb"
  exit 1
}

read_db $odb
file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
