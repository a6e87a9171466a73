# ============================================================================
# func.sdc
# Functional mode constraints
# ============================================================================

create_clock -name clk  -period 941  [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# Functional mode: scan shift and the reset bypass are off
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] common.sdc]
