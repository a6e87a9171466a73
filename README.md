# Pinhel-SGW

Pinhel-SGW is the scatter-gather transaction walker of a CXL Type 3 persistent-memory
controller. It walks chains of 16-byte descriptors from the host, writes an undo-log record
of every destination line, fences until the log is persistent, writes the new data from a
source buffer into byte-unaligned destination segments, and commits each transaction once
its data is persistent. It is one flat block in ASAP7 with 21 SRAMs, clocked at 941 ps
(1.0625 GHz) at SS, 0.63 V, 100 C.

![Routed layout of run R16, the frozen design, each standard cell in the colour of its unit](runs/r16_routed.png)

The design and its bench are at commit fc87b79, the flow's stages at commit e90f457 (3ed2157
sets only the cores of `make signoff`'s sign-off runs). The RTL
(commit 5024c9f) keeps the walker's sum of segment lengths in 36 bits, so a chain whose
segments add up to the head LENGTH only modulo 2^33 gets STATUS 1 and ends; with the
33-bit sum of every earlier release such a chain was walked, wrote outside its segments
and stalled the log (`runs/r16_length_sum.rst`). No sign-off of an earlier RTL stands for this design.

Run R16 lays out this RTL from a clean checkout with an empty build folder and signs off
both levels on it: the frozen design (`pinhel_sgw`) and the late change
(`pinhel_sgw_eco`), the ECO on R16's own routed database. The frozen level gives
**SIGNOFF PASS**, 29 checks pass with nothing pending (R16b, flow commit e90f457,
`runs/r16_signoff.txt`). Its first sign-off (R16a) had failed `clocks` on one port register
48.5 ps early against 47.05 ps at SS; the final stage now balances port skew by Vt swaps
of clock leaf buffers. The late change, its ECO on R16's routed database, gives **SIGNOFF
PASS** too, 30 checks pass with nothing pending (R16c, flow commit e90f457,
`runs/r16_eco_signoff.txt`), and its two own targets pass. Both sign-offs ran on R16's
databases, built step by step; `make signoff` as one command was not run on this design
(see Open).

## Targets and results

Each figure names the run that gave it; runs are listed in `runs/runs.rst`. R16 ran the
steps of `make signoff` from a clean checkout of 5024c9f in one empty build folder: `make
eco` (every frozen stage through the ECO stage), then, at fc87b79, which changes no input
of a flow stage, the late change's ECO stage (`make late-eco`) beside the frozen final
stage and GDS, and the hand-off, sign-off and own checks of each level after them. Its
flow figures are the flow's own reports; sign-off figures are the sign-off command's.

| Level | Target | Limit | Measured | Run (commit) |
| --- | --- | --- | --- | --- |
| frozen | Full sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, nothing pending (`runs/r16_signoff.txt`); the first run, before the port-skew fix, failed `clocks` alone (port skew 48.5 ps at SS against 47.05 ps) | R16b (flow e90f457) |
| frozen | Setup and hold at sign-off, every mode and corner | WNS >= 0 | +12.0 ps at SS (func, `u_aligner.s1_rotate[0]` to `u_aligner.s2_data[267]`), +3.1 ps at FF (`u_walker.head_source[50]` to `u_walker.src_addr[50]`) | R16b (flow e90f457) |
| frozen | Slew and capacitance | Liberty and SDC | within, both modes at every corner; worst slew 0.2906 ns at FF (limit 0.32) | R16b (flow e90f457) |
| frozen | Clocks: port skew and clock-pin slew | 47.05 ps (clk), 125 ps (hclk), 60 ps at TT | port skew 40.7 ps at SS (clk; 36.8 at TT, 36.9 at FF), 35.9 ps (hclk); clock-pin slew 55.0 ps at TT, 0 of 16,724 pins over | R16b (flow e90f457) |
| frozen | IR drop, static | 3% | 1.12% on VDD, 1.23% on VSS | R16b (flow e90f457) |
| frozen | Register match to the RTL | every register | 17,101 of 17,111 next states proved equal, 0 differences in 64 random runs of 20,000 cycles | R16b (flow e90f457) |
| frozen | Routing, DRC, LVS, faults | pass | pass (antenna N/A, the kit has no antenna rules); 18 of 18 faults caught, `length_sum_wraps` among them | R16b (flow e90f457) |
| frozen | Own checks on the final database | pass | all eleven pass: floorplan, scan shift and chains (24 chains, 16,712 flops), four-state RTL and final, SLVT 5.12%, clock gating, utilization, clock tree at SS and FF, latency, port delays (`runs/r16_own_checks.txt`) | R16b (flow e90f457) |
| frozen | Power, workload run at TT | figure | 221.4 mW; wire length 840,782 um; cell area 14,150 um2 | R16b (flow e90f457) |
| frozen | Detailed routing of the ECO stage | no marker | 0 markers after 6 passes; ECO stage 4,267 s on 12 threads | R16 (5024c9f) |
| frozen | Global routing | no overflow | 0 on every layer | R16 (5024c9f) |
| frozen | Outline | die 283.50 x 141.75 um | as specified | R16 (5024c9f) |
| frozen | Cells after synthesis (planned about 50,000) | 1.5 x 100,000 | 80,926 | R16 (5024c9f) |
| late change | Full sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, nothing pending (`runs/r16_eco_signoff.txt`), on 6 cores; earlier runs on all 15 cores ran out of memory in the faults check, one beside the frozen sign-off and one alone | R16c (flow e90f457) |
| late change | Setup and hold at sign-off, every mode and corner | WNS >= 0 | +11.1 ps at SS (func, `u_aligner.s1_rotate[0]` to `u_aligner.s2_data[267]`), +2.6 ps at FF (`u_walker.head_source[11]` to `u_walker.src_addr[11]`) | R16c (flow e90f457) |
| late change | Slew, clocks, IR drop | Liberty and SDC; 47.05 ps (clk), 125 ps (hclk), 60 ps at TT; 3% | no slew or capacitance violation, worst 0.303 ns at FF; port skew 42.1 ps at SS (clk), 36.5 ps (hclk); clock-pin slew 55.1 ps at TT; IR drop 1.12% on VDD, 1.23% on VSS | R16c (flow e90f457) |
| late change | Register match, faults, power | pass, figure | 17,183 of 17,193 next states proved equal; 19 of 19 faults caught, `late_trigger_fires_late` among them; 221.6 mW, wire length 862,545 um, cell area 14,253 um2 | R16c (flow e90f457) |
| late change | Setup, hold, slew and port skew after the flow's final stage | WNS >= 0, Liberty and SDC, 5% | +11.1 ps at SS, +2.6 ps at FF; no slew or capacitance violation at SS, FF and TT; port skew 5.30% balanced to 4.47% by two leaf swaps | R16 (flow e90f457) |
| late change | Frozen cells in place, trigger-to-capture growth | >= 95%, <= 2 cycles | 98.95% (`make late-check-placement`); 0 cycles, 3 frozen and 3 with the change (`make check-trigger-latency`) | R16 (flow e90f457) |
| both | CI (`make ci`) | 20 minutes (aim) | 1,211 s from a fresh clone through `.ci/run` on an otherwise idle machine, 11 s over the aim, a miss (see Use) | commit 05eb9dc |

## Status

Closed: the specification with the review table, the Murphi models of the ordering rules
and of the staging pool, the reference model, the full RTL with all 21 SRAMs and clock
gates on every wide register bank, the testbench with its runs, mutants and coverage (the
two surviving mutants are proved equivalent by `make prove-mutants`), the late change's
specification, RTL, model and bench patches in `eco/` with its ECO stage, and the flow
through GDS, hand-off views and reports for both levels.

Open:

- `make signoff` from a clean checkout, as one command, was last run as R15a (commit
  837e492) and failed at the frozen level; it is listed in `signoff/pending` under the
  project key `clean_make_signoff`. Run in series, its stages take longer than a working
  session on this machine (R16's stage times are in its record), so R16 ran them as
  separate make targets, two side by side.
- Whether the detailed router repeats itself on one database is not known (two routes of
  one database were not run). The clock-tree stage repeats itself byte for byte, and the
  global route repeats every figure, guide and access point (R15c and R15d).
- CI takes longer than its 20-minute aim (see Use).

## Releases

No release holds the length-sum mend. Release 1.0 (commit a80e4e7, RTL 4cf0795) is **not
signed off**: `make signoff` from a clean checkout of it fails at the frozen level (R15a,
`runs/r15_clean_rebuild.rst`), and its release runs judged R13's and R14b's databases,
which a clean rebuild does not reproduce (`runs/release_1.0.txt`). Release 1.0.1 (flow
commit 9fdf9d1, the same RTL) was not completed: its run of record R15c passed the frozen
level's sign-off (`runs/r15_signoff.txt`), and its build folder was lost with the machine
before the late change's stages had finished. Both hold the 33-bit length sum.

## Tools

The project needs the installed sign-off command `signoff` (only its `SIGNOFF PASS` is a
sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make
model` needs rumur from Debian's packages.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command, three jobs side by side: lock, design, bench, mutants and coverage through the sign-off command; the flow through detailed placement, with `signoff run --early` and the floorplan check on the placed database; and the late change's synthesis with `signoff run --early` on its netlist. `CI_FLOW_CPUS` (default 0-7) and `CI_CHECK_CPUS` (default 8-14) set the cores. From a fresh clone of commit 05eb9dc, through `.ci/run` with an empty HOME on an otherwise idle machine, it took 1,211 s, 11 s over the 20-minute aim. The flow job sets that time; its global placement took 790 s of it, and 780 s on 12 threads in place of 8 (tried once outside CI), so more cores do not bring it under |
| `make bench` | the testbench runs through the sign-off command |
| `make model` | the Murphi model check of the ordering rules (outside CI) |
| `make place` | synthesis to detailed placement, one checkpoint a stage, in `build/flow` |
| `make signoff` | every stage whose inputs changed (every stage from a clean checkout) to the GDS and hand-off views, the full sign-off run with its own checks, then the late change on the routed database with its sign-off run and its two checks; each sign-off run records its figures in `runs/signoff.csv` and takes `SIGNOFF_JOBS` cores (default 6: on all 15, a late-change run's faults check ran out of the machine's 47 GB, R16c's record) |
| `make handoff` | GDS, LEF, netlist, SPEF, mode SDCs and Liberty at SS, TT and FF of a final database (`FLOW_BUILD`) |
| `make handoff-reports` | setup and hold of both modes at SS and FF, and the static IR drop, of a final database |
| `make eco-rtl` | the late change's patched copy of the RTL, model and bench in `build/eco/src` |
| `make late-eco` | the late change on the frozen routed database, in `build/eco`, rerouted like the ECO stage (up to legalization with `LATE_ECO_ROUTE=0`) |
| `make late-check-placement`, `make check-trigger-latency` | the late change's two targets: frozen cells and macros in place, and trigger-to-capture growth |
| `make picture` | the layout picture of a flow database |
| `make own-checks` | the project's own checks on a final database (`CHECKS_ODB`): floorplan and placement, scan shift, chains, four-state, SLVT share, clock gating, utilization, clock tree, latency, port delays |
| `make check-electrical-fail` | the final stage's electrical check on a doctored copy of a final database (must fail) and on the database itself (must pass) |
| `make prove-mutants` | the equivalence proofs of the surviving mutants 25 and 105, each with a control that must fail |

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | testbench, SRAM models, reference model, Murphi model |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD stage scripts and their make rules |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations of both levels, their locked limits, and the pending list (one project row: `make signoff` from a clean checkout as one command) |
| `doc/` | specification, interface specification, integration notes, review table, model check |
| `runs/` | the runs table, one record per run that decided something, layout pictures |
