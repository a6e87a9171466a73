# Pinhel-SGW

Pinhel-SGW is the scatter-gather transaction walker of a CXL Type 3 persistent-memory
controller. It walks chains of 16-byte descriptors from the host, writes an undo-log record
of every destination line, fences until the log is persistent, writes the new data from a
source buffer into byte-unaligned destination segments, and commits each transaction once
its data is persistent. It is one flat block in ASAP7 with 21 SRAMs, clocked at 941 ps
(1.0625 GHz) at SS, 0.63 V, 100 C.

![Routed layout of run R06](runs/r06_routed.png)

The design is **not signed off**. The picture is the routed design of run R06 (RTL of
commit 4cf0795, flow of commit 2ad5672): SRAMs in blue, standard-cell rows in grey,
signal pins in red. The RTL was frozen at commit b2af2da; the changes after the freeze,
each with its reason, and the outline are in the specification (section 15).

## Targets and results

Each figure names the run that gave it. Runs are listed in `runs/runs.rst`; R06 is the
first pass through every stage, from an empty build folder in a new checkout.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, placed, before repair | WNS >= -47 ps | +56.7 ps, TNS 0 | R06 |
| Setup at SS, routed and extracted | WNS >= 0 | -81.7 ps on 4 endpoints at sign-off (func, SS); the ECO stage changes nothing | R06 |
| Hold, routed and extracted | >= 0 | -4.1 ps on 6 endpoints at sign-off (FF, both modes) | R06 |
| Full sign-off, both modes | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; rtl, routing, drc, lvs, slack, clocks and electrical fail (`runs/r06_signoff.txt`) | R06 |
| Detailed routing | no DRC marker | 0 markers, 0 antenna violations, signals on M1 to M7 | R06 |
| Global routing | no overflow | 0, 28.7% of resources | R06 |
| Cells after synthesis (planned about 50,000) | limits allow 1.5 x 100,000 | 81,000 at WRITE_TAGS 64; 101,274 after global routing | R06 |
| Outline | 46%, 2:1, fixed at the freeze | die 283.50 x 141.75 um, 46.3% at the first synthesis, 51.7% routed | R06 |
| SLVT share of cells | <= 32% | 6.08% (own check on the final database) | R06 |
| Scan chains | 24, <= 1,000 flops each | 22 on clk, 2 on hclk, 43 to 756 flops, 16,697 flops | R06 |
| Write-port busy, workload run | >= 90% | 95.0% | bench of 89c4e48 |
| Acknowledge to write | <= 6 cycles | assertion passes on 15 of 16 records of the latency run | bench of 89c4e48 |
| Bench, mutants, coverage | pass | 12 runs pass; 29 of 30 and 19 of 20 mutants caught; lines 99.5%, branches 99.0% | sign-off runs of 4cf0795 and 89c4e48 |
| Own checks | pass | all nine pass on the database of the ECO trial with threshold swaps (`runs/r06_own_checks.txt`); not rerun on the final database | R06 |

## Status

Closed: the specification with the review table (every finding of both reviews covered by
a named bench check), the Murphi model of the ordering rules, the reference model, the full
RTL with all 21 SRAMs and clock gates on every wide register bank, the testbench with its
twelve runs, mutants and coverage, and one pass through every stage to a GDS with no
routing marker.

Open: routed timing (setup -81.7 ps, hold -4.1 ps), slew and capacitance
on a few nets, clock port skew, routing-rule markers that the router did not report (corner spacing, minimum area), DRC markers of five rules and 8 M2 shapes missing from the GDS, and the
RTL-to-netlist register match of the CRC pipeline. The ECO stage only reports: buffered
ECOs and threshold swaps on the routed block failed with this OpenROAD (run R06). Each open item of the sign-off stands in `signoff/pending` with its figure
and cause.

## Tools

The project needs the installed sign-off command `signoff` (only its `SIGNOFF PASS` is a
sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make
model` needs rumur from Debian's packages.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, mutants and coverage through the sign-off command, the flow through placement with its floorplan and scan checks, and `signoff run --early` |
| `make bench` | the testbench runs through the sign-off command |
| `make model` | the Murphi model check of the ordering rules (outside CI) |
| `make place` | synthesis to detailed placement, one checkpoint a stage, in `build/flow` |
| `make signoff` | every stage whose inputs changed (every stage from a clean checkout) to the GDS and hand-off views, then the full sign-off run, which records its figures in `runs/signoff.csv`, and the project's own checks |
| `make picture` | the layout picture of a flow database |
| `make own-checks` | the project's own checks: scan shift, chains, four-state, SLVT share, clock gating, utilization, clock tree, latency |

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | testbench, SRAM models, reference model, Murphi model |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD stage scripts and their make rules |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface specification, integration notes, review table, model check |
| `runs/` | the runs table, one record per run that decided something, layout pictures |
