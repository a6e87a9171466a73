# ============================================================================
# 1_synth.tcl
# Synthesis settings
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

# Synchronizer modules: their flops stay plain flops, out of the scan chains.
# The reset synchronizer also holds two plain retiming flops behind its two
# stages; those are ordinary logic and are scanned like any other flop.
set sync_modules      {sgw_sync sgw_reset_sync}
set sync_not_stages   {*.retime_1$* *.retime_2$*}

# Registers kept as flops although they load constants. The header and commit
# magic words load constant bits into s4_synth, which l5_data reads.
set constant_registers {u_write_port.s4_synth}
