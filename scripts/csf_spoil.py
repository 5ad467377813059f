#!/usr/bin/env python3
"""Writes a copy of the metal-only change's DEF that its check must fail."""

import argparse
import re
import sys

# The first routed net that the plan did not touch has its first wire moved one track pitch
# north, and the first standard cell placed in a row moves one site east.
COMPONENT = re.compile(r"^    - (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;$", re.M)
WIRE = re.compile(r"^(\s*\+ ROUTED Metal\d+ )\( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", re.M)
NET = re.compile(r"^    - (\S+) .*?;$", re.M | re.S)
PITCH = 420


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="path", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    with open(args.path) as handle:
        text = handle.read()
    nets_start = text.index("\nNETS ")

    # NET
    moved_net = None
    for net in NET.finditer(text, nets_start):
        name = net.group(1).replace("\\", "")
        wire = WIRE.search(net.group(0))
        if name in touched or wire is None:
            continue
        y = int(wire.group(3))
        end_y = wire.group(5) if wire.group(5) == "*" else str(int(wire.group(5)) + PITCH)
        spoiled = f"{wire.group(1)}( {wire.group(2)} {y + PITCH} ) ( {wire.group(4)} {end_y} )"
        start = net.start() + wire.start()
        text = text[:start] + spoiled + text[net.start() + wire.end():]
        moved_net = name
        break
    if moved_net is None:
        print("no untouched routed net to spoil")
        sys.exit(2)

    # CELL
    component = next((match for match in COMPONENT.finditer(text)
                      if not match.group(2).startswith(("sg13g2_fill_", "RM_"))), None)
    if component is None:
        print("no placed cell to spoil")
        sys.exit(2)
    site = min(int(step) for step in re.findall(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY 1 STEP (\d+) 0 ;", text, re.M))
    x = int(component.group(3)) + site
    moved_cell = component.group(0).replace(f"( {component.group(3)} {component.group(4)} )",
                                            f"( {x} {component.group(4)} )")
    text = text[:component.start()] + moved_cell + text[component.end():]

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"net {moved_net} has its first wire {PITCH} units north, cell {component.group(1)} is {site} units east")


if __name__ == "__main__":
    main()
