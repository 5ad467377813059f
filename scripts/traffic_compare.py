#!/usr/bin/env python3
import argparse
import json
import os
import sys


def fail(message):
    print(f"TRAFFIC FAIL: {message}")
    sys.exit(1)


def figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as source:
            found = json.load(source)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no figures in {path}: {error}")
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        if name not in found:
            fail(f"{path} has no {name}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", nargs=2, required=True, metavar=("REFERENCE", "RELEASE"))
    parser.add_argument("--top", nargs=2, required=True, metavar=("REFERENCE", "RELEASE"))
    parser.add_argument("--names", nargs=2, default=["reference", "release"])
    args = parser.parse_args()

    rows = []
    for index, name in enumerate(args.names):
        slice_run = figures(args.slice[index])
        top_run = figures(args.top[index])
        # The top's window run counts each slice with power.macro_mw, which must be the slice's
        # own window figure; the two counter SRAMs add a few microwatts.
        slices = top_run["macro_power_mw"]
        if abs(slices - 4 * slice_run["power_mw"]) > 0.05:
            fail(f"{name}: the top counts its slices at {slices:.4f} mW, not 4 x {slice_run['power_mw']:.4f} mW")
        if abs(top_run["workload_ns"] - slice_run["workload_ns"]) > 0.001:
            fail(f"{name}: the top's window ({top_run['workload_ns']} ns) is not the slice's ({slice_run['workload_ns']} ns)")
        rows.append((name, slice_run["power_mw"], top_run["power_mw"], slice_run["workload_ns"]))

    print(f"{'release':12} {'window ns':>10} {'slice mW':>9} {'block mW':>9}")
    for name, slice_power, block_power, window in rows:
        print(f"{name:12} {window:10.3f} {slice_power:9.3f} {block_power:9.3f}")
    misses = []
    for label, column in (("slice", 1), ("block", 2)):
        if rows[1][column] > rows[0][column]:
            misses.append(f"{label} {rows[1][column]:.3f} mW over {rows[0][column]:.3f} mW")
    if misses:
        fail(f"{args.names[1]} draws more than {args.names[0]} over the window: " + ", ".join(misses))
    print(f"TRAFFIC PASS: {args.names[1]} draws at most {args.names[0]}'s power over the window, slice and block")


if __name__ == "__main__":
    main()
