#!/usr/bin/env python3
import argparse
import re

from chains import Design, read_netlists

parser = argparse.ArgumentParser(description="Copy a netlist with the scan input of one flop left open.")
parser.add_argument("--top", required=True)
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("netlist")
parser.add_argument("copy")
arguments = parser.parse_args()

# MIDDLE FLOP OF THE CHAIN
design = Design(read_netlists([arguments.netlist]))
flops = []
design.trace(arguments.top, f"scan_out[{arguments.chain}]", flops)
victim = flops[len(flops) // 2]

# OPEN ITS SCAN INPUT
text = open(arguments.netlist).read()
escaped = "\\" + victim + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", victim) else victim + " "
start = text.index(" " + escaped)
end = text.index(";", start)
statement, count = re.subn(r"\.SCD\([^)]*\)", ".SCD()", text[start:end])
if count != 1:
    raise SystemExit(f"no scan input found on {victim}")
open(arguments.copy, "w").write(text[:start] + statement + text[end:])
print(f"chain {arguments.chain}: scan input of {victim}, flop {len(flops) - len(flops) // 2} of {len(flops)} from scan_in, left open")
