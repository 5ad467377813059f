#!/usr/bin/env python3
import argparse
import re

from chains import SCAN_FLOP, TIE_CELL, Design, read_netlists

parser = argparse.ArgumentParser(description="Copy a netlist with one parked spare flop clocked and left off every chain.")
parser.add_argument("--top", required=True)
parser.add_argument("netlist")
parser.add_argument("copy")
arguments = parser.parse_args()

# FIRST PARKED FLOP AND A CHAINED FLOP'S CLOCK
design = Design(read_netlists([arguments.netlist]))
module = design.modules[arguments.top]
parked = None
for cell, instance, pins in module.instances:
    if SCAN_FLOP.match(cell):
        driver = design.drivers[arguments.top].get(design.pin_net(arguments.top, instance, "CLK"))
        if driver and TIE_CELL.match(driver[0]):
            parked = instance
            break
if parked is None:
    raise SystemExit("no parked flop in the netlist")
flops = []
design.trace(arguments.top, "scan_out[0]", flops)
clock = design.pin_net(arguments.top, flops[0], "CLK")

# CLOCK IT
text = open(arguments.netlist).read()
escaped = "\\" + parked + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", parked) else parked + " "
start = text.index(" " + escaped)
end = text.index(";", start)
net = "\\" + clock + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", clock) else clock
statement, count = re.subn(r"\.CLK\([^)]*\)", lambda match: f".CLK({net})", text[start:end])
if count != 1:
    raise SystemExit(f"no clock pin found on {parked}")
open(arguments.copy, "w").write(text[:start] + statement + text[end:])
print(f"{parked} clocked by {clock}, the clock of {flops[0]}, and on no chain")
