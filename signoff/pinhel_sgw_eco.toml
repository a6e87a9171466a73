# ============================================================================
# pinhel_sgw_eco.toml
# Sign-off configuration of the late change
# ============================================================================

include = "signoff/pinhel_sgw_eco.limits.toml"
design  = "eco/design.json"
patience = 4

# ============================================================================
# Physical views of the ECO database
# ============================================================================

# The ECO stages of eco/late_eco.mk (late-gds) write these files. [frozen]
# compares the ECO database with the signed-off frozen one. Logic is left out
# of keep because the late change adds registers, and placement because up to
# 5% of the cells may move; the project's placement check measures that share
# and the macros' places.
[vars]
eco_build = "build/eco"

[files]
synth = "$eco_build/1_synth.v"
odb   = "$eco_build/6_final.odb"
gds   = "$eco_build/6_final.gds"

[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the late change keeps the ports, pins and outline of the frozen database"

# ============================================================================
# Ports: drivers and loads at the chip level, and budgets in shift
# ============================================================================

# The chip drives every input through a four-times buffer and loads every
# output with 4 fF, in every mode.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# In func the scan ports reach only the SI pins, which scan_en holds off.
# The SDC gives them a fifth of their clock's period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.188]
output_ns = [0.0, 0.188]

# Shift runs at 10 ns, and the SDC keeps the functional port delays there.
# The smallest of them is the bound held in shift.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros and their own simulation models
# ============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# ============================================================================
# Scan, added by the flow after synthesis
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched after placement"

# ============================================================================
# Constant outputs and unread inputs of the interface
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["cpl_data[34]", "cpl_data[35]", "cpl_data[37]", "cpl_data[38]", "cpl_data[39]",
          "cpl_data[40]", "cpl_data[41]", "cpl_data[42]", "cpl_data[43]", "cpl_data[44]",
          "cpl_data[45]", "cpl_data[46]", "cpl_data[47]", "cpl_data[48]", "cpl_data[49]",
          "cpl_data[50]", "cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]",
          "cpl_data[55]", "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]",
          "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]"]
reason = "completion bits 63:37 are 0, and STATUS takes the values 0 to 2 only, so its bits 35:34 stay 0"

[[allow]]
what   = "unread_input"
names  = ["cmd_data[0]", "cmd_data[1]", "cmd_data[2]", "cmd_data[3]"]
reason = "descriptors are 16-byte aligned, so the low four bits of the chain address are ignored"

[[allow]]
what   = "unread_input"
names  = ["cmd_data[80]", "cmd_data[81]", "cmd_data[82]", "cmd_data[83]", "cmd_data[84]",
          "cmd_data[85]", "cmd_data[86]", "cmd_data[87]", "cmd_data[88]", "cmd_data[89]",
          "cmd_data[90]", "cmd_data[91]", "cmd_data[92]", "cmd_data[93]", "cmd_data[94]",
          "cmd_data[95]", "cmd_data[96]", "cmd_data[97]", "cmd_data[98]", "cmd_data[99]",
          "cmd_data[100]", "cmd_data[101]", "cmd_data[102]", "cmd_data[103]", "cmd_data[104]",
          "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]", "cmd_data[109]",
          "cmd_data[110]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]",
          "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]",
          "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]",
          "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "command bits 127:80 are ignored by the command format"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are word accesses, so the byte address bits are ignored; HTRANS bit 1 alone marks a transfer, so BUSY is served as IDLE"

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["req_toggle", "ack_toggle"]
reason = "register access handshake: each toggle enters a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_sync.retime_2", "u_hrst_sync.retime_2"]
reason = "each domain's reset state is synchronized into the other, which answers or waits on it"

[[crossing]]
scheme = "qualified"
from   = ["req_wdata", "req_word", "req_write"]
reason = "held in hclk from the request toggle until its acknowledge; the clk side loads them only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["ack_rdata"]
reason = "held in clk from the acknowledge toggle until the next request; the slave loads it only after the synchronized toggle"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
reason = "each reset pin enters only its own synchronizer"


# ============================================================================
# Faults: one planted bug for each review check of the bench, and one in the
# late change
# ============================================================================

# The same planted bugs as the frozen level's. Each patch changes rtl/ in the
# copy, and make eco-rtl then applies the late change on top, so that the
# bench runs on the patched copy with the bug in it.

[[fault]]
name  = "o3_hazard_only_when_staged"
patch = "tests/cases/o3_hazard_only_when_staged.patch"
build = "make eco-rtl"
fails = "bench:run/test=overlap"

[[fault]]
name  = "o4_first_line_all_bytes"
patch = "tests/cases/o4_first_line_all_bytes.patch"
build = "make eco-rtl"
fails = "bench:run/test=unaligned"

[[fault]]
name  = "o5_fence_four_cycles_late"
patch = "tests/cases/o5_fence_four_cycles_late.patch"
build = "make eco-rtl"
fails = "bench:run/test=latency"

[[fault]]
name  = "o5_fence_one_cycle_late"
patch = "tests/cases/o5_fence_one_cycle_late.patch"
build = "make eco-rtl"
fails = "bench:run/test=latency"

[[fault]]
name  = "s4_commit_line_freed_early"
patch = "tests/cases/s4_commit_line_freed_early.patch"
build = "make eco-rtl"
fails = "bench:run/test=errors"

[[fault]]
name  = "b2_write_tags_56"
patch = "tests/cases/b2_write_tags_56.patch"
build = "make eco-rtl"
fails = "bench:run/test=workload"

[[fault]]
name  = "l1_ack_of_idle_tag_taken"
patch = "tests/cases/l1_ack_of_idle_tag_taken.patch"
build = "make eco-rtl"
fails = "bench:run/test=reset_clk"

[[fault]]
name  = "l2_trace_mask_in_hclk_reset"
patch = "tests/cases/l2_trace_mask_in_hclk_reset.patch"
build = "make eco-rtl"
fails = "bench:run/test=reset_hclk"

[[fault]]
name  = "l4_hazard_misses_last_line"
patch = "tests/cases/l4_hazard_misses_last_line.patch"
build = "make eco-rtl"
fails = "bench:run/test=overlap"

[[fault]]
name  = "l5_log_bound_not_checked"
patch = "tests/cases/l5_log_bound_not_checked.patch"
build = "make eco-rtl"
fails = "bench:run/test=errors"

[[fault]]
name  = "b2_flush_every_other_cycle"
patch = "tests/cases/b2_flush_every_other_cycle.patch"
build = "make eco-rtl"
fails = "bench:run/test=workload"

[[fault]]
name  = "s1_commit_before_previous_ack"
patch = "tests/cases/s1_commit_before_previous_ack.patch"
build = "make eco-rtl"
fails = "bench:run/test=overlap"

[[fault]]
name  = "s2_staging_youngest_first"
patch = "tests/cases/s2_staging_youngest_first.patch"
build = "make eco-rtl"
fails = "bench:run/test=overlap"

[[fault]]
name  = "s3_write_port_reset_early"
patch = "tests/cases/s3_write_port_reset_early.patch"
build = "make eco-rtl"
fails = "bench:run/test=reset_clk"

[[fault]]
name  = "s4_tail_past_commit"
patch = "tests/cases/s4_tail_past_commit.patch"
build = "make eco-rtl"
fails = "bench:run/test=errors"

[[fault]]
name  = "s5_registered_ready_loads_output"
patch = "tests/cases/s5_registered_ready_loads_output.patch"
build = "make eco-rtl"
fails = "bench:run/test=random,seed=1"

[[fault]]
name  = "s6_source_read_unchecked"
patch = "tests/cases/s6_source_read_unchecked.patch"
build = "make eco-rtl"
fails = "bench:run/test=overlap"

[[fault]]
name  = "length_sum_wraps"
patch = "tests/cases/length_sum_wraps.patch"
build = "make eco-rtl"
fails = "bench:run/test=errors"

# The trigger fires one cycle late (a wait over the count, not at it); the
# directed test of a wait of exactly the count catches it.
[[fault]]
name  = "late_trigger_fires_late"
build = "make eco-rtl && patch -p1 -d build/eco/src --batch --forward --fuzz=0 < tests/cases/late_trigger_fires_late.patch"
fails = "bench:run/test=registers,late_trigger"
