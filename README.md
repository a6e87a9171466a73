# Pinhel-SGW

Pinhel-SGW is the scatter-gather transaction walker of a CXL Type 3 persistent-memory
controller. It walks chains of 16-byte descriptors from the host, writes an undo-log record
of every destination line, fences until the log is persistent, writes the new data from a
source buffer into byte-unaligned destination segments, and commits each transaction once
its data is persistent. It is one flat block in ASAP7 with 21 SRAMs, clocked at 941 ps
(1.0625 GHz) at SS, 0.63 V, 100 C.

![Routed layout of run R12](runs/r12_routed.png)

The design is **not signed off**, and neither is its late change. The picture is the routed
design of run R12 (RTL of commit 4cf0795; stages up to detailed routing from the flow of
commit 560b925, the ECO and final stages from commits 0374c05 and 2db97af): SRAMs in blue,
standard-cell rows in grey, signal pins in red. The RTL was frozen at commit b2af2da; the
changes after the freeze, each with its reason, and the outline are in the specification
(section 15).

## Targets and results

Each figure names the run that gave it; runs are listed in `runs/runs.rst`. R12 took the
R11 route through the ECO stage, which now routes the design again, and through the final
stage with its Vt repair (`runs/r12_eco_reroute.rst`). Its stages were run one by one on
the R11 build, as `make signoff` runs them, not by `make signoff` from a clean checkout.
The late change was routed on the R12 database for eight passes and stopped, so it has no
sign-off.

The table gives each target of both levels against its measured figure.

| Level | Target | Limit | Measured | Run (commit) |
| --- | --- | --- | --- | --- |
| frozen | Full sign-off, both modes | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, every miss is on the pending list (slack, clocks, electrical, rtl) (`runs/r12_signoff.txt`); `--release`: SIGNOFF FAIL, 26 pass, rtl, slack, clocks and electrical fail | R12 (flow 2db97af) |
| frozen | Setup, routed and extracted, every mode and corner | WNS >= 0 | +5.7 ps at SS (func), TNS 0; met in both modes at SS, TT and FF | R12 (flow 2db97af) |
| frozen | Hold, routed and extracted | >= 0 | -3.3 ps at FF on one scan hop in both modes; met at SS and TT | R12 (flow 2db97af) |
| frozen | Slew and capacitance | Liberty and SDC | slew over on one net of nine loads (0.66 ns at SS); capacitance within | R12 (flow 2db97af) |
| frozen | Clocks: port skew and clock-pin slew | 47.1 ps, 60 ps at TT | port skew 75.9 ps at SS (201 of 1,391 port registers over), clock-pin slew 70.0 ps at 9 pins at TT | R12 (flow 2db97af) |
| frozen | Register match to the RTL | every register | 16 of 17,107 next states unmatched (write-port l5_data behind 16 s4_synth flops that synthesis tied off) | R12 (flow 2db97af) |
| frozen | Routing, DRC, LVS | pass | pass (antenna: N/A, the kit has no antenna rules) | R12 (flow 2db97af) |
| frozen | Equivalence, gate simulation, bench, mutants, coverage, faults | pass | pass: 16 bench items, 24 gate-simulation runs, 17 of 17 faults caught | R12 (flow 2db97af) |
| frozen | Detailed routing of the ECO stage | no marker | 0 markers after 8 passes, 86 min on 12 threads, 42.6 GB | R12 (flow 0374c05) |
| frozen | Global routing | no overflow | 0 after 10 iterations | R11 (flow 560b925) |
| frozen | Outline | die 283.50 x 141.75 um | as specified | R12 (flow 2db97af) |
| frozen | Cells after synthesis (planned about 50,000) | 1.5 x 100,000 | 81,092 | R11 (flow 560b925) |
| frozen | Own checks on the final database | pass | all eleven pass: floorplan, scan shift and chains (24 chains, 16,693 flops), four-state RTL and final, SLVT 5.54%, clock gating, utilization, clock tree at SS and FF, latency, port delays (`runs/r12_own_checks.txt`) | R12 (flow 2db97af) |
| frozen | Write-port busy, workload run | >= 90% | 95% | R12 (flow 2db97af) |
| late change | Bench on the patched RTL, with its directed tests | pass | 16 of 16 bench items pass (release run of the late change) | R12 (2db97af) |
| late change | Frozen cells in place | >= 95% | 99.11% up to legalization on the R12 database (1,854 cells changed) | R12 (flow 2db97af) |
| late change | Trigger-to-capture growth | <= 2 cycles | 0 (3 cycles from the pins in both, RTL bench; `make check-trigger-latency`) | RTL and bench of 2db97af |
| late change | Detailed routing | no marker | stopped at 541 markers after 8 passes (about 2 h) | R12 (flow 2db97af) |
| late change | Full sign-off | SIGNOFF PASS | not signed off: with no routed database, `signoff run signoff/pinhel_sgw_eco.toml --release` gives SIGNOFF FAIL with 6 checks passed (lock, size, design, bench, coverage, mutants on the patched RTL) and every layout check failed on the missing final database | R12 (2db97af) |

## Status

Closed: the specification with the review table, the Murphi models of the ordering rules
and of the staging pool, the reference model, the full RTL with all 21 SRAMs and clock
gates on every wide register bank, the testbench with its runs, mutants and coverage (the
two surviving mutants are proved equivalent by `make prove-mutants`), two passes through
every stage to a GDS with no routing marker, and an ECO stage that routes the repaired
design again to 0 markers. In R12, setup, routing, DRC, LVS, equivalence, gate
simulation, crossings, power, IR and the faults pass at sign-off, and every own check
passes on the same database.

Open, each with its figure and cause in `signoff/pending`:

- hold on one scan hop (`ahb_hrdata[11]` to the SI pin of `ahb_hrdata[12]`): -3.3 ps at
  FF in both modes. The ECO stage gave that flop's clock pin a buffer for its slow edge, and
  the full reroute moved hold there by 24 ps; the final stage's Vt repair took it from
  -13.8 ps to -3.3 ps and cannot slow the launching flop further. Making the capture
  side's new clock buffer faster, which needs no wire change either, is the next step.
- one slow net of nine loads (0.66 ns at SS against 0.32 ns), driven by a NAND2x1. The
  ECO's slew repair ran on wire-load estimates, not on the extracted parasitics, so it did
  not see the net in R11 or R12.
- clock port skew (75.9 ps at SS against 47.1 ps, 201 of 1,391 port registers, all
  `logbuf_wr_data` bits and all late) and clock-pin slew (70.0 ps at TT at 9 pins against
  60 ps). The late registers sit behind nine delay buffers that the tree builder put on the
  free registers' trunk; a model on the sign-off arrivals brings port skew within the limit
  with two or three of them removed at the clock-tree stage (`runs/r12_eco_reroute.rst`,
  section 3). Not yet run.
- the register match of 16 write-port bits: synthesis (opt_dff) ties off 16
  `u_write_port.s4_synth` flops that load a constant one, so they have no partner. A
  synthesis setting that keeps them passed the register match on a netlist taken through
  scan insertion; it has not been run through the flow, so it is not committed to the
  flow yet.
- the late change: specified, with its RTL, model and bench change as patches in `eco/`, an
  ECO stage that copies the changed registers' cones into the routed database, places each
  new cell beside what it connects to, repairs timing on the change only and routes the
  design again. On the R12 database it kept 99.11% of the frozen cells in place; its route
  went from 41,358 markers to 541 in eight passes and was stopped for time, so it has no
  final database, views or sign-off.

## Release 1.0

Release 1.0 has not been made. Its release runs were made on R12:
`signoff run signoff/pinhel_sgw.toml --release` gives SIGNOFF FAIL (26 checks pass; rtl,
slack, clocks and electrical fail, each on the pending list), and
`signoff run signoff/pinhel_sgw_eco.toml --release` gives SIGNOFF FAIL (no routed
database of the late change). A release needs both levels signed off.

## Tools

The project needs the installed sign-off command `signoff` (only its `SIGNOFF PASS` is a
sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make
model` needs rumur from Debian's packages.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, mutants and coverage through the sign-off command, and the flow through scan insertion with `signoff run --early` on its database |
| `make bench` | the testbench runs through the sign-off command |
| `make model` | the Murphi model check of the ordering rules (outside CI) |
| `make place` | synthesis to detailed placement, one checkpoint a stage, in `build/flow` |
| `make signoff` | every stage whose inputs changed (every stage from a clean checkout) to the GDS and hand-off views, the full sign-off run with its own checks, then the late change on the routed database with its sign-off run and its two checks; each sign-off run records its figures in `runs/signoff.csv` |
| `make handoff` | GDS, LEF, netlist, SPEF, mode SDCs and Liberty at SS, TT and FF of a final database (`FLOW_BUILD`) |
| `make handoff-reports` | setup and hold of both modes at SS and FF, and the static IR drop, of a final database |
| `make eco-rtl` | the late change's patched copy of the RTL, model and bench in `build/eco/src` |
| `make late-eco` | the late change on the frozen routed database, in `build/eco`, rerouted like the ECO stage (up to legalization with `LATE_ECO_ROUTE=0`) |
| `make late-check-placement`, `make check-trigger-latency` | the late change's two targets: frozen cells and macros in place, and trigger-to-capture growth |
| `make picture` | the layout picture of a flow database |
| `make own-checks` | the project's own checks on a final database (`CHECKS_ODB`): floorplan and placement, scan shift, chains, four-state, SLVT share, clock gating, utilization, clock tree, latency, port delays |
| `make prove-mutants` | the equivalence proofs of the surviving mutants 25 and 105, each with a control that must fail |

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
