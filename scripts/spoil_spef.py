#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="Copy a SPEF without the parasitics of some nets.")
parser.add_argument("spef")
parser.add_argument("copy")
parser.add_argument("nets", nargs="+", help="net names; 'internal' takes the first net that is no port")
arguments = parser.parse_args()

text = open(arguments.spef).read()
names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS")[0], re.M))
ports = set(re.findall(r"^(\S+) [IOB]\b", text.split("*PORTS")[1].split("*D_NET")[0], re.M))
by_name = {name: index for index, name in names.items()}

chosen = []
for net in arguments.nets:
    if net == "internal":
        net = next(names[index] for index in re.findall(r"^\*D_NET (\*\d+) ", text, re.M) if names[index] not in ports)
    chosen.append(net)

for net in chosen:
    block = re.compile(r"^\*D_NET " + re.escape(by_name[net]) + r" .*?^\*END\n", re.M | re.S)
    text, count = block.subn("", text)
    if count != 1:
        raise SystemExit(f"no parasitics of {net}")
    print(f"parasitics of {net} removed")
open(arguments.copy, "w").write(text)
