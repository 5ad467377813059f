#!/usr/bin/env python3
import argparse
import json
import sys

FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}


# Each flop behind a latch clock gate of a Yosys JSON netlist becomes a flop of the gate's clock
# with the gate's enable.
def ungate(module, name):
    cells = module.get("cells", {})

    # CLOCK GATES
    gates = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] != "sg13g2_slgcp_1":
            continue
        pins = cell["connections"]
        if pins["SCE"] != ["0"]:
            sys.exit(f"UNGATE FAIL {name}: {cell_name} has a test enable that is not held at 0")
        gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["GATE"][0])
        del cells[cell_name]

    # GATED FLOPS
    # A flop behind a gate loads at the edge where the gate's enable was set before it, which
    # is a flop of the gate's clock with that enable.
    moved = 0
    for cell_name, cell in cells.items():
        pins = cell["connections"]
        gated = [port for port, bits in pins.items() if any(bit in gates for bit in bits)]
        if not gated:
            continue
        if gated != ["CLK"] or cell["type"] not in FLOPS:
            sys.exit(f"UNGATE FAIL {name}: gated clock reaches {cell['type']} {cell_name} "
                     f"at {', '.join(gated)}")
        clock, enable = gates[pins["CLK"][0]]
        cell["type"] = FLOPS[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        pins["CLK"] = [clock]
        pins["EN"] = [enable]
        moved += 1

    for port_name, port in module.get("ports", {}).items():
        if any(bit in gates for bit in port["bits"]):
            sys.exit(f"UNGATE FAIL {name}: a gated clock reaches port {port_name}")
    return len(gates), moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    options = parser.parse_args()
    with open(options.netlist) as source:
        design = json.load(source)
    for name, module in design["modules"].items():
        if module.get("attributes", {}).get("blackbox"):
            continue
        gates, moved = ungate(module, name)
        print(f"UNGATE {name}: {gates} clock gates, {moved} flops given enables")
    with open(options.out, "w") as target:
        json.dump(design, target)


if __name__ == "__main__":
    main()
