# ============================================================================
# flow.sdc
# Implementation constraints covering both modes
# ============================================================================

# Clocks at their functional periods. scan_en and test_mode stay free, so
# placement and repair see the shift paths too and hold is repaired on them.
create_clock -name clk  -period 941  [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

source [file join [file dirname [info script]] common.sdc]
