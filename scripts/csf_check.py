#!/usr/bin/env python3
"""Holds the metal-only change to its base: cells, pins and supply wires as they were, and only touched nets rerouted."""

import argparse
import re
import sys


def sections(path):
    """The DEF's COMPONENTS, PINS and SPECIALNETS lines, and each net's text by name."""
    kept = {"COMPONENTS": [], "PINS": [], "SPECIALNETS": [], "BLOCKAGES": []}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            word = line.split(" ", 1)[0].strip()
            if word in kept or word == "NETS":
                section = word
                continue
            if word == "END" and section and line.split()[1:2] == [section]:
                section = None
                continue
            if section in kept:
                kept[section].append(line)
            elif section == "NETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                    nets[current] = []
                if current is not None:
                    nets[current].append(line)
    return kept, {name: "".join(text) for name, text in nets.items()}


def routing(text):
    """A net's wires and vias, without its connection list."""
    return text[text.find("+ ROUTED"):] if "+ ROUTED" in text else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    before, nets_before = sections(args.before)
    after, nets_after = sections(args.after)
    problems = []
    for name in before:
        if not before[name]:
            problems.append(f"the start DEF has no {name} section")
        elif before[name] != after[name]:
            changed = sum(1 for a, b in zip(before[name], after[name]) if a != b) + abs(len(before[name]) - len(after[name]))
            problems.append(f"{name} differs in {changed} lines")
    if not nets_before:
        problems.append("the start DEF has no nets")
    gone = sorted(set(nets_before) - set(nets_after))
    if gone:
        problems.append(f"{len(gone)} nets are gone, such as {gone[:3]}")
    added = sorted(set(nets_after) - set(nets_before) - touched)
    if added:
        problems.append(f"{len(added)} nets were added that the plan does not name, such as {added[:3]}")
    moved = sorted(name for name in set(nets_before) & set(nets_after)
                   if name not in touched and nets_before[name] != nets_after[name])
    if moved:
        problems.append(f"{len(moved)} nets that the plan did not touch changed, such as {moved[:5]}")
    rerouted = sorted(name for name in touched
                      if routing(nets_before.get(name, "")) != routing(nets_after.get(name, "")))
    with open(args.report, "w") as handle:
        handle.write("# net, in the start DEF, rerouted\n")
        for name in sorted(touched):
            handle.write(f"{name},{int(name in nets_before)},{int(name in rerouted)}\n")
    print(f"nets in the start DEF: {len(nets_before)}, touched by the plan: {len(touched)}, rerouted: {len(rerouted)}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print("CSF CHECK FAIL")
        sys.exit(1)
    print("CSF CHECK PASS: cells, pins, blockages and supply wires unchanged; only touched nets rerouted")


if __name__ == "__main__":
    main()
