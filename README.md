# Pinhel-SGW

Pinhel-SGW is the scatter-gather transaction walker of a CXL Type 3 persistent-memory
controller. It walks chains of 16-byte descriptors from the host, writes an undo-log record
of every destination line, fences until the log is persistent, writes the new data from a
source buffer into byte-unaligned destination segments, and commits each transaction once
its data is persistent. It is one flat block in ASAP7 with 21 SRAMs, clocked at 941 ps
(1.0625 GHz) at SS, 0.63 V, 100 C.

![Routed layout of run R13](runs/r13_routed.png)

The frozen design is **signed off**: run R13 of flow commit 53406dc, every stage from
synthesis in an empty build folder, gives `SIGNOFF PASS` for `pinhel_sgw` with nothing
pending, and the project's own checks pass on the same database. The late change is
**not signed off**: it has no routed database yet. Release 1.0 has not been made. The
picture is the routed design of R13 (RTL of commit 4cf0795): SRAMs in blue,
standard-cell rows in grey, signal pins in red. The RTL was frozen at commit b2af2da; the
changes after the freeze, each with its reason, and the outline are in the specification
(section 15).

## Targets and results

Each figure names the run that gave it; runs are listed in `runs/runs.rst`. R13
(`runs/r13_third_pass.rst`) ran every stage of flow commit 53406dc in an empty build
folder with `make place`, `make groute` and `make gds`, then the sign-off command with
`--record` and the own checks: the steps of `make signoff` for the frozen level, run one
after the other, not `make signoff` itself. The late change was routed on the R12 database
for eight passes and stopped, so it has no sign-off; its figures are those of R12.

The table gives each target of both levels against its measured figure.

| Level | Target | Limit | Measured | Run (commit) |
| --- | --- | --- | --- | --- |
| frozen | Full sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, nothing pending (`runs/r13_signoff.txt`); `--release`: SIGNOFF PASS, 30 checks pass (run beside the record run, see `runs/r13_signoff.txt`) | R13 (flow 53406dc) |
| frozen | Setup, routed and extracted, every mode and corner | WNS >= 0 | +11.5 ps at SS (func, `u_walker.state[0]` to `desc_line[10]`), TNS 0; met in both modes at SS, TT and FF | R13 (flow 53406dc) |
| frozen | Hold, routed and extracted | >= 0 | +5.9 ps at FF (func, `u_write_port.s4_synth[90]` to `l5_data[90]`); met in both modes at every corner | R13 (flow 53406dc) |
| frozen | Slew and capacitance | Liberty and SDC | within, both modes at every corner | R13 (flow 53406dc) |
| frozen | Clocks: port skew and clock-pin slew | 47.1 ps (clk), 125 ps (hclk), 60 ps at TT | port skew 33.6 ps at SS (clk, 0 of 1,394 port registers over; 28.5 at TT, 25.5 at FF), 33.8 ps (hclk); clock-pin slew 52.0 ps at TT, 0 of 16,721 pins over | R13 (flow 53406dc) |
| frozen | Register match to the RTL | every register | passes: 17,098 of 17,108 next states proved equal, 0 differences in 64 random runs of 20,000 cycles, all 7 items pass | R13 (flow 53406dc) |
| frozen | Routing, DRC, LVS | pass | pass (antenna: N/A, the kit has no antenna rules) | R13 (flow 53406dc) |
| frozen | Equivalence, gate simulation, bench, mutants, coverage, faults | pass | pass: 16 bench items, 24 gate-simulation runs, 17 of 17 faults caught | R13 (flow 53406dc) |
| frozen | Detailed routing of the ECO stage | no marker | 0 markers after 8 passes; ECO stage 4,598 s on 12 threads, 42.6 GB | R13 (flow 53406dc) |
| frozen | Global routing | no overflow | 0 on every layer after 17 extra iterations | R13 (flow 53406dc) |
| frozen | Outline | die 283.50 x 141.75 um | as specified | R13 (flow 53406dc) |
| frozen | Cells after synthesis (planned about 50,000) | 1.5 x 100,000 | 81,009 | R13 (flow 53406dc) |
| frozen | Own checks on the final database | pass | all eleven pass: floorplan, scan shift and chains (24 chains, 16,709 flops), four-state RTL and final, SLVT 5.65%, clock gating, utilization, clock tree at SS and FF, latency, port delays (`runs/r13_own_checks.txt`) | R13 (flow 53406dc) |
| frozen | Write-port busy, workload run | >= 90% | 95% | R13 (flow 53406dc) |
| late change | Bench on the patched RTL, with its directed tests | pass | 16 of 16 bench items pass (release run of the late change) | R12 (2db97af) |
| late change | Frozen cells in place | >= 95% | 99.11% up to legalization on the R12 database (1,854 cells changed) | R12 (flow 2db97af) |
| late change | Trigger-to-capture growth | <= 2 cycles | 0 (3 cycles from the pins in both, RTL bench; `make check-trigger-latency`) | RTL and bench of 2db97af |
| late change | Detailed routing | no marker | stopped at 541 markers after 8 passes (about 2 h) on the R12 database; not run on R13 | R12 (flow 2db97af) |
| late change | Full sign-off | SIGNOFF PASS | not signed off: with no routed database, `signoff run signoff/pinhel_sgw_eco.toml --release` gives SIGNOFF FAIL with 6 checks passed (lock, size, design, bench, coverage, mutants on the patched RTL) and every layout check failed on the missing final database | R12 (2db97af) |

## Status

Closed: the specification with the review table, the Murphi models of the ordering rules
and of the staging pool, the reference model, the full RTL with all 21 SRAMs and clock
gates on every wide register bank, the testbench with its runs, mutants and coverage (the
two surviving mutants are proved equivalent by `make prove-mutants`), and the frozen
design: R13 passes every check of the sign-off command with nothing pending, and every
own check on the same database. Its hand-off views are built (`make handoff`,
`runs/r13_handoff.txt`), and the integration notes give their figures.

R13 closed the last misses of R12 at their causes (`runs/r13_third_pass.rst`): synthesis
keeps the 16 `u_write_port.s4_synth` flops that load a constant, the clock-tree stage
takes delay buffers off the free registers' trunk while the worst port register is late
and buffers slow clock leaves, and the ECO stage buffers the nets over their slew limit on
the extracted parasitics and gives clock pins a buffer only over 64 ps at SS.

Open, each with its figure in `signoff/pending` (project keys, no sign-off check of the
frozen design is pending):

- the late change: specified, with its RTL, model and bench change as patches in `eco/`, an
  ECO stage that copies the changed registers' cones into the routed database, places each
  new cell beside what it connects to, repairs timing on the change only and routes the
  design again. On the R12 database it kept 99.11% of the frozen cells in place; its route
  went from 41,358 markers to 541 in eight passes and was stopped for time, so it has no
  final database, views or sign-off. The stage now legalizes its cells with a free site on
  either side (commit 5c3ad99), which legalized on the R12 database but has not been routed.
  It has not been run on the R13 database.
- `make signoff` as one command from a clean checkout has not been run; R13 ran its
  frozen-level steps one by one (above).

## Release 1.0

Release 1.0 has not been made: a release needs both levels signed off, and the late change
is not. On R13, `signoff run signoff/pinhel_sgw.toml --release` gives SIGNOFF PASS, 30
checks pass (run beside the record run, see `runs/r13_signoff.txt`). The release run of
the late change was last made on R12: SIGNOFF FAIL, no routed database of the late
change. The R13 runs had no pending list; its two rows for the late change were added
after them, and no release run has been made with them.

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
| `signoff/` | sign-off configuration, locked limits and the pending list (the late change's two open items; none of the frozen design's checks at R13) |
| `doc/` | specification, interface specification, integration notes, review table, model check |
| `runs/` | the runs table, one record per run that decided something, layout pictures |
