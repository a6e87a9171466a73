# Pinhel-SGW

Pinhel-SGW is the scatter-gather transaction walker of a CXL Type 3 persistent-memory
controller. It walks chains of 16-byte descriptors from the host, writes an undo-log record
of every destination line, fences until the log is persistent, writes the new data from a
source buffer into byte-unaligned destination segments, and commits each transaction once
its data is persistent. It is one flat block in ASAP7 with 21 SRAMs, clocked at 941 ps
(1.0625 GHz) at SS, 0.63 V, 100 C.

![Routed layout of run R16, the frozen design, each standard cell in the colour of its unit](runs/r16_routed.png)

The design and its bench are at commit fc87b79, the flow at commit e90f457. The RTL
(commit 5024c9f) keeps the walker's sum of segment lengths in 36 bits, so a chain whose
segments add up to the head LENGTH only modulo 2^33 gets STATUS 1 and ends; with the
33-bit sum of every earlier release such a chain was walked, wrote outside its segments
and stalled the log (`runs/r16_length_sum.rst`). No sign-off of an earlier RTL stands for this design.

Run R16 lays out this RTL from a clean checkout with an empty build folder and signs off
both levels on it: the frozen design (`pinhel_sgw`) and the late change
(`pinhel_sgw_eco`), the ECO on R16's own routed database. Its first sign-off of the frozen
level gave **SIGNOFF FAIL**: 28 checks pass and `clocks` fails on one port register
48.5 ps early against a limit of 47.05 ps at SS. The final stage now balances port skew
by Vt swaps of clock leaf buffers (commit e90f457), and R16's final stages, GDS, hand-off
views and sign-off runs of both levels are running again at that commit. Neither level
of this design is signed off at this commit.

## Targets and results

Each figure names the run that gave it; runs are listed in `runs/runs.rst`. R16 ran the
steps of `make signoff` from a clean checkout of 5024c9f in one empty build folder: `make
eco` (every frozen stage through the ECO stage), then, at fc87b79, which changes no input
of a flow stage, the late change's ECO stage (`make late-eco`) beside the frozen final
stage and GDS, and the hand-off, sign-off and own checks of each level after them. Its
flow figures are the flow's own reports; sign-off figures are the sign-off command's.

| Level | Target | Limit | Measured | Run (commit) |
| --- | --- | --- | --- | --- |
| frozen | Full sign-off, both modes | SIGNOFF PASS | first run SIGNOFF FAIL, 28 checks pass, `clocks` fails: port skew 48.5 ps at SS (limit 47.05 ps), `u_walker.queue_id[31]`; second run with the final stage's port-skew balancing running | R16 (88b4123; e90f457) |
| frozen | Setup, hold, slew, IR drop at sign-off (first run) | WNS >= 0, Liberty and SDC, 3% | +12.0 ps at SS, +3.1 ps at FF; worst slew 0.2906 ns at FF (limit 0.32); IR drop 1.12% VDD, 1.23% VSS | R16 (88b4123) |
| frozen | Register match, routing, faults at sign-off (first run) | pass | 17,101 of 17,111 next states proved equal, 0 differences in 64 random runs; 0 routing violations; 18 of 18 faults caught | R16 (88b4123) |
| frozen | Setup, routed and extracted (flow's final stage, SS) | WNS >= 0 | +12.0 ps, TNS 0 | R16 (5024c9f) |
| frozen | Hold, routed and extracted (flow's final stage, FF) | >= 0 | +3.1 ps | R16 (5024c9f) |
| frozen | Slew, capacitance, TT clock-pin slew (flow's final stage) | Liberty and SDC, 60 ps at TT | no violation at SS, FF and TT; clock pins worst 55.0 ps at TT, 0 of 16,764 over | R16 (5024c9f) |
| frozen | Detailed routing of the ECO stage | no marker | 0 markers after 6 passes; ECO stage 4,267 s on 12 threads | R16 (5024c9f) |
| frozen | Global routing | no overflow | 0 on every layer | R16 (5024c9f) |
| frozen | Outline | die 283.50 x 141.75 um | as specified | R16 (5024c9f) |
| frozen | Cells after synthesis (planned about 50,000) | 1.5 x 100,000 | 80,926 | R16 (5024c9f) |
| late change | Full sign-off, both modes | SIGNOFF PASS | running (the first run was stopped before its clocks check, its final database to be rebuilt) | R16 (e90f457) |
| late change | Setup, hold, slew after the flow's final stage (first pass) | WNS >= 0, Liberty and SDC | +11.1 ps at SS, +2.6 ps at FF; no slew or capacitance violation at SS, FF and TT | R16 (fc87b79) |
| both | CI (`make ci`) | 20 minutes (aim) | 1,425 s from a fresh clone, a miss (see Use) | commit 6033ea7 |

## Status

Closed: the specification with the review table, the Murphi models of the ordering rules
and of the staging pool, the reference model, the full RTL with all 21 SRAMs and clock
gates on every wide register bank, the testbench with its runs, mutants and coverage (the
two surviving mutants are proved equivalent by `make prove-mutants`), the late change's
specification, RTL, model and bench patches in `eco/` with its ECO stage, and the flow
through GDS, hand-off views and reports for both levels.

Open:

- Neither level of the present design is signed off. R16's first frozen sign-off failed
  `clocks` (port skew); its second pass, with the fix, is running at commit e90f457.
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
| `make ci` | the test command, three jobs side by side: lock, design, bench, mutants and coverage through the sign-off command; the flow through detailed placement, with `signoff run --early` and the floorplan check on the placed database; and the late change's synthesis with `signoff run --early` on its netlist. `CI_FLOW_CPUS` (default 0-7) and `CI_CHECK_CPUS` (default 8-14) set the cores. From a fresh clone of commit 6033ea7 it took 1,425 s, over the 20-minute aim, with all three jobs on cores 8-14 while a layout run held cores 0-7; the flow job alone took 1,176 s (commit 12ac2e5, cores 8-14) |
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
