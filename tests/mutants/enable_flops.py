#!/usr/bin/env python3
# ============================================================================
# enable_flops.py
# Gated-clock flops as enable flops for proofs
# ============================================================================
"""Usage: enable_flops.py IN.json OUT.json

IN.json is one flattened module in which every clock gate is still an
ICGx2_ASAP7_75t_L instance. Each flop on a gated clock becomes an enable flop
on the gate's input clock, enabled by ENA | SE, and the gates are removed."""

import json
import sys

GATE = "ICGx2_ASAP7_75t_L"


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    netlist = json.load(open(sys.argv[1]))
    modules = [name for name, module in netlist["modules"].items()
               if name != GATE and not module.get("attributes", {}).get("blackbox")]
    if len(modules) != 1:
        sys.exit(f"enable_flops: expected one module, found {modules}")
    module = netlist["modules"][modules[0]]
    cells = module["cells"]

    next_bit = 1 + max(bit for net in module["netnames"].values()
                       for bit in net["bits"] if not isinstance(bit, str))

    # Gated clock nets
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE:
            continue
        pins = {port: cell["connections"][port] for port in ("CLK", "ENA", "SE", "GCLK")}
        if any(len(bits) != 1 for bits in pins.values()):
            sys.exit(f"enable_flops: gate {name} has a pin wider than one bit")
        if pins["SE"] == ["0"]:
            enable = pins["ENA"]
        else:
            enable = [next_bit]
            next_bit += 1
            cells[f"$enable_flops$or${name}"] = {
                "hide_name": 1,
                "type": "$or",
                "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": enable},
            }
        gates[pins["GCLK"][0]] = (pins["CLK"], enable)
        del cells[name]

    # Flops on those nets
    moved = 0
    for name, cell in cells.items():
        for port, bits in list(cell["connections"].items()):
            if not any(bit in gates for bit in bits):
                continue
            if cell["type"] != "$dff" or port != "CLK":
                sys.exit(f"enable_flops: gated clock reaches {cell['type']} {name} pin {port}")
            clock, enable = gates[bits[0]]
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = 1
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["CLK"] = clock
            cell["connections"]["EN"] = enable
            moved += 1

    for port in module["ports"].values():
        if any(bit in gates for bit in port["bits"]):
            sys.exit("enable_flops: a gated clock reaches a port")

    netlist["modules"].pop(GATE, None)
    json.dump(netlist, open(sys.argv[2], "w"))
    print(f"enable_flops: {len(gates)} clock gates removed, {moved} flops given their enables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
