#!/usr/bin/env python3
# ============================================================================
# check_clock_gating.py
# Wide register banks with a load enable are clock-gated
# ============================================================================
"""Usage: check_clock_gating.py OUT_DIR [MIN_WIDTH]

Elaborates the RTL of design.json with Yosys (proc, opt_dff) and reads its JSON. A bank
is one register after opt_dff, so it has one load enable. A bank of MIN_WIDTH bits or more
(default 32) that still has an enable loads through a feedback multiplexer on a
free-running clock, and fails. A register behind sgw_clock_gate loads on every edge of
its gated clock, so it has no enable."""

import json
import os
import subprocess
import sys

ENABLED = {"$dffe", "$sdffe", "$sdffce", "$adffe", "$aldffe", "$dffsre"}
PLAIN = {"$dff", "$sdff", "$adff", "$aldff", "$dffsr"}
MACROS = ("fakeregfile_64x64", "fakeregfile_128x64", "fakeram_256x64")


def elaborate(out_dir):
    design = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))
    files = design["files"]
    for name in files:
        if not os.path.isfile(name):
            raise RuntimeError(f"missing {name}")
    netlist = os.path.join(out_dir, "registers.json")
    # Kit cells are read as black boxes from their Liberty, where they lie.
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libraries = [os.path.join(lib_dir, f"{macro}.lib") for macro in MACROS]
    libraries.append(os.path.join(lib_dir, "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"))
    for name in libraries:
        if not os.path.isfile(name):
            raise RuntimeError(f"missing {name}")
    script = "; ".join([f"read_liberty -lib {name}" for name in libraries] + [
        f"read_slang --top {design['top']} --ignore-assertions -D SYNTHESIS {' '.join(files)}",
        f"hierarchy -check -top {design['top']}",
        "proc",
        "flatten",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        f"write_json {netlist}",
    ])
    log = os.path.join(out_dir, "yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed, see {log}")
    return json.load(open(netlist))


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 2
    out_dir = sys.argv[1]
    min_width = int(sys.argv[2]) if len(sys.argv) == 3 else 32
    os.makedirs(out_dir, exist_ok=True)
    try:
        netlist = elaborate(out_dir)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL clock_gating: {error}")
        return 1

    # ============================================================================
    # Banks
    # ============================================================================

    # Each register is named by the net on its Q bits.
    registers = []
    for module in netlist["modules"].values():
        bit_names = {}
        for net, info in module["netnames"].items():
            if net.startswith("$"):
                continue
            for index, bit in enumerate(info["bits"]):
                bit_names.setdefault(bit, f"{net}[{index}]")
        for name, cell in module["cells"].items():
            if cell["type"] in ENABLED | PLAIN:
                width = int(str(cell["parameters"]["WIDTH"]), 2)
                first = cell["connections"]["Q"][0]
                registers.append((bit_names.get(first, name), cell["type"], width))
    if not registers:
        print("FAIL clock_gating: no register found")
        return 1

    wide = [register for register in registers if register[2] >= min_width]
    failed = [register for register in wide if register[1] in ENABLED]
    flop_count = sum(width for _, _, width in registers)
    print(f"registers {len(registers)}  flip-flops {flop_count}  banks of {min_width} bits or more {len(wide)}")
    print(f"without an enable {len(wide) - len(failed)}  enabled on a free-running clock {len(failed)}")
    for name, kind, width in sorted(failed):
        print(f"FAIL clock_gating: {name} and {width - 1} more bits ({kind}) load under an enable on a free-running clock")
    if failed:
        return 1
    print("PASS clock_gating")
    return 0


if __name__ == "__main__":
    sys.exit(main())
