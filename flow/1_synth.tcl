# ============================================================================
# 1_synth.tcl
# Synthesis to the ASAP7 cells at the slow corner
# ============================================================================

yosys -import
source [file join [file dirname [info script]] settings.tcl]
package require json

set design [json::json2dict [read [open $design_json]]]
set top   [dict get $design top]
set files [lmap file [dict get $design files] { file join $project_dir $file }]

# ============================================================================
# Read
# ============================================================================

foreach lib [concat $libs_ss $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -j $threads --top $top --ignore-assertions -D SYNTHESIS \
  {*}[concat {*}[lmap cell $macro_cells { list --blackboxed-module $cell }]] {*}$files

hierarchy -check -top $top

# Constant registers of the RTL stay flops, so that the register match finds
# each of them in the netlist. A zero init stops opt_dff from replacing a flop
# that loads a constant one by a tie, and keep stops opt_merge from merging
# the copies. The init is taken off again before mapping.
foreach register $constant_registers {
  select -assert-any w:$register {%ci1:+[Q]} t:* %i
  setundef -zero -init w:$register
  setattr -set keep 1 w:$register {%ci1:+[Q]} t:* %i
}

# ============================================================================
# Generic synthesis
# ============================================================================

# State registers keep their RTL encoding, so that each register of the
# netlist has its RTL partner for the register match.
synth -top $top -flatten -noabc -nofsm

# Register arrays become flops, never inferred memories.
memory_map
opt -fast
opt_clean -purge

# Init values off before mapping
foreach register $constant_registers {
  setattr -unset init w:$register
}

# Registers keep their RTL names, which the equivalence check matches on.
splitnets
yosys rename -wire t:*DFF*

# Synchronizer stages stay plain flops, so the scan stage needs their names.
set sync_select [concat t:*DFF* [lmap module $sync_modules { string cat a:src=*/$module.sv:* }] \
  [lrepeat [expr {[llength $sync_modules] - 1}] %u] %i]
set sync_flops [lmap cell [split [string trim [tee -q -s result.string select -list {*}$sync_select]] \n] {
  set name [string range $cell [string length $top/] end]
  if {[lsearch -exact [lmap pattern $sync_not_stages { string match $pattern $name }] 1] >= 0} continue
  set name
}]
set handle [open $build_dir/1_synth_sync.txt w]
puts $handle [join $sync_flops \n]
close $handle

# ============================================================================
# Mapping
# ============================================================================

set dont_use [concat {*}[lmap pattern $synth_dont_use { list -dont_use $pattern }]]

dfflibmap -liberty $seq_lib_ss {*}$dont_use
opt

set constraints $build_dir/1_synth_abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

# Delay recipe: structural choices and delay-optimal mapping, then sizing
# against the driver and load above. The AIG rewriting recipes (&syn2,
# &synch2) turned the adders and range compares back into ripple chains,
# about 300 ps slower at zero wire load.
set abc_recipe [join {
  strash dch {map -B 0.9}
  topo {stime -c} {buffer -c} {upsize -c} {dnsize -c}
} ";"]

setundef -zero
abc -script +$abc_recipe -D $clk_period_ps -constr $constraints \
  {*}[concat {*}[lmap lib $libs_ss { list -liberty $lib }]] {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo

# ============================================================================
# Checks and outputs
# ============================================================================

tee -o $report_dir/1_synth_check.txt check -assert -mapped
tee -o $report_dir/1_synth_stat.txt stat {*}[concat {*}[lmap lib [concat $libs_ss $macro_libs] { list -liberty $lib }]]

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
