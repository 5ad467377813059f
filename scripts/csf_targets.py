#!/usr/bin/env python3

import argparse
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict

NEW_NET = "new net of the change"
TIE_NET = "tie net that lost spare pins"
GAINED = "existing net that gained the change's load"
HANDED = "existing net that passed a pin to the change"
NEIGHBOUR = "neighbour rerouted by the router"


class Unreadable(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def open_text(path, what):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {what} {path}")
    return open(path)


# DEF
def read_def(path):
    """Cell names, masters and places, and each net's pins and wires."""
    units = None
    cells = {}
    nets = {}
    section = None
    text = []
    with open_text(path, "DEF") as handle:
        for line in handle:
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)(?: \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \))?", line)
                if match and match.group(3) is not None:
                    cells[clean(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
                elif match:
                    cells[clean(match.group(1))] = (match.group(2), None, None)
                elif line.strip():
                    raise Unreadable(f"{path}: COMPONENTS line not understood: {line.strip()[:80]}")
            else:
                text.append(line)
                if line.rstrip().endswith(";"):
                    block = "".join(text)
                    text = []
                    match = re.match(r"\s*- (\S+)", block)
                    if not match:
                        raise Unreadable(f"{path}: NETS entry not understood: {block.strip()[:80]}")
                    head, _, rest = block.partition(" + ")
                    pins = set()
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        pins.add((clean(instance), clean(pin)))
                    routed = rest[rest.find("ROUTED"):] if "ROUTED" in rest else ""
                    wires = sorted(segment.strip().rstrip(";").strip() for segment in re.split(r"\bNEW\b", routed))
                    nets[clean(match.group(1))] = (pins, wires)
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    if not cells:
        raise Unreadable(f"{path}: no COMPONENTS")
    if not nets:
        raise Unreadable(f"{path}: no NETS")
    return units, cells, nets


def read_lef_outputs(paths):
    """Output pins by cell, from the LEF's DIRECTION lines."""
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open_text(path, "LEF") as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
    if not outputs:
        raise Unreadable("no output pin in the LEFs " + " ".join(paths))
    return outputs


# PLAN
def read_plan(csv_path, tcl_path):
    rows = []
    with open_text(csv_path, "plan") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["instance", "cell", "role", "distance_um"]:
            raise Unreadable(f"{csv_path}: header {reader.fieldnames} not understood")
        for row in reader:
            try:
                row["distance_um"] = float(row["distance_um"])
            except ValueError:
                raise Unreadable(f"{csv_path}: distance not a number in {row}")
            rows.append(row)
    created = set()
    edits = []
    flops = None
    with open_text(tcl_path, "plan") as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"csf_net \{?([^{}\s]+)\}?", line)
            if match:
                created.add(match.group(1))
                continue
            match = re.fullmatch(r"csf_connect \{([^}]+)\} (\S+) \{([^}]+)\}", line)
            if match:
                edits.append((match.group(1), match.group(2), match.group(3)))
                continue
            match = re.fullmatch(r"set csf_flops \{([^}]*)\}", line)
            if match:
                flops = match.group(1).split()
                continue
            raise Unreadable(f"{tcl_path}: line not understood: {line[:80]}")
    if not rows or not edits or flops is None:
        raise Unreadable(f"the plan in {csv_path} and {tcl_path} is incomplete")
    return rows, created, edits, flops


def read_spares(path):
    spares = {}
    with open_text(path, "spares list") as handle:
        reader = csv.DictReader(handle)
        if not reader.fieldnames or not {"instance", "cell"} <= set(reader.fieldnames):
            raise Unreadable(f"{path}: header {reader.fieldnames} not understood")
        for row in reader:
            spares[row["instance"]] = row["cell"]
    if not spares:
        raise Unreadable(f"{path}: no spare")
    return spares


# TARGET: SPARES
def check_spares(args, design):
    rows, _, edits, flops = read_plan(args.plan_csv, args.plan_tcl)
    spares = read_spares(args.spares)
    units, cells, nets = design["after"]
    outputs = design["outputs"]
    problems = []

    used = [row for row in rows if not row["role"].endswith(" chain host")]
    twice = [name for name, count in Counter(row["instance"] for row in used).items() if count > 1]
    if twice:
        problems.append(f"{len(twice)} spares used twice, such as {', '.join(sorted(twice)[:3])}")
    foreign = [row["instance"] for row in used if row["instance"] not in spares]
    if foreign:
        problems.append(f"{len(foreign)} cells used that are not 1.1 spares, such as {', '.join(foreign[:3])}")
    recast = [row["instance"] for row in used if row["instance"] in spares and spares[row["instance"]] != row["cell"]]
    if recast:
        problems.append(f"{len(recast)} spares used as another cell, such as {', '.join(recast[:3])}")

    # The plan's edits and its flop list must agree with its table.
    used_names = {row["instance"] for row in used}
    driven = {instance for instance, pin, _ in edits
              if pin in outputs.get(cells.get(instance, ("",))[0], ())}
    undeclared = sorted(driven - used_names)
    if undeclared:
        problems.append(f"the plan drives nets from {len(undeclared)} cells missing from plan.csv, such as "
                        f"{', '.join(undeclared[:3])}")
    flop_rows = [row["instance"] for row in used if row["cell"] == args.flop_cell]
    if sorted(flops) != sorted(flop_rows):
        problems.append(f"csf_flops of plan.tcl ({len(flops)}) differ from the flops of plan.csv ({len(flop_rows)})")
    unedited = sorted(used_names - {instance for instance, _, _ in edits})
    if unedited:
        problems.append(f"{len(unedited)} spares of plan.csv have no edit in plan.tcl, such as {', '.join(unedited[:3])}")

    # COUNTS BY CELL
    placed = Counter(spares.values())
    taken = Counter(row["cell"] for row in used)
    print(f"{'cell':<18} {'placed':>6} {'used':>5}")
    for cell in sorted(set(placed) | set(taken)):
        print(f"{cell:<18} {placed[cell]:>6} {taken[cell]:>5}")
    print(f"{'all':<18} {sum(placed.values()):>6} {sum(taken.values()):>5}")

    # DISTANCES
    # The farthest pin that a used spare reads (the net's driver) or drives (each load), between
    # cell origins in the 1.2 DEF. A pin still on the spare's own tie net is left out.
    pins_of = defaultdict(list)
    for net, (pins, _) in nets.items():
        for instance, pin in pins:
            pins_of[instance].append((pin, net))
    table = []
    for row in used:
        name = row["instance"]
        if name not in cells or cells[name][1] is None:
            problems.append(f"used spare {name} is not placed in the 1.2 DEF")
            continue
        _, x, y = cells[name]
        farthest = (0.0, "")
        for pin, net in pins_of[name]:
            if net == f"{name}_low":
                continue
            mine_out = pin in outputs.get(cells[name][0], ())
            for other, other_pin in nets[net][0]:
                if other in (name, "PIN") or other not in cells or cells[other][1] is None:
                    continue
                other_out = other_pin in outputs.get(cells[other][0], ())
                if mine_out or other_out:
                    span = (abs(cells[other][1] - x) + abs(cells[other][2] - y)) / units
                    if span > farthest[0]:
                        farthest = (span, f"{other}/{other_pin} on {net}")
        table.append([name, row["cell"], row["role"], f"{row['distance_um']:.1f}", f"{farthest[0]:.1f}", farthest[1]])
    os.makedirs(os.path.dirname(os.path.abspath(args.spares_csv)), exist_ok=True)
    with open(args.spares_csv, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "cell", "role", "planner_um", "farthest_pin_um", "farthest_pin"])
        writer.writerows(table)
    table.sort(key=lambda item: -float(item[4]))
    print("farthest pins of the used spares, um between cell origins (all in " + args.spares_csv + "):")
    for item in table[:8]:
        print(f"  {item[0]:<20} {item[2]:<12} planner {item[3]:>6}  farthest {item[4]:>6}  {item[5]}")
    planner = max((row["distance_um"] for row in used), default=0.0)
    farthest = float(table[0][4]) if table else 0.0
    summary = (f"{len(used)} spares used of {len(spares)} placed; the planner's distance at most {planner:.1f} um, "
               f"the farthest pin {farthest:.1f} um")
    return problems, summary


# TARGET: NETS
def check_nets(args, design):
    _, created, edits, _ = read_plan(args.plan_csv, args.plan_tcl)
    _, cells_before, before = design["before"]
    _, _, after = design["after"]
    moved_to = {(instance, pin): net for instance, pin, net in edits}
    problems = []
    reasons = {}
    stray = []
    kept = 0
    for name in sorted(set(before) | set(after)):
        if name not in after:
            stray.append((name, "net removed"))
            continue
        if name not in before:
            if name in created:
                reasons[name] = NEW_NET
            else:
                stray.append((name, "new net that the plan does not create"))
            continue
        pins_before, wires_before = before[name]
        pins_after, wires_after = after[name]
        gained = pins_after - pins_before
        lost = pins_before - pins_after
        unplanned = [pin for pin in gained if moved_to.get(pin) != name] + \
                    [pin for pin in lost if pin not in moved_to or moved_to[pin] == name]
        if unplanned:
            problems.append(f"net {name} has pins changed that the plan does not move: {sorted(unplanned)[:3]}")
        if wires_before == wires_after:
            if gained or lost:
                kept += 1
            continue
        if not gained and not lost:
            stray.append((name, NEIGHBOUR))
        elif not gained:
            tie = name.endswith("_low") and all(instance.startswith("spare_") for instance, _ in pins_before)
            reasons[name] = TIE_NET if tie else HANDED
        elif not lost:
            reasons[name] = GAINED
        else:
            reasons[name] = HANDED
    os.makedirs(os.path.dirname(os.path.abspath(args.nets_csv)), exist_ok=True)
    with open(args.nets_csv, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["net", "reason", "fails"])
        for name, reason in sorted(reasons.items()):
            writer.writerow([name, reason, "no"])
        for name, reason in stray:
            writer.writerow([name, reason, "yes"])
    counts = Counter(reasons.values())
    for reason in (NEW_NET, TIE_NET, GAINED, HANDED):
        print(f"{counts[reason]:5d}  {reason}")
    print(f"{len(stray):5d}  other, which fail")
    print(f"{kept:5d}  nets whose pins the plan changed and whose wires are as in 1.1, not counted as rerouted")
    for name, reason in stray[:10]:
        print(f"  {name}: {reason}")
    if stray:
        problems.append(f"{len(stray)} nets rerouted or changed outside the plan, such as "
                        + ", ".join(f"{name} ({reason})" for name, reason in stray[:3]))
    rerouted = len(reasons) + len(stray)

    # The sign-off's own count, from its frozen check.
    figure = read_figure(args.signoff_report)
    print(f"nets rerouted: {rerouted} here, {figure} in the sign-off's frozen check")
    if figure is None:
        problems.append(f"{args.signoff_report}/report.json has no nets_rerouted figure of the frozen check")
    elif figure != rerouted:
        problems.append(f"{rerouted} nets rerouted here, {figure} in the sign-off's frozen check")
    summary = f"{rerouted} nets rerouted ({len(reasons)} with a reason of the change), the sign-off's figure {figure}"
    return problems, summary


def read_figure(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open_text(path, "sign-off report") as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    figure = report.get("checks", {}).get("frozen", {}).get("figures", {}).get("nets_rerouted", {})
    value = figure.get("value") if isinstance(figure, dict) else None
    return value if isinstance(value, int) else None


# TARGET: TIMING
FLAT_LINE = re.compile(r"FLAT PASS flat (\S+)\s+(\S+)\s+setup WNS\s+(-?[\d.]+) ns\s+hold WNS\s+(-?[\d.]+) ns"
                       r"\s+unloaded drivers (\d+)$")
LATENCY_HEADER = "design corner clock group flops min mean max".split()


def read_flat(folder, run):
    path = os.path.join(folder, "flat", f"{run}.log")
    with open_text(path, "flat-timing log") as handle:
        lines = [line.rstrip("\n") for line in handle if line.startswith("FLAT ")]
    if len(lines) != 1:
        raise Unreadable(f"{path}: {len(lines)} FLAT lines, one expected")
    if lines[0].startswith("FLAT FAIL"):
        return None, f"{path}: {lines[0]}"
    match = FLAT_LINE.fullmatch(lines[0])
    if not match:
        raise Unreadable(f"{path}: FLAT line not understood: {lines[0]}")
    return (float(match.group(3)), float(match.group(4))), None


def read_latency(folder):
    path = os.path.join(folder, "latency", "summary.txt")
    rows = {}
    with open_text(path, "port-latency summary") as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0] != LATENCY_HEADER:
        raise Unreadable(f"{path}: header not understood")
    failed = []
    for words in lines[1:]:
        if any("FAIL" in word for word in words):
            failed.append(f"{path}: {' '.join(words)}")
            continue
        if len(words) != len(LATENCY_HEADER):
            raise Unreadable(f"{path}: line not understood: {' '.join(words)}")
        try:
            rows[tuple(words[1:4])] = (int(words[4]), float(words[5]), float(words[6]), float(words[7]))
        except ValueError:
            raise Unreadable(f"{path}: line not understood: {' '.join(words)}")
    if not rows and not failed:
        raise Unreadable(f"{path}: no rows")
    return rows, failed


def check_timing(args, design):
    problems = []
    print(f"{'flat run':<11} {'setup 1.1':>9} {'setup 1.2':>9} {'change':>7}   {'hold 1.1':>8} {'hold 1.2':>8} {'change':>7}")
    worst = {}
    for run in args.flat_runs:
        old, old_fail = read_flat(args.before_checks, run)
        new, new_fail = read_flat(args.after_checks, run)
        for failure in (old_fail, new_fail):
            if failure:
                problems.append(failure)
        if old and new:
            print(f"{run:<11} {old[0]:9.3f} {new[0]:9.3f} {new[0] - old[0]:+7.3f}   "
                  f"{old[1]:8.3f} {new[1]:8.3f} {new[1] - old[1]:+7.3f}")
            worst[run] = new
    old_rows, old_failed = read_latency(args.before_checks)
    new_rows, new_failed = read_latency(args.after_checks)
    problems += old_failed + new_failed
    print(f"{'corner':<6} {'clock':<8} {'group':<14} {'n 1.1':>5} {'n 1.2':>5} {'mean 1.1':>8} {'mean 1.2':>8} "
          f"{'max 1.1':>8} {'max 1.2':>8} {'change':>7}")
    for key in sorted(set(old_rows) | set(new_rows)):
        if key not in old_rows or key not in new_rows:
            problems.append(f"port-latency row {' '.join(key)} only in {'1.2' if key in new_rows else '1.1'}")
            continue
        old, new = old_rows[key], new_rows[key]
        print(f"{key[0]:<6} {key[1]:<8} {key[2]:<14} {old[0]:>5} {new[0]:>5} {old[2]:8.3f} {new[2]:8.3f} "
              f"{old[3]:8.3f} {new[3]:8.3f} {new[3] - old[3]:+7.3f}")
    setup = min((value[0] for value in worst.values()), default=float("nan"))
    hold = min((value[1] for value in worst.values()), default=float("nan"))
    summary = (f"{len(worst)} flat runs and {len(new_rows)} port-latency rows of 1.2 read; worst setup {setup:.3f} ns, "
               f"worst hold {hold:.3f} ns")
    return problems, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before-def", required=True, help="DEF of release 1.1")
    parser.add_argument("--after-def", required=True, help="DEF of release 1.2")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--plan-csv", required=True)
    parser.add_argument("--plan-tcl", required=True)
    parser.add_argument("--spares", required=True, help="spares list of release 1.1")
    parser.add_argument("--flop-cell", default="sg13g2_sdfrbp_1")
    parser.add_argument("--signoff-report", required=True, help="output folder of the sign-off of release 1.2, with its report.json")
    parser.add_argument("--before-checks", required=True, help="folder of the project's checks of release 1.1")
    parser.add_argument("--after-checks", required=True, help="folder of the project's checks of release 1.2")
    parser.add_argument("--flat-runs", nargs="+", required=True)
    parser.add_argument("--spares-csv", required=True)
    parser.add_argument("--nets-csv", required=True)
    args = parser.parse_args()

    design = {}
    results = []
    unreadable = False
    for name, target in (("spares", check_spares), ("nets", check_nets), ("timing", check_timing)):
        print(f"{name.upper()}")
        try:
            if not design:
                design["before"] = read_def(args.before_def)
                design["after"] = read_def(args.after_def)
                design["outputs"] = read_lef_outputs(args.lef)
            problems, summary = target(args, design)
        except Unreadable as error:
            unreadable = True
            problems, summary = [f"cannot read: {error}"], ""
        if problems:
            for problem in problems:
                print(f"FAIL {name}: {problem}")
            results.append((name, False))
        else:
            print(f"PASS {name}: {summary}")
            results.append((name, True))
        print()
    failed = [name for name, passed in results if not passed]
    if failed:
        print(f"CSF TARGETS FAIL: {len(failed)} of {len(results)} targets failed ({', '.join(failed)})")
        sys.exit(2 if unreadable else 1)
    print(f"CSF TARGETS PASS: {len(results)} of {len(results)} targets")


if __name__ == "__main__":
    main()
