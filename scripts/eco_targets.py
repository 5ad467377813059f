#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import Counter

# TARGETS
BANNED = ("sg13g2_mux2_1", "sg13g2_mux4_1", "sg13g2_xor2_1", "sg13g2_xnor2_1", "sg13g2_dlygate4sd3_1")
LEFT_OUT = (("fill", "sg13g2_fill_"), ("decap", "sg13g2_decap_"), ("antenna", "sg13g2_antennanp"))
UNCHANGED_LIMIT = 95.0          # percent of the frozen instances without a banned cell
SLICE_COPIES = 4

# NAMES
REPAIR_NAME = re.compile(r"^(rebuffer|fanout|hold|input|output|remap|load_slew|max_cap|split|wire|clkbuf_)\d")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
SPARE_NAME = re.compile(r"^spare_")      # spare cells and their ties, added after the repair
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
BANNED_WORD = re.compile(r"\b(" + "|".join(BANNED) + r")\b")


class Unreadable(Exception):
    pass


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, group, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {group}: {text}")
        if not passed:
            self.count += 1


def plain(name):
    return name.replace("\\", "")


def read_text(path, what):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {what} {path}")
    with open(path) as handle:
        return handle.read()


# DEF
COMPONENT = re.compile(
    r"- (?P<name>\S+) (?P<master>\S+)"
    r"(?: \+ SOURCE (?P<source>NETLIST|DIST|USER|TIMING))?"
    r"(?: \+ (?P<status>PLACED|FIXED|COVER|FIRM) \( (?P<x>-?\d+) (?P<y>-?\d+) \) (?P<orient>F?[NSEW])"
    r"| \+ (?P<unplaced>UNPLACED))? ;")


def read_def(path):
    text = read_text(path, "DEF")
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))

    # An entry can run over several lines, and it must match the pattern whole.
    components = {}
    entry = []
    for line in section.group(2).splitlines():
        if not line.strip():
            continue
        entry.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        statement = " ".join(" ".join(entry).split())
        entry = []
        match = COMPONENT.fullmatch(statement)
        if not match:
            raise Unreadable(f"{path}: unparsed COMPONENTS line: {statement[:120]}")
        name = plain(match.group("name"))
        if name in components:
            raise Unreadable(f"{path}: component {name} given twice")
        placed = match.group("status") is not None
        components[name] = {
            "master": match.group("master"),
            "source": match.group("source"),
            "location": (int(match.group("x")), int(match.group("y"))) if placed else None,
            "orient": match.group("orient"),
        }
    if entry:
        raise Unreadable(f"{path}: unterminated COMPONENTS line: {' '.join(entry)[:120]}")
    if not components:
        raise Unreadable(f"{path}: the COMPONENTS section is empty")
    if len(components) != declared:
        raise Unreadable(f"{path}: COMPONENTS declares {declared} entries, {len(components)} read")
    return components


# LEF
def read_directions(paths):
    directions = {}
    blocks = set()
    for path in paths:
        text = read_text(path, "LEF")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            macro, body = match.group(1), match.group(2)
            if re.search(r"^\s*CLASS BLOCK", body, re.M):
                blocks.add(macro)
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                if direction:
                    directions[(macro, re.sub(r"\[\d+\]$", "", pin.group(1)))] = direction.group(1)
    if not directions:
        raise Unreadable("no pin directions in the LEF files given")
    return directions, blocks


# VERILOG
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},.;:=]))")


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    result = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}: unreadable text at byte {position}: {text[position:position + 60]!r}")
        escaped, word, number, mark = match.groups()
        if escaped:
            result.append(("name", escaped[1:]))
        elif word:
            result.append(("name", word))
        elif number:
            result.append(("number", number))
        else:
            result.append(("mark", mark))
        position = match.end()
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}      # name: (cell, [(pin, [nets])])
        self.assigns = []


class Statement:
    def __init__(self, items, path):
        self.items = items
        self.position = 0
        self.path = path

    def next_is(self, value):
        return self.position < len(self.items) and self.items[self.position] == ("mark", value)

    def next_kind(self):
        return self.items[self.position][0] if self.position < len(self.items) else None

    def take(self, value=None, kind=None):
        if self.position >= len(self.items):
            raise Unreadable(f"{self.path}: statement ends early: {self.show()}")
        item_kind, text = self.items[self.position]
        if (value is not None and text != value) or (kind is not None and item_kind != kind):
            raise Unreadable(f"{self.path}: unparsed statement: {self.show()}")
        self.position += 1
        return text

    def done(self):
        return self.position >= len(self.items)

    def show(self):
        return " ".join(text for _, text in self.items)[:160]


def read_range(statement):
    if not statement.next_is("["):
        return None
    statement.take("[")
    high = int(statement.take(kind="number"))
    if not statement.next_is(":"):
        statement.take("]")
        return high, high
    statement.take(":")
    low = int(statement.take(kind="number"))
    statement.take("]")
    return high, low


def bits(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_expression(statement, module):
    if statement.next_is("{"):
        statement.take("{")
        nets = []
        while True:
            nets.extend(read_expression(statement, module))
            if statement.next_is("}"):
                statement.take("}")
                return nets
            statement.take(",")
    if statement.next_kind() == "number":
        statement.take()
        return []
    name = statement.take(kind="name")
    span = read_range(statement)
    return bits(name, span if span is not None else module.ranges.get(name))


def read_statement(statement, module):
    head = statement.take(kind="name")
    if head in ("input", "output", "inout", "wire"):
        span = read_range(statement)
        while True:
            name = statement.take(kind="name")
            if span is not None:
                module.ranges[name] = span
            if head == "input":
                module.inputs.extend(bits(name, span))
            elif head != "wire":
                module.outputs.extend(bits(name, span))
            if statement.done():
                return
            statement.take(",")
    if head == "assign":
        target = read_expression(statement, module)
        statement.take("=")
        source = read_expression(statement, module)
        if not statement.done() or (source and len(source) != len(target)):
            raise Unreadable(f"{statement.path}: unparsed statement: {statement.show()}")
        module.assigns.extend(zip(target, source))
        return
    name = statement.take(kind="name")
    statement.take("(")
    connections = []
    while not statement.next_is(")"):
        statement.take(".")
        pin = statement.take(kind="name")
        statement.take("(")
        nets = [] if statement.next_is(")") else read_expression(statement, module)
        statement.take(")")
        connections.append((pin, nets))
        if not statement.next_is(")"):
            statement.take(",")
    statement.take(")")
    if not statement.done():
        raise Unreadable(f"{statement.path}: unparsed statement: {statement.show()}")
    if name in module.instances:
        raise Unreadable(f"{statement.path}: instance {name} given twice")
    module.instances[name] = (head, connections)


def read_netlist(path):
    modules = {}
    module = None
    pending = []
    for item in tokens(read_text(path, "netlist"), path):
        if not pending and item == ("name", "endmodule"):
            if module is None:
                raise Unreadable(f"{path}: endmodule without a module")
            module = None
            continue
        if item != ("mark", ";"):
            pending.append(item)
            continue
        statement = Statement(pending, path)
        pending = []
        if statement.done():
            continue
        if statement.items[0] == ("name", "module"):
            statement.take()
            module = Module(statement.take(kind="name"))
            modules[module.name] = module
        elif module is None:
            raise Unreadable(f"{path}: statement outside a module: {statement.show()}")
        else:
            read_statement(statement, module)
    if pending or module is not None:
        raise Unreadable(f"{path}: the netlist ends inside a statement or module")
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


# CONNECTIVITY
class Graph:
    def __init__(self, module, directions, blocks):
        self.cells = {name: cell for name, (cell, _) in module.instances.items()}
        self.blocks = blocks
        alias = {}

        def root(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for target, source in module.assigns:
            alias[root(target)] = root(source)
        self.outputs = {name: set() for name in module.instances}
        self.inputs = {name: set() for name in module.instances}
        self.drivers = {}
        self.loads = {}
        for port in module.inputs:
            self.drivers.setdefault(root(port), set()).add(None)
        for port in module.outputs:
            self.loads.setdefault(root(port), set()).add(None)
        for name, (cell, connections) in module.instances.items():
            for pin, nets in connections:
                direction = directions.get((cell, pin))
                if direction is None:
                    raise Unreadable(f"no direction for pin {pin} of {cell} ({name}) in the LEF files")
                for net in map(root, nets):
                    if direction == "OUTPUT":
                        self.outputs[name].add(net)
                        self.drivers.setdefault(net, set()).add(name)
                    else:
                        self.inputs[name].add(net)
                        self.loads.setdefault(net, set()).add(name)

    def anchor(self, name):
        cell = self.cells[name]
        return bool(SEQUENTIAL.match(cell)) or cell in self.blocks

    def nearest_anchors(self, start, pins, neighbours):
        seen = {start}
        frontier = [start]
        while frontier:
            reached = Counter()
            following = []
            for name in frontier:
                for net in pins[name]:
                    for other in neighbours.get(net, ()):
                        if other is None or other in seen:
                            continue
                        seen.add(other)
                        if self.anchor(other):
                            reached[other] += 1
                        else:
                            following.append(other)
            if reached:
                return list(reached)
            frontier = following
        return []


# UNITS
# A unit is the instance path of a register with its generate scopes dropped
# (g_fifo[2].u_fifo is u_fifo). A wrapper that holds no register of its own, such as
# u_front or u_back, is split into its sub-units, and no unit is deeper than two levels.
# A macro at the top level (a slice copy) is a unit of its own.
def hierarchy(name):
    return tuple(part for part in name.split(".")[:-1] if part.startswith("u_"))


def unit_namer(anchors, blocks_by_name, level):
    own = {hierarchy(name) for name in anchors}

    def unit(name):
        path = hierarchy(name)
        if not path:
            return name if name in blocks_by_name else level
        if path[:1] in own or len(path) == 1:
            return path[0]
        return ".".join(path[:2])
    return unit


# Each banned cell goes to the unit that holds most of the nearest registers and macros in
# its fan-out cone, searched level by level through combinational cells and buffers. A cell
# whose fan-out reaches only output ports takes the nearest ones of its fan-in cone, and a
# cell that reaches no register either way (port to port) is put under 'ports'.
def attribute(graph, name, unit):
    for way, pins, neighbours in (("fan-out", graph.outputs, graph.loads), ("fan-in", graph.inputs, graph.drivers)):
        reached = graph.nearest_anchors(name, pins, neighbours)
        if reached:
            votes = Counter(unit(anchor) for anchor in reached)
            best = max(sorted(votes), key=lambda candidate: votes[candidate])
            groups = Counter(register_group(anchor) for anchor in reached if unit(anchor) == best)
            return best, way, max(sorted(groups), key=lambda candidate: groups[candidate])
    return "ports", "ports", "ports"


def register_group(name):
    return re.sub(r"\[\d+\]|\$_\w+$", "", name)


# COUNT
def origin(component):
    return "repair" if component["source"] == "TIMING" or REPAIR_NAME.match(component["name"]) else "synthesis"


def count(arguments):
    components = read_def(arguments.def_path)
    modules = read_netlist(arguments.netlist)
    if arguments.level not in modules:
        raise Unreadable(f"{arguments.netlist} has no module {arguments.level}")
    module = modules[arguments.level]
    directions, blocks = read_directions(arguments.lef)
    graph = Graph(module, directions, blocks)

    print(f"BANNED CELLS {arguments.level}")
    print(f"read {arguments.def_path} ({len(components)} components)")
    print(f"read {arguments.netlist} ({len(module.instances)} instances)")
    banned = {name: dict(component, name=name) for name, component in components.items()
              if component["master"] in BANNED}
    listed = {name: cell for name, cell in graph.cells.items() if cell in BANNED}
    failures = Failures()

    # DEF against netlist
    missing = sorted(set(banned) - set(listed))
    extra = sorted(set(listed) - set(banned))
    differing = sorted(name for name in set(banned) & set(listed) if banned[name]["master"] != listed[name])
    failures.check("read", not (missing or extra or differing),
                   f"{len(banned)} banned instances in the DEF, {len(listed)} in the netlist, "
                   f"{len(missing)} only in the DEF, {len(extra)} only in the netlist, {len(differing)} with another cell")

    # Mark against name
    disagree = [name for name, component in banned.items()
                if (component["source"] == "TIMING") != bool(REPAIR_NAME.match(name))
                or (component["source"] != "TIMING" and not SYNTHESIS_NAME.match(name))]
    failures.check("read", not disagree,
                   f"{len(disagree)} banned instances whose SOURCE mark and name disagree"
                   + (f", such as {disagree[0]}" if disagree else ""))

    anchors = [name for name in graph.cells if graph.anchor(name)]
    unit = unit_namer(anchors, {name for name in graph.cells if graph.cells[name] in blocks}, arguments.level)
    rows = Counter()
    ways = Counter()
    groups = Counter()
    repair_kinds = Counter()
    for name in sorted(banned):
        where, way, group = attribute(graph, name, unit) if name in graph.cells else ("not in netlist", "none", "")
        rows[(banned[name]["master"], where, origin(banned[name]))] += 1
        ways[way] += 1
        groups[(where, group, banned[name]["master"])] += 1
        if origin(banned[name]) == "repair":
            kind = re.match(r"^([a-z_]+?)_?\d", name)
            repair_kinds[(banned[name]["master"], kind.group(1) if kind else name)] += 1
    report(arguments, rows, ways, repair_kinds)
    if arguments.by_register:
        report_groups(groups)
    print()
    print(f"BANNED CELLS {'PASS' if failures.count == 0 else 'FAIL'} {arguments.level}")
    return failures.count == 0


def report(arguments, rows, ways, repair_kinds):
    print()
    print(f"{'cell':24s} {'total':>7s} {'synthesis':>10s} {'repair':>7s}")
    for cell in BANNED:
        synthesis = sum(value for (master, _, source), value in rows.items() if master == cell and source == "synthesis")
        repair = sum(value for (master, _, source), value in rows.items() if master == cell and source == "repair")
        print(f"{cell:24s} {synthesis + repair:7d} {synthesis:10d} {repair:7d}")
    repair = sum(value for (_, _, source), value in rows.items() if source == "repair")
    total = sum(rows.values())
    share = 100.0 * repair / total if total else 0.0
    print(f"{'all':24s} {total:7d} {total - repair:10d} {repair:7d}   repair {share:.1f}%")
    print()

    short = [cell.replace("sg13g2_", "") for cell in BANNED]
    units = sorted({where for _, where, _ in rows})
    print(f"{'unit':28s} " + " ".join(f"{name:>14s}" for name in short) + f" {'all':>6s} {'repair':>7s}")
    for where in units:
        counts = [sum(value for (master, place, _), value in rows.items() if master == cell and place == where)
                  for cell in BANNED]
        repaired = sum(value for (_, place, source), value in rows.items() if place == where and source == "repair")
        print(f"{where:28s} " + " ".join(f"{value:14d}" for value in counts) + f" {sum(counts):6d} {repaired:7d}")
    print()
    print("units by " + ", ".join(f"{way} {ways[way]}" for way in ("fan-out", "fan-in", "ports", "none") if ways[way]))
    print("repair cells by name: " + ", ".join(
        f"{kind} {cell.replace('sg13g2_', '')} {value}" for (cell, kind), value in sorted(repair_kinds.items())))

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "cell", "unit", "origin", "instances"])
            for (cell, where, source), value in sorted(rows.items()):
                writer.writerow([arguments.level, cell, where, source, value])


def report_groups(groups):
    print()
    short = [cell.replace("sg13g2_", "") for cell in BANNED]
    print(f"{'nearest registers':64s} " + " ".join(f"{name:>14s}" for name in short))
    names = sorted({(where, group) for where, group, _ in groups},
                   key=lambda key: (key[0], -sum(groups[(key[0], key[1], cell)] for cell in BANNED), key[1]))
    for where, group in names:
        print(f"{group:64s} " + " ".join(f"{groups[(where, group, cell)]:14d}" for cell in BANNED))


# COMPARE
def inventory(found):
    total = sum(found.values())
    if not total:
        return "no banned instance"
    listed = ", ".join(f"{cell} {value}" for cell, value in sorted(found.items()))
    return f"{total} banned instance{'s' if total > 1 else ''} ({listed})"


def banned_in_views(paths, failures):
    for path in paths:
        if path.endswith(".v"):
            modules = read_netlist(path)
            found = Counter(cell for module in modules.values() for cell, _ in module.instances.values() if cell in BANNED)
            failures.check("banned", not found, f"the view {path} holds {inventory(found)}")
        else:
            found = Counter(BANNED_WORD.findall(read_text(path, "view")))
            failures.check("banned", not found, f"the view {path} names "
                           + (inventory(found).replace("instance", "cell") if found else "no banned cell"))


def left_out(master):
    for kind, prefix in LEFT_OUT:
        if master.startswith(prefix):
            return kind
    return None


def compare_level(level, frozen_path, eco_path, netlist_path, views, failures):
    print(f"ECO TARGETS {level}")
    frozen = read_def(frozen_path)
    eco = read_def(eco_path)
    print(f"read frozen {frozen_path} ({len(frozen)} components)")
    print(f"read ECO {eco_path} ({len(eco)} components)")

    # Banned cells
    found = Counter(component["master"] for component in eco.values() if component["master"] in BANNED)
    example = next((name for name, component in sorted(eco.items()) if component["master"] in BANNED), None)
    failures.check("banned", not found, f"the ECO DEF holds {inventory(found)}"
                   + (f", such as {example}" if found else ""))
    if netlist_path:
        modules = read_netlist(netlist_path)
        print(f"read ECO netlist {netlist_path} ({sum(len(module.instances) for module in modules.values())} instances)")
        found = Counter(cell for module in modules.values() for cell, _ in module.instances.values() if cell in BANNED)
        failures.check("banned", not found, f"the ECO netlist holds {inventory(found)}")
    else:
        print("no ECO netlist given, so no netlist is checked for banned cells")
    banned_in_views(views, failures)

    # Frozen instances without a banned cell
    set_aside = Counter()
    fates = Counter()
    examples = {}
    for name, before in frozen.items():
        kind = left_out(before["master"])
        if kind:
            set_aside[(kind, "frozen")] += 1
            continue
        if before["master"] in BANNED:
            set_aside[("banned", "frozen")] += 1
            continue
        after = eco.get(name)
        if after is None:
            fate = "removed"
        elif after["master"] != before["master"]:
            fate = "resized"
            if after["location"] != before["location"] or after["orient"] != before["orient"]:
                fates["resized and moved"] += 1
        elif after["location"] != before["location"] or after["orient"] != before["orient"]:
            fate = "moved"
        else:
            fate = "unchanged"
        fates[fate] += 1
        examples.setdefault(fate, name)
    for name, after in eco.items():
        kind = left_out(after["master"])
        if kind:
            set_aside[(kind, "ECO")] += 1
        elif name not in frozen:
            set_aside[("new", "ECO")] += 1
            if SPARE_NAME.match(name):
                set_aside[("spare", "ECO")] += 1

    counted = sum(fates[fate] for fate in ("unchanged", "moved", "resized", "removed"))
    print(f"left out: fill {set_aside[('fill', 'frozen')]}, decap {set_aside[('decap', 'frozen')]}, "
          f"antenna {set_aside[('antenna', 'frozen')]} and banned {set_aside[('banned', 'frozen')]} frozen instances")
    print(f"the ECO DEF holds fill {set_aside[('fill', 'ECO')]}, decap {set_aside[('decap', 'ECO')]}, "
          f"antenna {set_aside[('antenna', 'ECO')]} and {set_aside[('new', 'ECO')]} other instances not in the frozen DEF, "
          f"{set_aside[('spare', 'ECO')]} of them spare and tie cells (spare_*), which count as added")
    print(f"counted: {counted} frozen instances without a banned cell, by name in the ECO DEF")
    print("  " + ", ".join(f"{fate} {fates[fate]}" + (f" (such as {examples[fate]})" if fate != "unchanged" and fates[fate] else "")
                          for fate in ("unchanged", "moved", "resized", "removed"))
          + f"; {fates['resized and moved']} of the resized also moved")
    # The sign-off counts a cell that was resized and moved under both figures, and a banned
    # cell as removed.
    print(f"in the sign-off's terms: cells_removed {fates['removed'] + set_aside[('banned', 'frozen')]}, "
          f"cells_resized {fates['resized']}, cells_moved {fates['moved'] + fates['resized and moved']}, "
          f"cells_added {set_aside[('new', 'ECO')]}")
    if counted == 0:
        raise Unreadable(f"{frozen_path}: no frozen instance to count")
    share = 100.0 * fates["unchanged"] / counted
    failures.check("unchanged", share >= UNCHANGED_LIMIT,
                   f"{share:.2f}% of {counted} frozen instances unchanged in place, limit {UNCHANGED_LIMIT:.0f}%")
    return fates["unchanged"], counted


def compare(arguments):
    failures = Failures()
    compare_level(arguments.level, arguments.frozen_def, arguments.eco_def, arguments.eco_netlist,
                  arguments.views, failures)
    print(f"ECO TARGETS {'PASS' if failures.count == 0 else 'FAIL'} {arguments.level}")
    return failures.count == 0


def block(arguments):
    failures = Failures()
    slice_unchanged, slice_counted = compare_level(
        "pgd_slice", arguments.slice_frozen_def, arguments.slice_eco_def, arguments.slice_eco_netlist,
        arguments.views, failures)
    print()
    top_unchanged, top_counted = compare_level(
        "pgd_top", arguments.top_frozen_def, arguments.top_eco_def, arguments.top_eco_netlist, [], failures)
    print()
    unchanged = SLICE_COPIES * slice_unchanged + top_unchanged
    counted = SLICE_COPIES * slice_counted + top_counted
    print(f"ECO TARGETS block: {SLICE_COPIES} x slice + top")
    failures.check("unchanged", 100.0 * unchanged / counted >= UNCHANGED_LIMIT,
                   f"{100.0 * unchanged / counted:.2f}% of {counted} frozen instances of the block unchanged in place "
                   f"({SLICE_COPIES} x {slice_unchanged} + {top_unchanged}), limit {UNCHANGED_LIMIT:.0f}%")
    print(f"ECO TARGETS {'PASS' if failures.count == 0 else 'FAIL'} block")
    return failures.count == 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    counting = commands.add_parser("count")
    counting.add_argument("--def", dest="def_path", required=True)
    counting.add_argument("--netlist", required=True)
    counting.add_argument("--level", required=True)
    counting.add_argument("--lef", nargs="+", required=True)
    counting.add_argument("--csv")
    counting.add_argument("--by-register", action="store_true")

    comparing = commands.add_parser("compare")
    comparing.add_argument("--level", required=True)
    comparing.add_argument("--frozen-def", required=True)
    comparing.add_argument("--eco-def", required=True)
    comparing.add_argument("--eco-netlist")
    comparing.add_argument("--views", nargs="*", default=[])

    whole = commands.add_parser("block")
    for level in ("slice", "top"):
        whole.add_argument(f"--{level}-frozen-def", required=True)
        whole.add_argument(f"--{level}-eco-def", required=True)
        whole.add_argument(f"--{level}-eco-netlist")
    whole.add_argument("--views", nargs="*", default=[])

    arguments = parser.parse_args()
    run = {"count": count, "compare": compare, "block": block}[arguments.command]
    try:
        passed = run(arguments)
    except Unreadable as problem:
        print(f"FAIL read: {problem}")
        title = "BANNED CELLS" if arguments.command == "count" else "ECO TARGETS"
        print(f"{title} FAIL {getattr(arguments, 'level', 'block')}: the check could not run")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
