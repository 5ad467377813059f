#!/usr/bin/env python3
"""Marks the spare cells that the release 1.2 change uses in the release 1.1 spares list."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True, help="release 1.1 spares list")
    parser.add_argument("--plan", help="the change's plan.csv; without it no spare is used")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.spares, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "instance" not in rows[0]:
        sys.exit(f"{args.spares}: no spares listed")

    # The plan also lists each chained flop that a spare flop is put in front of.
    used = {}
    if args.plan:
        with open(args.plan, newline="") as handle:
            for row in csv.DictReader(handle):
                if row["role"].endswith(" chain host"):
                    continue
                if row["instance"] in used:
                    sys.exit(f"{args.plan}: {row['instance']} is used twice")
                used[row["instance"]] = row["role"]
    listed = {row["instance"] for row in rows}
    unknown = sorted(set(used) - listed)
    if unknown:
        sys.exit(f"the plan uses {len(unknown)} cells that are not spares, such as {unknown[:3]}")

    # A used spare's inputs column keeps the tie nets of release 1.1, which the change cut.
    fields = list(rows[0].keys()) + ["used_by"]
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            row["used_by"] = used.get(row["instance"], "")
            writer.writerow(row)
    print(f"spares: {len(rows)}, used by release 1.2: {len(used)}")


if __name__ == "__main__":
    main()
