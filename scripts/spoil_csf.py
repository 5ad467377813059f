#!/usr/bin/env python3

import argparse
import csv
import json
import os
import re
import shutil
import sys


def net_texts(path):
    texts = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1)
                texts[current] = []
            texts[current].append(line)
    return {name: "".join(lines) for name, lines in texts.items()}


# A plan whose first gate is laid on a cell that is no spare: the first chain host of the plan.
def spoil_plan(args):
    with open(args.source) as handle:
        rows = list(csv.reader(handle))
    host = next(row[0] for row in rows[1:] if row[2].endswith(" chain host"))
    gate = next(row for row in rows[1:] if not row[2].endswith(" chain host") and "sdfrbp" not in row[1])
    print(f"{args.copy}: {gate[2]} moved from {gate[0]} to {host}")
    gate[0] = host
    with open(args.copy, "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(rows)


# A DEF of the change in which one net that neither release touches has one wire 0.48 um longer.
def spoil_def(args):
    touched = {line.strip() for line in open(args.touched) if line.strip()}
    before = net_texts(args.before)
    after = net_texts(args.source)
    name = next(name for name, text in after.items()
                if name.replace("\\", "") not in touched and "+ ROUTED" in text and before.get(name) == text
                and re.search(r"\+ ROUTED \S+ \( \d+ \d+ \) \( \d+ \* \)", text))
    text = after[name]
    match = re.search(r"(\+ ROUTED \S+ \( \d+ \d+ \) \( )(\d+)( \* \))", text)
    spoiled = text[:match.start()] + match.group(1) + str(int(match.group(2)) + 480) + match.group(3) + text[match.end():]
    with open(args.source) as handle:
        content = handle.read()
    with open(args.copy, "w") as handle:
        handle.write(content.replace(text, spoiled, 1))
    plain = name.replace("\\", "")
    print(f"{args.copy}: net {plain} with its first wire made longer")


# A sign-off report without the frozen check's nets_rerouted figure.
def spoil_report(args):
    with open(os.path.join(args.source, "report.json")) as handle:
        report = json.load(handle)
    report.get("figures", {}).pop("nets_rerouted", None)
    report["checks"]["frozen"]["figures"].pop("nets_rerouted")
    os.makedirs(args.copy, exist_ok=True)
    with open(os.path.join(args.copy, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"{args.copy}/report.json: without nets_rerouted")


# A checks folder whose functional slow-corner flat run ends in a FAIL line.
def spoil_flat(args):
    if os.path.exists(args.copy):
        shutil.rmtree(args.copy)
    shutil.copytree(os.path.join(args.source, "flat"), os.path.join(args.copy, "flat"),
                    ignore=shutil.ignore_patterns("*.spef"))
    shutil.copytree(os.path.join(args.source, "latency"), os.path.join(args.copy, "latency"),
                    ignore=shutil.ignore_patterns("spoiled"))
    path = os.path.join(args.copy, "flat", "func_slow.log")
    with open(path) as handle:
        text = handle.read()
    if "\nFLAT PASS " not in "\n" + text:
        sys.exit(f"{path} has no FLAT PASS line")
    text = re.sub(r"^FLAT PASS (.*)$", r"FLAT FAIL func slow: negative slack: \1", text, flags=re.M)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"{path}: FLAT PASS line turned into a FAIL line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["plan", "def", "report", "flat"])
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--before", help="DEF of release 1.1, for the def fault")
    parser.add_argument("--touched", help="touched.txt of the plan, for the def fault")
    args = parser.parse_args()
    {"plan": spoil_plan, "def": spoil_def, "report": spoil_report, "flat": spoil_flat}[args.fault](args)


if __name__ == "__main__":
    main()
