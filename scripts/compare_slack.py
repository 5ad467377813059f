#!/usr/bin/env python3
"""The flow's slack on the sign-off's worst endpoints, nominal and fitted, against the sign-off."""
import argparse
import os
import sys

CASES = ("nominal", "fitted")
CHECKS = {"slow": "setup", "fast": "hold"}
OVER = 0.1


class CompareError(Exception):
    pass


def read_table(path, columns):
    if not os.path.isfile(path):
        raise CompareError(f"missing {path}")
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or lines[0].split("\t")[:len(columns)] != columns:
        raise CompareError(f"{path}: header not understood")
    return [line.split("\t") for line in lines[1:] if line]


# ENDPOINT SLACK
# Disagreement is the flow's slack less the sign-off's, so a positive figure is slack that the
# flow reads and the sign-off does not.
def disagreement(path, count):
    rows = read_table(path, ["endpoint", "signoff", "flow"])
    if len(rows) != count:
        raise CompareError(f"{path}: {len(rows)} endpoints, expected {count}")
    differences = []
    for row in rows:
        if len(row) != 3:
            raise CompareError(f"{path}: line not understood: {row}")
        differences.append((float(row[2]) - float(row[1]), row[0]))
    worst = max(differences, key=lambda item: abs(item[0]))
    return {
        "worst": worst[0],
        "endpoint": worst[1],
        "mean": sum(value for value, _ in differences) / len(differences),
        "mean_abs": sum(abs(value) for value, _ in differences) / len(differences),
        "over": sum(1 for value, _ in differences if abs(value) > OVER),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the sessions' tables")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--bound", type=float, help="largest worst disagreement of the fitted case, in ns")
    arguments = parser.parse_args()

    failures = []
    print(f"{'level':10} {'corner':6} {'check':6} {'case':8} {'worst':>8} {'mean':>8} {'mean|d|':>8} "
          f"{'>0.1':>5}  endpoint of the worst")
    for level in arguments.levels:
        for corner in arguments.corners:
            for case in CASES:
                figures = disagreement(os.path.join(arguments.out, f"{level}_{corner}_{case}.tsv"), arguments.count)
                print(f"{level:10} {corner:6} {CHECKS[corner]:6} {case:8} {figures['worst']:8.3f} "
                      f"{figures['mean']:8.3f} {figures['mean_abs']:8.3f} {figures['over']:5d}  {figures['endpoint']}")
                if case == "fitted" and arguments.bound is not None and abs(figures["worst"]) > arguments.bound:
                    failures.append(f"{level} {corner}: fitted worst disagreement {figures['worst']:.3f} ns "
                                    f"beyond {arguments.bound} ns at {figures['endpoint']}")

    # HELD AND RESET TREES
    for level in arguments.levels:
        for corner in arguments.corners:
            for case in CASES:
                rows = read_table(os.path.join(arguments.out, f"{level}_{corner}_{case}_trees.tsv"),
                                  ["tree", "constants", "pins", "worst_slew", "pin"])
                kinds = {row[0] for row in rows}
                if not {"reset_path", "reset_longest", "reset_signoff", "signoff_slew"} <= kinds:
                    raise CompareError(f"{level} {corner} {case}: tree table lacks a section")
                print(f"\n{level} {corner} {case}:")
                for row in rows:
                    special = row[0] in ("reset_path", "reset_longest", "reset_signoff", "signoff_slew")
                    if len(row) != (6 if special else 5):
                        raise CompareError(f"{level} {corner} {case}: line not understood: {row}")
                    kind, label, count, first = row[0], row[1], int(row[2]), float(row[3])
                    if kind == "reset_path":
                        print(f"  flow's worst {label} slack {first:.3f} ns at {row[5]}, arrival {float(row[4]):.3f} ns "
                              f"({count} reset tree leaves)")
                    elif kind == "reset_longest":
                        print(f"  flow's longest reset tree path arrives {first:.3f} ns at {row[5]}, {label} slack "
                              f"{float(row[4]):.3f} ns")
                    elif kind == "reset_signoff":
                        print(f"  sign-off's worst {label} slack {first:.3f} ns at {row[5]}, flow {float(row[4]):.3f} ns "
                              f"there ({count} leaves in its table)")
                    elif kind == "signoff_slew":
                        print(f"  sign-off's worst transition in {label} {first:.3f} ns at {row[5]}, "
                              f"flow {float(row[4]):.3f} ns there")
                    else:
                        print(f"  {kind} tree, ports {label}: worst transition {first:.3f} ns at {row[4]} ({count} pins)")

    for failure in failures:
        print(f"FAIL {failure}")
    sessions = len(arguments.levels) * len(arguments.corners) * len(CASES)
    print(f"SLACK COMPARE {'FAIL' if failures else 'PASS'}: {sessions} sessions, {len(failures)} over the bound")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CompareError, ValueError, OSError) as error:
        print(f"SLACK COMPARE FAIL: {error}")
        sys.exit(1)
