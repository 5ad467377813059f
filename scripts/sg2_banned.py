#!/usr/bin/env python3
"""Banned-cell count of speed grade 2: no banned cell may stand in any DEF, netlist or view given.

Grade 2 is laid out on the requalified kit from its first synthesis on, so every count must be
0. DEFs are read by their COMPONENTS section, netlists (.v) by their instances, and every other
view (LEF, Liberty, SDC) by the banned cells' names in its text. A file that is missing or
cannot be read stops the check with FAIL.
"""
import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_targets import BANNED, Failures, Unreadable, banned_in_views, inventory, read_def  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", nargs="*", default=[])
    parser.add_argument("--views", nargs="*", default=[], help="netlists (.v) and other views")
    arguments = parser.parse_args()
    if not arguments.defs and not arguments.views:
        print("FAIL read: no file given")
        print("BANNED COUNT FAIL: the check could not run")
        return 1
    failures = Failures()
    try:
        for path in arguments.defs:
            components = read_def(path)
            found = Counter(component["master"] for component in components.values() if component["master"] in BANNED)
            failures.check("banned", not found, f"the DEF {path} ({len(components)} components) holds {inventory(found)}")
        banned_in_views(arguments.views, failures)
    except Unreadable as problem:
        print(f"FAIL read: {problem}")
        print("BANNED COUNT FAIL: the check could not run")
        return 1
    files = len(arguments.defs) + len(arguments.views)
    print(f"BANNED COUNT {'PASS' if failures.count == 0 else 'FAIL'}: {failures.count} of {files} files hold a banned cell")
    return 0 if failures.count == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
