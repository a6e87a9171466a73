# ============================================================================
# 4_scan.tcl
# Scan chain settings
# ============================================================================

# Chains for each clock, stitched by placement after global placement. Chains
# 0 to 21 shift on clk and 22 and 23 on hclk, as the SDC times them.
set scan_chains       {clk 22 hclk 2}
set scan_chain_limit  1000
