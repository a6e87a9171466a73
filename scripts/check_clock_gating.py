#!/usr/bin/env python3
# ============================================================================
# check_clock_gating.py
# Wide register banks with a load enable are clock-gated
# ============================================================================
"""Usage: check_clock_gating.py NETLIST [MIN_WIDTH]

Reads the mapped netlist from synthesis. A bank is the set of flip-flops that share a
register name apart from the bit index. A bank of MIN_WIDTH bits or more whose flops load
under an enable (Yosys names them $_DFFE_, $_SDFFE_ or $_SDFFCE_) must take its clock from
an integrated clock gate, not from a feedback multiplexer on a free-running clock."""

import collections
import re
import sys

# ============================================================================
# Netlist reading
# ============================================================================

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN      = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
FLOP     = re.compile(r"^(DFFHQN|DFFHQ|DFFLQN|SDFH|SDFL|DFFASRHQN)\w*_ASAP7_75t_\w+$")
GATE     = re.compile(r"^ICGx\w*_ASAP7_75t_\w+$")


def instances(path):
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                current = {"cell": match.group(1), "name": match.group(2).lstrip("\\"), "pins": {}}
                continue
            if current is None:
                continue
            match = PIN.match(line)
            if match:
                current["pins"][match.group(1)] = match.group(2).strip()
            if line.strip().startswith(");"):
                yield current
                current = None


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 2
    path = sys.argv[1]
    min_width = int(sys.argv[2]) if len(sys.argv) == 3 else 32
    try:
        cells = list(instances(path))
    except OSError as error:
        print(f"FAIL clock_gating: cannot read {path}: {error}")
        return 1

    gated_nets = {cell["pins"].get("GCLK") for cell in cells if GATE.match(cell["cell"])}
    flops = [cell for cell in cells if FLOP.match(cell["cell"])]
    if not flops:
        print(f"FAIL clock_gating: no flip-flop found in {path}")
        return 1

    # ============================================================================
    # Banks
    # ============================================================================

    banks = collections.defaultdict(list)
    for flop in flops:
        name, _, kind = flop["name"].partition("$")
        bank = re.sub(r"\[\d+\]$", "", name.strip())
        banks[bank].append((kind, flop["pins"].get("CLK")))

    wide = {bank: bits for bank, bits in banks.items() if len(bits) >= min_width}
    failed = []
    free_running = []
    for bank, bits in sorted(wide.items()):
        enabled = any(re.search(r"_S?DFF(C)?E_", "$" + kind) for kind, _ in bits)
        gated = all(clock in gated_nets for _, clock in bits)
        if gated:
            continue
        if enabled:
            failed.append((bank, len(bits)))
        else:
            free_running.append((bank, len(bits)))

    gated_banks = len(wide) - len(failed) - len(free_running)
    print(f"flip-flops {len(flops)}  clock gates {len(gated_nets)}  banks of {min_width} bits or more {len(wide)}")
    print(f"gated {gated_banks}  loading every cycle {len(free_running)}  enabled but not gated {len(failed)}")
    for bank, width in free_running:
        print(f"note: {bank} ({width} bits) loads every cycle, so a gate would not save power")
    for bank, width in failed:
        print(f"FAIL clock_gating: {bank} ({width} bits) loads under an enable on a free-running clock")
    if failed:
        return 1
    print("PASS clock_gating")
    return 0


if __name__ == "__main__":
    sys.exit(main())
