# ============================================================================
# shift.sdc
# Scan shift mode constraints
# ============================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# Shift mode: scan enable on, reset synchronizers bypassed by test_mode
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] common.sdc]
