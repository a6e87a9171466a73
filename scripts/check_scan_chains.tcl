# ============================================================================
# check_scan_chains.tcl
# Scan chain count, length and clock domain
# ============================================================================
# Usage: openroad -no_init -exit scripts/check_scan_chains.tcl  (env ODB)

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/6_final.odb"}]
if {![file exists $odb]} {
  puts "FAIL scan_chains: missing $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

set chain_count 24
set max_length  1000
set hclk_chains {22 23}

# ============================================================================
# Net tracing
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return NULL
}

# Buffers, inverters and delay cells pass a chain or a clock on unchanged.
proc through_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB|INV|CKINV)} $master]} { return [$inst findITerm A] }
  return NULL
}

# Clock port that a clock net comes from, through buffers and clock gates
proc clock_port {net} {
  global port_of
  if {[info exists port_of($net)]} { return $port_of($net) }
  set driver [driver_of $net]
  set port none
  if {$driver ne "NULL" && [string match *dbBTerm* $driver]} {
    set port [$driver getName]
  } elseif {$driver ne "NULL"} {
    set inst  [$driver getInst]
    set input [through_input $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} { set input [$inst findITerm CLK] }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set port [clock_port [$input getNet]]
    } else {
      set port "logic ([$inst getName])"
    }
  }
  set port_of($net) $port
  return $port
}

# ============================================================================
# Chains, traced back from scan_out
# ============================================================================

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops [$inst getName] }
}
array set chain_of {}
set failures 0

puts [format "%5s %6s %7s %10s" chain clock length inversions]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set want  [expr {$chain in $hclk_chains ? "hclk" : "clk"}]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL scan_chains: scan_out\[$chain\] is missing or unconnected"
    incr failures
    continue
  }

  set net        [$bterm getNet]
  set length     0
  set inversions 0
  set clocks     {}
  set broken     ""
  set steps      0
  while {$broken eq ""} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set broken "net [$net getName] has no driver"
    } elseif {[string match *dbBTerm* $driver]} {
      if {[$driver getName] ne "scan_in\[$chain\]"} { set broken "reaches port [$driver getName]" }
      break
    } elseif {[string match SDFH* [[[$driver getInst] getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
      set flop [$driver getInst]
      set name [$flop getName]
      if {[info exists chain_of($name)]} {
        set broken "flop $name already in chain $chain_of($name)"
        break
      }
      set chain_of($name) $chain
      incr length
      incr inversions
      lappend clocks [clock_port [[$flop findITerm CLK] getNet]]
      set net [[$flop findITerm SI] getNet]
      if {$net eq "NULL"} { set broken "SI of $name is unconnected" }
    } elseif {[set input [through_input [$driver getInst]]] ne "NULL" && [$input getNet] ne "NULL"} {
      if {[string match *INV* [[[$driver getInst] getMaster] getName]]} { incr inversions }
      set net [$input getNet]
    } else {
      set broken "driven by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
    }
    if {[incr steps] > 100 * $max_length} { set broken "no end after $steps cells" }
  }

  set other [lsort -unique [lsearch -all -inline -not -exact $clocks $want]]
  puts [format "%5d %6s %7d %10d" $chain $want $length $inversions]
  if {$broken ne ""} {
    puts "FAIL scan_chains: chain $chain is broken after $length flops: $broken"
    incr failures
  } elseif {$length == 0 || $length > $max_length} {
    puts "FAIL scan_chains: chain $chain holds $length flops, limit 1 to $max_length"
    incr failures
  }
  if {[llength $other]} {
    puts "FAIL scan_chains: chain $chain on $want holds flops clocked from [join $other {, }]"
    incr failures
  }
}

# ============================================================================
# Every scan flop in exactly one chain
# ============================================================================

set outside [lmap name $scan_flops { if {[info exists chain_of($name)]} continue; set name }]
puts "scan flops [llength $scan_flops], in chains [array size chain_of]"
if {[llength $outside]} {
  puts "FAIL scan_chains: [llength $outside] scan flops in no chain, first: [lrange $outside 0 4]"
  incr failures
}
if {$failures} {
  puts "FAIL scan_chains: $failures problems"
  exit 1
}
puts "PASS scan_chains: $chain_count chains, [llength $scan_flops] flops, none over $max_length"
