# Pinhel-SGW

Pinhel-SGW is the scatter-gather transaction walker of a CXL Type 3 persistent-memory
controller. It walks chains of 16-byte descriptors from the host, writes an undo-log record
of every destination line, fences until the log is persistent, writes the new data from a
source buffer into byte-unaligned destination segments, and commits each transaction once
its data is persistent. It is one flat block in ASAP7 with 21 SRAMs, clocked at 941 ps
(1.0625 GHz) at SS, 0.63 V, 100 C.

![Routed layout of run R11](runs/r11_routed.png)

The design is **not signed off**, and neither is its late change. The picture is the routed
design of run R11 (RTL of commit 4cf0795, flow of commit 560b925): SRAMs in blue,
standard-cell rows in grey, signal pins in red. The RTL was frozen at commit b2af2da; the
changes after the freeze, each with its reason, and the outline are in the specification
(section 15).

## Targets and results

Each figure names the run that gave it; runs are listed in `runs/runs.rst`. R11 is the
second pass through every stage, from an empty build folder. Its ECO stage did not finish,
so its sign-off figures are those of the detailed route without the ECO's last repair
(`runs/r11_second_pass.rst`, signed off with `-D flow_build=build/r11dr`), not of what
`make signoff` builds. The late change (`pinhel_sgw_eco`) has no routed database yet.

| Level | Target | Limit | Measured | Run (commit) |
| --- | --- | --- | --- | --- |
| frozen | Full sign-off, both modes | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; slack (hold), clocks and electrical fail, rtl open (`runs/r11_signoff.txt`) | R11 (RTL 4cf0795, flow 560b925) |
| frozen | Setup, routed and extracted, every mode and corner | WNS >= 0 | +9.2 ps at SS (func), TNS 0 | R11 (RTL 4cf0795, flow 560b925) |
| frozen | Hold, routed and extracted | >= 0 | -28.8 ps at SS on 2 scan-input paths, -16.6 ps at FF on 23 endpoints | R11 (RTL 4cf0795, flow 560b925) |
| frozen | Slew and capacitance | Liberty and SDC | slew over on one net of nine loads (0.67 ns at SS); capacitance within | R11 (RTL 4cf0795, flow 560b925) |
| frozen | Clocks: port skew and clock-pin slew | 47.1 ps, 60 ps at TT | port skew 75.6 ps at SS (201 of 1,391 port registers over), clock-pin slew 109 ps at 7 pins at TT | R11 (RTL 4cf0795, flow 560b925) |
| frozen | Register match to the RTL | every register | 16 of 17,107 next states unmatched (write-port l5_data behind 16 s4_synth bits without a partner) | R11 (RTL 4cf0795, flow 560b925) |
| frozen | Routing, DRC, LVS | pass | pass (antenna: N/A, the kit has no antenna rules) | R11 (RTL 4cf0795, flow 560b925) |
| frozen | Equivalence, gate simulation, bench, mutants, coverage | pass | pass: 12 runs, 29 of 30 and 19 of 20 mutants caught | R11 (RTL 4cf0795, flow 560b925) |
| frozen | Detailed routing | no marker | 0 markers after 7 passes, 86 min on 12 threads, 39.2 GB | R11 (RTL 4cf0795, flow 560b925) |
| frozen | Global routing | no overflow | 0 after 10 iterations, 29% of resources | R11 (RTL 4cf0795, flow 560b925) |
| frozen | Outline | die 283.50 x 141.75 um | as specified | R11 (RTL 4cf0795, flow 560b925) |
| frozen | Cells after synthesis (planned about 50,000) | 1.5 x 100,000 | 81,092 | R11 (RTL 4cf0795, flow 560b925) |
| frozen | Own checks on the routed database | pass | all ten pass: scan shift and chains (24 chains, 16,693 flops), four-state RTL and final, SLVT 5.58%, clock gating, utilization, clock tree at SS and FF, latency, port delays | R11 (RTL 4cf0795, flow 560b925) |
| frozen | Write-port busy, workload run | >= 90% | 95% | sign-off bench of b8010d4 |
| late change | Bench on the patched RTL, with its directed tests | pass | 16 of 16 bench items pass | bench of b8010d4 |
| late change | Frozen cells in place | >= 95% | 99.10% (up to legalization on the R11 route; 1,840 cells changed, setup at SS +9.2 ps, hold at FF -14.1 ps on placement estimates) | R11 (RTL 4cf0795, flow 560b925) |
| late change | Trigger-to-capture growth | <= 2 cycles | 0 (3 cycles from the pins in both, RTL bench; the specification counts 1 cycle over the match trigger from the internal decision) | RTL of b8010d4 |
| late change | Full sign-off | SIGNOFF PASS | not run: no routed ECO database | -- |

## Status

Closed: the specification with the review table, the Murphi models of the ordering rules
and of the staging pool, the reference model, the full RTL with all 21 SRAMs and clock
gates on every wide register bank, the testbench with its runs, mutants and coverage, and
two passes through every stage to a GDS with no routing marker. In R11, setup, routing, DRC,
LVS, equivalence, gate simulation, crossings, power and IR pass at sign-off.

Open, each with its figure and cause in `signoff/pending`:

- the ECO stage's reroute (`flow/9_eco.tcl`). On R11 it repaired the extracted route with
  one buffer and 48 hold buffers, but its detailed route in a new session sweeps the whole
  block and twice stopped at the start of its third pass on a pin without an access point
  (DRT-1231), each time at an unchanged flop on a rerouted net. Clearing the named net and
  starting again does not converge. Hold on two scan inputs, the write port's l5_data
  registers and the one slew net wait on it.
- the register match of 16 write-port bits behind registers that synthesis left without a
  partner (not traced).
- clock port skew and clock-pin slew: the tree spreads the registers' arrivals from 180 to
  442 ps, gated banks early and free registers late, and no group balancing was built.
- the late change: specified, with its RTL, model and bench change as patches in `eco/`, an
  ECO stage that copies the changed registers' cones into the routed database, places each
  new cell beside what it connects to and repairs timing on the change only. It has been run
  up to legalization (`LATE_ECO_ROUTE=0`); its reroute, final views and sign-off are not done.
- release 1.0 has not been made: neither level is signed off.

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
| `make late-eco` | the late change on the frozen routed database, in `build/eco` (up to legalization with `LATE_ECO_ROUTE=0`) |
| `make late-check-placement`, `make check-trigger-latency` | the late change's two targets: frozen cells and macros in place, and trigger-to-capture growth |
| `make picture` | the layout picture of a flow database |
| `make own-checks` | the project's own checks on a final database (`CHECKS_ODB`): scan shift, chains, four-state, SLVT share, clock gating, utilization, clock tree, latency, port delays |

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
