# ============================================================================
# common.sdc
# Ports, crossings and derates shared by every mode
# ============================================================================

# The including file creates clk and hclk and sets the mode's case analysis.
# Units are ps and fF.

# ============================================================================
# Uncertainty and on-chip variation
# ============================================================================

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so their delays get 10% on top of the
# 5% OCV.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.85 -cell_delay $sram_cells
set_timing_derate -late  1.15 -cell_delay $sram_cells

# ============================================================================
# Port drivers and loads
# ============================================================================

# Every input, clocks included, is driven by a BUFx4-class cell, the size of
# a neighbour's port buffer. Every output sees 4 fF, a neighbour's port flop
# and a short abutment wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Port budgets, against the mean clock arrival at the registers
# ============================================================================

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Host command and completion, north edge
set host_in  [get_ports {cmd_valid cmd_data[*] cpl_ready}]
set host_out [get_ports {cmd_ready cpl_valid cpl_data[*]}]
set_input_delay  {*}$clk_outside -max 376 $host_in
set_input_delay  {*}$clk_outside -min 0   $host_in
set_output_delay {*}$clk_outside -max 376 $host_out
set_output_delay {*}$clk_outside -min 0   $host_out

# Media read and write, south edge
set media_in  [get_ports {mrq_ready mrs_valid mrs_tag[*] mrs_data[*] mw_ready}]
set media_out [get_ports {mrq_valid mrq_addr[*] mrq_tag[*] mw_valid mw_addr[*] mw_tag[*] mw_data[*] mw_be[*]}]
set_input_delay  {*}$clk_outside -max 423 $media_in
set_input_delay  {*}$clk_outside -min 0   $media_in
set_output_delay {*}$clk_outside -max 423 $media_out
set_output_delay {*}$clk_outside -min 0   $media_out

# Persist flush and acknowledge, south-east corner
set persist_in  [get_ports {pf_ack_valid pf_ack_tag[*]}]
set persist_out [get_ports pf_flush]
set_input_delay  {*}$clk_outside -max 610 $persist_in
set_input_delay  {*}$clk_outside -min 0   $persist_in
set_output_delay {*}$clk_outside -max 610 $persist_out
set_output_delay {*}$clk_outside -min 0   $persist_out

# AHB-Lite register slave on hclk, west edge
set ahb_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$hclk_outside -max 1250 $ahb_in
set_input_delay  {*}$hclk_outside -min 0    $ahb_in
set_output_delay {*}$hclk_outside -max 1250 $ahb_out
set_output_delay {*}$hclk_outside -min 0    $ahb_out

# Scan and test, west edge: a fifth of the period of the chain's clock.
# Chains 0 to 21 shift on clk, chains 22 and 23 on hclk.
set clk_test_io  [expr {0.2 * [get_property [get_clocks clk] period]}]
set hclk_test_io [expr {0.2 * [get_property [get_clocks hclk] period]}]
set clk_test_in   [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
  scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]
  scan_in[21]}]
set clk_test_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]
  scan_out[19] scan_out[20] scan_out[21]}]
set hclk_test_in  [get_ports {scan_in[22] scan_in[23]}]
set hclk_test_out [get_ports {scan_out[22] scan_out[23]}]
set_input_delay  {*}$clk_outside  -max $clk_test_io  $clk_test_in
set_input_delay  {*}$clk_outside  -min 0             $clk_test_in
set_output_delay {*}$clk_outside  -max $clk_test_io  $clk_test_out
set_output_delay {*}$clk_outside  -min 0             $clk_test_out
set_input_delay  {*}$hclk_outside -max $hclk_test_io $hclk_test_in
set_input_delay  {*}$hclk_outside -min 0             $hclk_test_in
set_output_delay {*}$hclk_outside -max $hclk_test_io $hclk_test_out
set_output_delay {*}$hclk_outside -min 0             $hclk_test_out

# ============================================================================
# Resets
# ============================================================================

# rst_n is asserted asynchronously and released through sgw_reset_sync, which
# absorbs the release. One clk period bounds the path from the pin.
set_max_delay -ignore_clock_latency [get_property [get_clocks clk] period] -from [get_ports rst_n]

# The synchronizer stands in for the hold check on rst_n.
set_false_path -hold -from [get_ports rst_n]

# hresetn is released through its own sgw_reset_sync in hclk. One hclk period
# bounds the path from the pin.
set_max_delay -ignore_clock_latency [get_property [get_clocks hclk] period] -from [get_ports hresetn]

# The synchronizer stands in for the hold check on hresetn.
set_false_path -hold -from [get_ports hresetn]

# ============================================================================
# Crossings between clk and hclk
# ============================================================================

# The AHB request toggle enters clk through sgw_sync, and the address and
# write data are held while it crosses. The receiver samples them at least two
# clk cycles after the toggle lands, so one clk period bounds their skew.
set_max_delay -ignore_clock_latency [get_property [get_clocks clk] period] -from [get_clocks hclk] -to [get_clocks clk]

# Synchronized and held signals from hclk have no hold relation to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The acknowledge toggle and the synchronized clk reset enter hclk through
# sgw_sync, and the read data is held while the toggle crosses. One clk
# period, the shorter of the two, bounds their skew as above.
set_max_delay -ignore_clock_latency [get_property [get_clocks clk] period] -from [get_clocks clk] -to [get_clocks hclk]

# Synchronized and held signals from clk have no hold relation to hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
