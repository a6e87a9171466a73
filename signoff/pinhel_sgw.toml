# ============================================================================
# pinhel_sgw.toml
# Sign-off configuration of the frozen design
# ============================================================================

include = "signoff/pinhel_sgw.limits.toml"
design  = "design.json"
patience = 4

# The flow's build folder; -D flow_build=FOLDER judges another build.
[vars]
flow_build = "build/flow"

[files]
synth = "$flow_build/1_synth.v"
odb   = "$flow_build/6_final.odb"
gds   = "$flow_build/6_final.gds"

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
