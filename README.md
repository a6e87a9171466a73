# Pinhel-SGW

Pinhel-SGW is the scatter-gather transaction walker of a CXL Type 3 persistent-memory
controller. It walks chains of 16-byte descriptors from the host, writes an undo-log record
of every destination line, fences until the log is persistent, writes the new data from a
source buffer into byte-unaligned destination segments, and commits each transaction once
its data is persistent. It is one flat block in ASAP7 with 21 SRAMs, clocked at 941 ps
(1.0625 GHz) at SS, 0.63 V, 100 C.

![Placed layout of run R02](runs/r02_placed.png)

The design is **not signed off**. The picture is the placed design of run R02 (RTL of
commit d894a4e): SRAMs in blue, standard cells in grey, signal pins in red.

## Targets and results

Each figure names the run that gave it. Runs are listed in `runs/runs.rst`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, register to register | WNS >= 0 (placement: >= -47 ps) | -129.3 ps at placement | R02 |
| Setup at SS, all paths of the flow SDC | WNS >= 0 | -711.5 ps (reset bypass in the flow SDC) | R02 |
| Hold at FF | >= 0 | -15.9 ps before the clock tree | R02 |
| Static IR drop per rail | <= 3% | 4.97% VDD, 4.60% VSS at placement | R02 |
| SLVT share of cells | <= 32% | 3.5% | R02 |
| Cells (planned about 50,000) | -- | 82,656 at WRITE_TAGS 64 | R01 |
| Utilization at the first synthesis | 46%, 2:1 | die 284.58 x 142.29 um, core 282.42 x 140.13 um | R01 |
| Write-port busy, workload run | >= 90% | not measured yet | -- |
| Scan chains | 24, <= 1,000 flops each | not stitched yet | -- |
| Routing layers | signals M1 to M7 | not routed yet | -- |

## Status

Closed: the specification, the review table, the Murphi model of the ordering rules, the
full RTL with all 21 SRAMs, the first synthesis and placement.

Open: the testbench does not pass yet, placed timing misses the period, the power grid
misses the drop limit, and the clock tree, routing, GDS and the full sign-off run have not
been run. Each open item of the sign-off stands in `signoff/pending`.

## Tools

The project needs the installed sign-off command `signoff` (only its `SIGNOFF PASS` is a
sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make
model` needs rumur from Debian's packages.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench through the sign-off command, flow through global placement with its checks, and `signoff run --early` |
| `make bench` | the testbench runs through the sign-off command |
| `make model` | the Murphi model check of the ordering rules (outside CI) |
| `make place` | synthesis to detailed placement, one checkpoint a stage, in `build/flow` |
| `make signoff` | every stage from a clean build, then the full sign-off run and the project's own checks |
| `make picture` | the layout picture of a flow database |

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
