#!/usr/bin/env python3
import argparse
import re

# Stands in for the ECO's outputs while they do not exist: every banned instance of a frozen
# level is replaced by two allowed cells with new names at the same spot, in the DEF and in
# the netlist. Nothing is legalized or routed, so the result serves the target check only.
PAIRS = {
    "sg13g2_xor2_1": ("sg13g2_nor2_1", "sg13g2_a21oi_1"),
    "sg13g2_xnor2_1": ("sg13g2_nor2_1", "sg13g2_a21o_1"),
    "sg13g2_dlygate4sd3_1": ("sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd1_1"),
}
OUTPUT_PIN = {"sg13g2_xor2_1": "X", "sg13g2_xnor2_1": "Y", "sg13g2_dlygate4sd3_1": "X"}


def pair_names(index):
    return f"eco_swap_{index}_a", f"eco_swap_{index}_b", f"eco_swap_{index}_net"


# NETLIST
def pair_instances(cell, index, pins):
    first, second, middle = pair_names(index)
    first_cell, second_cell = PAIRS[cell]
    output = pins[OUTPUT_PIN[cell]]
    if cell == "sg13g2_dlygate4sd3_1":
        return (f" wire {middle};\n"
                f" {first_cell} {first} (.A({pins['A']}),\n    .X({middle}));\n"
                f" {second_cell} {second} (.A({middle}),\n    .X({output}));\n")
    last_output = "Y" if second_cell == "sg13g2_a21oi_1" else "X"
    return (f" wire {middle};\n"
            f" {first_cell} {first} (.A({pins['A']}),\n    .B({pins['B']}),\n    .Y({middle}));\n"
            f" {second_cell} {second} (.A1({pins['A']}),\n    .A2({pins['B']}),\n    .B1({middle}),\n"
            f"    .{last_output}({output}));\n")


def rewrite_netlist(source, target, numbers):
    with open(source) as handle:
        text = handle.read()
    instance = re.compile(r"^ (" + "|".join(PAIRS) + r") (\S+) \((.*?)\);\n", re.S | re.M)

    def replace(match):
        pins = dict(re.findall(r"\.(\w+)\((.*?)\)(?=,|$)", match.group(3).replace("\n", " ").replace("    ", "")))
        return pair_instances(match.group(1), numbers[match.group(2).lstrip("\\")], pins)
    text, swapped = instance.subn(replace, text)
    with open(target, "w") as handle:
        handle.write(text)
    return swapped


# DEF
def rewrite_def(source, target):
    with open(source) as handle:
        text = handle.read()
    component = re.compile(r"^    - (\S+) (" + "|".join(PAIRS) + r") (.*)\n", re.M)
    numbers = {}

    def replace(match):
        index = len(numbers)
        numbers[match.group(1).replace("\\", "")] = index
        first, second, _ = pair_names(index)
        place = re.search(r"\+ (PLACED|FIXED) .*", match.group(3)).group(0)
        first_cell, second_cell = PAIRS[match.group(2)]
        return f"    - {first} {first_cell} + SOURCE TIMING {place}\n    - {second} {second_cell} + SOURCE TIMING {place}\n"
    text = component.sub(replace, text)
    declared = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text[:declared.start(1)] + str(int(declared.group(1)) + len(numbers)) + text[declared.end(1):]
    with open(target, "w") as handle:
        handle.write(text)
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-netlist", required=True)
    arguments = parser.parse_args()

    numbers = rewrite_def(arguments.def_path, arguments.out_def)
    swapped = rewrite_netlist(arguments.netlist, arguments.out_netlist, numbers)
    print(f"{len(numbers)} banned instances replaced in the DEF, {swapped} in the netlist")
    if swapped != len(numbers):
        raise SystemExit("the DEF and the netlist disagree on the banned instances")


if __name__ == "__main__":
    main()
