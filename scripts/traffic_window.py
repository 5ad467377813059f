#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib


def fail(message):
    print(f"TRAFFIC WINDOW FAIL: {message}")
    sys.exit(1)


def read_log(path):
    try:
        text = open(path).read()
    except OSError:
        fail(f"missing file {path}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{path} has no BENCH PASS")
    windows = {}
    for lane, start, end in re.findall(r"^TRAFFIC lane (\d) from ([0-9.]+) to ([0-9.]+) words \d+$", text, re.M):
        windows[f"lane{lane}"] = (float(start), float(end))
    top = re.search(r"^TRAFFIC top from ([0-9.]+) to ([0-9.]+)$", text, re.M)
    clock = re.search(r"^TRAFFIC clock ([0-9.]+) edges (\d+) ", text, re.M)
    if len(windows) != 4 or not top or not clock:
        fail(f"{path} lacks the monitor's lane, top or clock lines")
    windows["top"] = (float(top.group(1)), float(top.group(2)))
    return windows, float(clock.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--period", type=float, required=True, help="the period that the bench was asked for")
    parser.add_argument("--slice", dest="slices", action="append", default=[], help="a slice's window configuration")
    parser.add_argument("--top", dest="tops", action="append", default=[], help="a top's window configuration")
    arguments = parser.parse_args()
    windows, period = read_log(arguments.log)

    # The bench's clock toggles on whole picoseconds, so a period may be 1 ps longer than asked.
    if abs(period - arguments.period) > 0.0015:
        fail(f"{arguments.log}: the clock ran at {period} ns, not {arguments.period} ns")

    failed = 0
    for config, window in [(path, windows["lane0"]) for path in arguments.slices] + \
                          [(path, windows["top"]) for path in arguments.tops]:
        try:
            power = tomllib.load(open(config, "rb")).get("power", {})
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"{config}: {error}")
        stated = (power.get("from_ns"), power.get("to_ns"))
        if stated != window:
            print(f"FAIL {config}: window {stated[0]} to {stated[1]} ns, simulated {window[0]} to {window[1]} ns")
            failed += 1
        else:
            print(f"pass {config}: {window[0]} to {window[1]} ns")
    if not arguments.slices and not arguments.tops:
        fail("no configuration to compare")
    if failed:
        fail(f"{failed} configurations differ from the simulated window")
    print("TRAFFIC WINDOW PASS")


if __name__ == "__main__":
    main()
