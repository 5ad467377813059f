#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    print(f"ARRIVAL FAIL: {message}")
    sys.exit(1)


def read_summary(path):
    groups = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"missing {path}: {error.strerror}")
    if not lines or lines[0].split() != ["design", "corner", "clock", "group", "flops", "min", "mean", "max"]:
        fail(f"{path} has no port latency header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 8:
            fail(f"{path}:{number}: unparsed line: {line}")
        design, corner, clock, group, flops, low, mean, high = fields
        try:
            groups[(corner, clock, group)] = (int(flops), float(mean))
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not groups:
        fail(f"{path} lists no port group")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--bound", type=float, default=0.1)
    args = parser.parse_args()

    reference = read_summary(args.reference)
    release = read_summary(args.release)
    failures = 0
    print(f"{'corner':6} {'clock':8} {'group':15} {'reference':>9} {'release':>9} {'shift':>7}")
    for key in sorted(reference):
        corner, clock, group = key
        if key not in release:
            print(f"FAIL arrival: {corner} {clock} {group} is missing from the release")
            failures += 1
            continue
        shift = release[key][1] - reference[key][1]
        print(f"{corner:6} {clock:8} {group:15} {reference[key][1]:9.3f} {release[key][1]:9.3f} {shift:+7.3f}")
        if abs(shift) > args.bound:
            print(f"FAIL arrival: {corner} {clock} {group} moved by {shift:+.3f} ns, over {args.bound} ns")
            failures += 1
    for key in sorted(set(release) - set(reference)):
        print(f"FAIL arrival: {' '.join(key)} is not in the reference")
        failures += 1
    if failures:
        print(f"ARRIVAL FAIL: {failures} of {len(reference)} port groups")
        sys.exit(1)
    print(f"ARRIVAL PASS: {len(reference)} port groups within {args.bound} ns of the reference")


if __name__ == "__main__":
    main()
