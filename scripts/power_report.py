#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys

GROUPS = ["clock", "sequential", "combinational", "macro", "leakage"]
REPEATER = re.compile(r"^(rebuffer|fanout|load_slew|hold|input|output|remap|split|wire|max_length|clone)\d+(_\w+)?$"
                      r"|^(held_repeater|scan_out_buffer|sram_clock_[a-z]+)_\d")
CLOCK_GATE = "sg13g2_slgcp_1"
PHYSICAL_CELLS = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def unescape(name):
    return name.replace("\\", "")


# SIGN-OFF FIGURES
def read_figures(run):
    report = json.loads(read_text(os.path.join(run, "report.json")))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{run}/report.json has no figures")
    needed = ["power_mw", "workload_ns"] + [f"{group}_power_mw" for group in GROUPS]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{run}/report.json lacks the figures {', '.join(missing)}")
    return report.get("name", os.path.basename(run.rstrip("/"))), figures


# ACTIVITY RUN
# The window comes from the activity run's own command line, and the run's end and the clock
# from the lines that the bench's monitor prints.
def read_activity_run(run):
    command = read_text(os.path.join(run, "activity", "run.log.cmd"))
    window = {}
    for key in ("from", "to"):
        found = re.findall(rf"\+so_{key}_ns=([-0-9.eE+]+)", command)
        if found:
            window[key] = float(found[-1])
    log = read_text(os.path.join(run, "activity", "run.log"))
    ends = re.findall(r"^SIGNOFF reset ([0-9.]+) ([0-9.]+)$", log, re.M)
    clocks = re.findall(r"^SIGNOFF clock (\S+) ([0-9.]+) ([0-9]+)$", log, re.M)
    if not ends or not clocks:
        fail(f"{run}/activity/run.log has no SIGNOFF reset or clock line")
    end = float(ends[0][1])
    period = {name: float(value) for name, value, _ in clocks}
    return window, end, period


def read_activity(path):
    activity = {}
    footer = re.compile(r"^(foreach |\s*foreach |\s*set name |\s*if \{\[info exists |\s*\}\s*$|\}\s*$)")
    line_pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        match = line_pattern.match(line)
        if match:
            try:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed activity {line!r}")
            continue
        if footer.match(line):
            continue
        fail(f"{path}:{number}: unparsed line {line!r}")
    if not activity:
        fail(f"{path} sets no activity")
    return activity


# INSTANCE POWER
def read_instances(path):
    rows = {}
    lines = read_text(path).split("\n")
    if lines[-1] != "":
        fail(f"{path}: the last line has no end, the table is cut short")
    if lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{path}: unexpected header {lines[0]!r}")
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line {line!r}")
        try:
            values = [float(field) * 1000.0 for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed line {line!r}")
        rows[fields[0]] = (fields[1], values)
    return rows


# LIBERTY
# Only pin directions and clock pins are taken; bus members share their bus's direction.
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S).replace("\\\n", " ")
        stack = []
        token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|(\w+)\s*:\s*"?([^";{}]*)"?\s*;|\}|\{')
        for match in token.finditer(text):
            if match.group(1):
                stack.append((match.group(1), match.group(2)))
                kind, name = stack[-1]
                if kind == "cell":
                    cells[name] = {}
                elif kind in ("pin", "bus") and any(level[0] == "cell" for level in stack[:-1]):
                    cell = [level[1] for level in stack if level[0] == "cell"][-1]
                    base = re.sub(r"\[.*", "", name)
                    cells[cell].setdefault(base, {"direction": None, "clock": False})
            elif match.group(3):
                if not stack:
                    continue
                kind, name = stack[-1]
                if kind in ("pin", "bus"):
                    cell_levels = [level[1] for level in stack if level[0] == "cell"]
                    if not cell_levels:
                        continue
                    entry = cells[cell_levels[-1]].setdefault(re.sub(r"\[.*", "", name),
                                                              {"direction": None, "clock": False})
                    value = match.group(4).strip()
                    if match.group(3) == "direction" and entry["direction"] is None:
                        entry["direction"] = value
                    if match.group(3) == "clock" and value == "true":
                        entry["clock"] = True
            elif match.group(0) == "}":
                if not stack:
                    fail(f"{path}: unbalanced braces")
                stack.pop()
            elif match.group(0) == "{":
                stack.append(("", ""))
        if stack:
            fail(f"{path}: unbalanced braces at its end")
    for cell, pins in cells.items():
        for pin, entry in pins.items():
            if entry["direction"] is None and pin != "":
                entry["direction"] = "internal"
    return cells


def liberty_paths(run):
    script = read_text(os.path.join(run, "power", "power.tcl"))
    found = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    if not found:
        fail(f"{run}/power/power.tcl names no libraries")
    return re.findall(r'"([^"]+)"', found.group(1))


# NETLIST
class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)


def tokens(text):
    pattern = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
    for match in pattern.finditer(text):
        if match.group(1) is not None:
            yield ("name", match.group(1))
        elif match.group(2) is not None:
            yield ("name", match.group(2))
        elif match.group(3) is not None:
            yield ("constant", match.group(3))
        elif match.group(4) is not None:
            yield ("number", match.group(4))
        else:
            yield ("mark", match.group(5))


def read_netlist(path, liberty):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    netlist = Netlist()
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        fail(f"{path}: no endmodule at its end")
    for number, statement in enumerate(statements[:-1]):
        items = list(tokens(statement))
        if not items:
            continue
        words = [value for kind, value in items]
        if words[0] == "endmodule":
            words = words[1:]
            items = items[1:]
            if not words:
                continue
        head = words[0]
        if head == "module":
            continue
        if head in ("input", "output", "inout", "wire"):
            width = None
            rest = items[1:]
            if rest and rest[0][1] == "[":
                msb, lsb = int(rest[1][1]), int(rest[3][1])
                width = (msb, lsb)
                rest = rest[5:]
            for kind, value in rest:
                if kind == "name":
                    if width:
                        netlist.widths[value] = width
                    if head != "wire":
                        netlist.ports[value] = head
                elif value != ",":
                    fail(f"{path}: unparsed declaration {statement.strip()[:80]!r}")
            continue
        if head == "assign":
            fail(f"{path}: an assign statement is not read: {statement.strip()[:80]!r}")
        if len(items) < 3 or items[0][0] != "name" or items[1][0] != "name" or items[2][1] != "(":
            fail(f"{path}: unparsed statement {statement.strip()[:80]!r}")
        cell, instance = items[0][1], items[1][1]
        if cell not in liberty:
            fail(f"{path}: cell {cell} of {instance} is in no Liberty file of the run")
        netlist.cells[instance] = cell
        connections = parse_connections(items[3:], path, statement, netlist)
        for pin, nets in connections:
            if pin not in liberty[cell]:
                fail(f"{path}: pin {pin} of {cell} is not in its Liberty")
            direction = liberty[cell][pin]["direction"]
            width = len(nets)
            for index, net in enumerate(nets):
                if net is None:
                    continue
                name = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                netlist.pins[(instance, name)] = net
                if direction == "output":
                    netlist.drivers[net] = (instance, name)
                else:
                    netlist.loads[net].append((instance, name))
    for port, direction in netlist.ports.items():
        for net in expand(netlist, port):
            if direction == "input":
                netlist.drivers[net] = (None, net)
            else:
                netlist.loads[net].append((None, net))
    return netlist


def expand(netlist, name):
    if name in netlist.widths:
        msb, lsb = netlist.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def parse_connections(items, path, statement, netlist):
    connections = []
    position = 0
    while position < len(items):
        kind, value = items[position]
        if value in (",",):
            position += 1
            continue
        if value == ")":
            position += 1
            continue
        if value != ".":
            fail(f"{path}: unparsed connection in {statement.strip()[:80]!r}")
        pin = items[position + 1][1]
        if items[position + 2][1] != "(":
            fail(f"{path}: unparsed connection of {pin} in {statement.strip()[:80]!r}")
        depth = 1
        end = position + 3
        while depth:
            if end >= len(items):
                fail(f"{path}: unbalanced connection of {pin}")
            if items[end][1] == "(":
                depth += 1
            elif items[end][1] == ")":
                depth -= 1
            end += 1
        connections.append((pin, parse_expression(items[position + 3:end - 1], path, statement, netlist)))
        position = end
    return connections


def parse_expression(items, path, statement, netlist):
    if not items:
        return [None]
    if items[0][1] == "{":
        if items[-1][1] != "}":
            fail(f"{path}: unparsed concatenation in {statement.strip()[:80]!r}")
        nets = []
        part = []
        for item in items[1:-1]:
            if item[1] == ",":
                nets += parse_expression(part, path, statement, netlist)
                part = []
            else:
                part.append(item)
        nets += parse_expression(part, path, statement, netlist)
        return nets
    if len(items) == 1 and items[0][0] == "name":
        return expand(netlist, items[0][1])
    if len(items) == 1 and items[0][0] == "constant":
        return [None]
    if len(items) == 4 and items[0][0] == "name" and items[1][1] == "[" and items[3][1] == "]":
        return [f"{items[0][1]}[{items[2][1]}]"]
    fail(f"{path}: unparsed expression {' '.join(value for _, value in items)!r}")


# DEF WIRE LENGTH
def read_wire_lengths(path, wanted):
    lengths = {}
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not units or not start or not end:
        fail(f"{path}: no UNITS or NETS section")
    scale = float(units.group(1))
    for entry in text[start.end():end.start()].split("\n    - ")[1:]:
        name = unescape(entry.split(None, 1)[0])
        if name not in wanted:
            continue
        total = 0.0
        for segment in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            segment = re.sub(r"RECT \([^)]*\)", "", segment)
            last = None
            for point in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                x = last[0] if point[0] == "*" else float(point[0])
                y = last[1] if point[1] == "*" else float(point[1])
                if last is not None:
                    total += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
        lengths[name] = total / scale
    return lengths


# UNITS
def split_path(name):
    parts = []
    depth = 0
    current = ""
    for character in name:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if character == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


def rtl_unit(name):
    parts = split_path(name)[:-1]
    if not parts:
        return None
    if re.match(r"gen?_", parts[0]) and len(parts) > 1 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    if len(parts) > 1 and parts[1].startswith("u_") and not parts[1].endswith("_gate"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def register_name(name):
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def infrastructure_group(name, cell):
    if PHYSICAL_CELLS.match(cell):
        return "physical cells"
    if name.startswith("spare_"):
        return "spares"
    if re.match(r"reset_\d+_tree_", name):
        return "reset trees"
    if name.startswith("scan_en_tree_"):
        return "scan-enable trees"
    if name.startswith("block_diode_"):
        return "physical cells"
    return None


def is_buffer(liberty, cell):
    pins = liberty[cell]
    inputs = [pin for pin, entry in pins.items() if entry["direction"] == "input"]
    outputs = [pin for pin, entry in pins.items() if entry["direction"] == "output"]
    return len(inputs) == 1 and len(outputs) == 1 and re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", cell)


def is_sequential(liberty, cell):
    return any(entry["clock"] for entry in liberty[cell].values()) or cell == CLOCK_GATE


class Level:
    def __init__(self, run, netlist_path, def_path):
        self.run = run
        self.name, self.figures = read_figures(run)
        self.window, self.end, self.periods = read_activity_run(run)
        start = self.window.get("from", 0.0)
        stop = self.window.get("to", self.end)
        self.duration = stop - start if self.window else self.figures["workload_ns"]
        self.activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
        self.instances = read_instances(os.path.join(run, "power", "instances.tsv"))
        self.liberty = read_liberty(liberty_paths(run))
        self.netlist = read_netlist(netlist_path or os.path.join(run, "layout", "final.v"), self.liberty)
        self.def_path = def_path or os.path.join(run, "layout", "final.def")
        missing = [name for name in self.netlist.cells if name not in self.instances]
        if missing:
            fail(f"{run}/power/instances.tsv lacks {len(missing)} instances of the netlist, such as {missing[0]}")
        self.check_total()

    def energy(self, milliwatts):
        return milliwatts * self.duration / 1000.0

    def power(self, instance):
        return self.instances[instance][1][3]

    def check_total(self):
        total = sum(values[3] for _, values in self.instances.values())
        self.blocks = self.figures["power_mw"] - total
        hardened = [name for name, cell in self.netlist.cells.items()
                    if not cell.startswith("sg13g2_") and not cell.startswith("RM_IHPSG13")]
        if not hardened and abs(self.blocks) > 0.005 * self.figures["power_mw"]:
            fail(f"{self.run}: instances add up to {total:.4f} mW against power_mw {self.figures['power_mw']:.4f}")
        if hardened and self.blocks < -0.001 * self.figures["power_mw"]:
            fail(f"{self.run}: instances add up to {total:.4f} mW, more than power_mw {self.figures['power_mw']:.4f}")
        self.blocks = max(self.blocks, 0.0)
        self.hardened = hardened
        self.own = total
        self.block_power = self.blocks / len(hardened) if hardened else 0.0
        self.block_source = "what the run counts for it"

    # A hardened block's window power is taken from the block's own window run, which must cover
    # a window of the same length.
    def take_blocks(self, run):
        if not self.hardened:
            fail(f"{self.run} has no hardened block for {run}")
        name, figures = read_figures(run)
        window, end, _ = read_activity_run(run)
        length = window.get("to", end) - window.get("from", 0.0) if window else figures["workload_ns"]
        if abs(length - self.duration) > 0.001:
            fail(f"{run} covers {length:.3f} ns, and {self.run} {self.duration:.3f} ns")
        self.block_power = figures["power_mw"]
        self.block_source = name

    def cycles(self, clock="core_clk"):
        if clock not in self.activity:
            fail(f"{self.run}: no activity on the port {clock}")
        return self.activity[clock][0] * self.duration * 1e-9 / 2.0

    def pin_activity(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.activity:
            fail(f"{self.run}: no activity on {key}")
        return self.activity[key]

    # CLOCK NETWORK
    # Each clock pin is followed back through buffers, inverters and clock gates to a port. Pins
    # that end elsewhere (the SRAMs' BIST clocks on tie cells) are left out of the tree.
    def trace_clocks(self):
        liberty, netlist = self.liberty, self.netlist
        self.clock_cells = {}
        self.clock_nets = set()
        self.sinks = {}
        self.gate_of_cell = {}
        self.unrooted = 0
        for (instance, pin), net in netlist.pins.items():
            cell = netlist.cells[instance]
            if not liberty[cell][re.sub(r"\[.*", "", pin)]["clock"]:
                continue
            gate = None
            path = []
            nets = []
            current = net
            root = None
            while True:
                nets.append(current)
                driver = netlist.drivers.get(current)
                if driver is None:
                    break
                owner, driver_pin = driver
                if owner is None:
                    root = current
                    break
                owner_cell = netlist.cells[owner]
                if owner_cell == CLOCK_GATE:
                    gate = gate or owner
                    path.append((owner, gate))
                    current = netlist.pins[(owner, "CLK")]
                    continue
                if is_buffer(liberty, owner_cell):
                    path.append((owner, gate))
                    input_pin = [name for name, entry in liberty[owner_cell].items() if entry["direction"] == "input"][0]
                    current = netlist.pins[(owner, input_pin)]
                    continue
                break
            if root is None:
                self.unrooted += 1
                continue
            self.clock_nets.update(nets)
            if cell != CLOCK_GATE:
                self.sinks[(instance, pin)] = (gate, root)
            depth = 0
            for owner, nearest in reversed(path):
                depth += 1
                if netlist.cells[owner] != CLOCK_GATE:
                    self.clock_cells.setdefault(owner, depth)
                    self.gate_of_cell.setdefault(owner, nearest)
        self.gates = sorted(name for name, cell in netlist.cells.items() if cell == CLOCK_GATE)

    # ATTRIBUTION OF UNNAMED CELLS
    # A cell without an RTL name takes the unit that most of the named registers, macros and
    # blocks that it reaches belong to, following its outputs through other unnamed cells.
    def attribute(self):
        netlist, liberty = self.netlist, self.liberty
        self.unit_of = {}
        self.kind_of = {}
        loaded = {owner for (owner, pin), net in netlist.pins.items()
                  if owner.startswith("spare_") and any(load[0] != owner and not netlist.cells.get(load[0], "").startswith("sg13g2_tie")
                                                        for load in netlist.loads.get(net, []))
                  and liberty[netlist.cells[owner]][re.sub(r"\[.*", "", pin)]["direction"] == "output"}
        for name, cell in netlist.cells.items():
            group = infrastructure_group(name, cell)
            # A spare that drives a load is logic of a metal-only change, and is traced as such.
            if group == "spares" and name in loaded:
                group = None
            if name in self.clock_cells:
                self.unit_of[name], self.kind_of[name] = "clock tree", "clock tree"
            elif group:
                self.unit_of[name], self.kind_of[name] = group, group
            elif name in self.hardened:
                self.unit_of[name], self.kind_of[name] = name, "hardened block"
            elif rtl_unit(name):
                self.unit_of[name], self.kind_of[name] = rtl_unit(name), "named"
        named = {name for name, kind in self.kind_of.items() if kind in ("named", "hardened block")}
        stops = named | {name for name, cell in netlist.cells.items()
                         if is_sequential(liberty, cell) or self.kind_of.get(name) == "clock tree"}
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for (instance, pin), net in netlist.pins.items():
            direction = liberty[netlist.cells[instance]][re.sub(r"\[.*", "", pin)]["direction"]
            (self.outputs if direction == "output" else self.inputs)[instance].append(net)

        reach = {}
        empty = frozenset()

        def followers(net):
            return [output for owner, _ in netlist.loads.get(net, [])
                    if owner is not None and owner not in stops for output in self.outputs[owner]]

        def net_reach(net):
            stack = [net]
            open_nets = set()
            while stack:
                current = stack[-1]
                if current in reach:
                    stack.pop()
                    continue
                pending = [follower for follower in followers(current)
                           if follower not in reach and follower not in open_nets]
                if pending and current not in open_nets:
                    open_nets.add(current)
                    stack.extend(pending)
                    continue
                found = {owner for owner, _ in netlist.loads.get(current, []) if owner in named}
                for follower in followers(current):
                    found |= reach.get(follower, empty)
                reach[current] = frozenset(found)
                open_nets.discard(current)
                stack.pop()
            return reach[net]

        self.traced = {}
        for name in netlist.cells:
            if name in self.unit_of:
                continue
            found = set()
            for net in self.outputs[name]:
                found |= net_reach(net)
            if not found:
                found = self.drivers_of(name, named)
            votes = collections.Counter(self.unit_of[owner] for owner in found)
            unit = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0] if votes else "unattributed"
            self.unit_of[name] = unit
            self.kind_of[name] = "traced"
            self.traced[name] = unit

    def drivers_of(self, instance, named):
        # Cells that drive only ports take the unit of the nearest named cells behind them.
        netlist = self.netlist
        seen = set()
        found = set()
        queue = [instance]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for net in self.inputs[current]:
                driver = netlist.drivers.get(net)
                if driver is None or driver[0] is None:
                    continue
                if driver[0] in named:
                    found.add(driver[0])
                elif self.kind_of.get(driver[0]) in (None, "traced"):
                    queue.append(driver[0])
        return found

    # TABLES
    def group_rows(self):
        rows = []
        for group in GROUPS:
            value = self.figures[f"{group}_power_mw"]
            rows.append((group, value, self.energy(value)))
        total = self.figures["power_mw"]
        rows.append(("total", total, self.energy(total)))
        return rows

    def unit_rows(self):
        sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, (cell, values) in self.instances.items():
            unit = self.unit_of.get(name)
            if unit is None and PHYSICAL_CELLS.match(cell):
                unit = "physical cells"
            if unit is None:
                fail(f"{self.run}: instance {name} of instances.tsv is not in the netlist")
            entry = sums[unit]
            entry[0] += 1
            for index in range(4):
                entry[index + 1] += values[index]
        # Hardened blocks count with the power that the sign-off adds for them, split evenly, and the
        # top's cells that were traced to a block's pins are listed apart from it.
        for name in self.hardened:
            sums[f"{name} (top cells at its pins)"] = sums.pop(name, [0, 0.0, 0.0, 0.0, 0.0])
            sums[f"{name} ({self.block_source})"] = [1, 0.0, 0.0, 0.0, self.block_power]
        total = self.own + self.block_power * len(self.hardened)
        return sorted(((unit, *entry, 100.0 * entry[4] / total, self.energy(entry[4])) for unit, entry in sums.items()),
                      key=lambda row: -row[5])

    def gate_rows(self):
        flops = collections.defaultdict(set)
        for (instance, _), (gate, _) in self.sinks.items():
            if gate:
                flops[gate].add(instance)
        tree = collections.defaultdict(float)
        for name, gate in self.gate_of_cell.items():
            if gate:
                tree[gate] += self.power(name)
        rows = []
        for gate in self.gates:
            clock_rate = self.pin_activity(gate, "CLK")[0]
            gated_rate = self.pin_activity(gate, "GCLK")[0]
            duty = gated_rate / clock_rate if clock_rate else 0.0
            power = sum(self.power(member) for member in flops[gate])
            total = self.power(gate) + tree[gate] + power
            rows.append((gate, len(flops[gate]), duty, self.power(gate), tree[gate], power, self.energy(total)))
        return rows

    def ungated_rows(self):
        registers = collections.defaultdict(lambda: [0, 0.0, set()])
        for (instance, _), (gate, root) in self.sinks.items():
            if gate or self.kind_of.get(instance) == "hardened block":
                continue
            key = (register_name(instance) if self.kind_of.get(instance) == "named" else f"({self.unit_of[instance]})", root)
            entry = registers[key]
            if instance not in entry[2]:
                entry[2].add(instance)
                entry[0] += 1
                entry[1] += self.power(instance)
        return sorted(((*key, entry[0], entry[1], self.energy(entry[1])) for key, entry in registers.items()),
                      key=lambda row: -row[3])

    def clock_tree_rows(self):
        by_cell = collections.defaultdict(lambda: [0, 0.0])
        by_level = collections.defaultdict(lambda: [0, 0.0])
        for name, level in self.clock_cells.items():
            cell = self.netlist.cells[name]
            by_cell[cell][0] += 1
            by_cell[cell][1] += self.power(name)
            by_level[level][0] += 1
            by_level[level][1] += self.power(name)
        lengths = read_wire_lengths(self.def_path, self.clock_nets)
        missing = sorted(self.clock_nets - set(lengths))
        missing = [net for net in missing if not self.is_port_net(net)]
        if missing:
            fail(f"{self.def_path}: clock net {missing[0]} is not in the DEF")
        return by_cell, by_level, sum(lengths.values()), len(lengths)

    def is_port_net(self, net):
        return re.sub(r"\[\d+\]$", "", net) in self.netlist.ports

    def repeater_rows(self):
        groups = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
        for name, cell in self.netlist.cells.items():
            if self.kind_of.get(name) == "clock tree":
                continue
            match = REPEATER.match(name)
            if not match:
                continue
            entry = groups[match.group(1) or match.group(3)]
            entry[0] += 1
            entry[1] += self.power(name)
            entry[2][cell] += 1
        return sorted(((prefix, entry[0], entry[1], self.energy(entry[1]),
                        ", ".join(f"{count} {cell.replace('sg13g2_', '')}" for cell, count in entry[2].most_common(4)))
                       for prefix, entry in groups.items()), key=lambda row: -row[2])

    def sram_rows(self):
        cycles = self.cycles()
        rows = []
        for name, cell in sorted(self.netlist.cells.items()):
            if not cell.startswith("RM_IHPSG13"):
                continue
            duty = self.pin_activity(name, "B_MEN")[1]
            rows.append((name, cell, duty * cycles, self.power(name)))
        lines = []
        for key in sorted(self.activity):
            if key == "line_valid" or key.endswith(".line_valid"):
                lines.append((key, self.activity[key][1] * cycles))
        return cycles, rows, lines


# WRITING
def table(header, rows):
    out = ["| " + " | ".join(header) + " |", "|" + "|".join("---" for _ in header) + "|"]
    for row in rows:
        out.append("| " + " | ".join(format_cell(value) for value in row) + " |")
    return "\n".join(out) + "\n"


def format_cell(value):
    if isinstance(value, float):
        if value == 0.0:
            return "0"
        if abs(value) >= 1:
            return f"{value:,.3f}"
        return f"{value:.4f}"
    return str(value).replace("|", "\\|")


def describe(level, label):
    window = level.window
    if window:
        span = f"window {window.get('from', 0.0):.3f} to {window.get('to', level.end):.3f} ns ({level.duration:.3f} ns)"
    else:
        span = f"whole run, {level.duration:.3f} ns"
    return f"{label}: {level.name}, {span}, {level.cycles():.1f} core_clk cycles"


def write_report(levels, labels, markdown_path, csv_path, gate_detail):
    lines = []
    records = []
    lines.append("# Power breakdown\n")
    lines.append("Energy is power times the run's length, or the window's for a window run (mW x ns / 1000 = nJ).\n")
    lines.append("## Sign-off groups\n")
    header = ["group"] + [f"{label} mW" for label in labels] + [f"{label} nJ" for label in labels]
    group_rows = [level.group_rows() for level in levels]
    rows = []
    for index, group in enumerate(GROUPS + ["total"]):
        rows.append([group] + [rows_[index][1] for rows_ in group_rows] + [rows_[index][2] for rows_ in group_rows])
    if any(level.hardened for level in levels):
        block = [level.own + level.block_power * len(level.hardened) if level.hardened else None for level in levels]
        rows.append(["own cells + blocks"] + [format_cell(value) if value is not None else "" for value in block]
                    + [format_cell(level.energy(value)) if value is not None else "" for level, value in zip(levels, block)])
    lines.append(table(header, rows))
    for level, label in zip(levels, labels):
        if level.hardened:
            value = level.own + level.block_power * len(level.hardened)
            records.append([label, level.name, "group", "own cells + blocks", len(level.hardened), value,
                            level.energy(value), f"{level.own:.4f} mW own cells, {level.block_power:.4f} mW "
                            f"a block from {level.block_source}"])
            lines_note = (f"- {label}: own cells {level.own:.3f} mW, and each of {len(level.hardened)} blocks "
                          f"{level.block_power:.3f} mW from {level.block_source}")
            lines.append(lines_note)
    for level, label, grows in zip(levels, labels, group_rows):
        for group, value, energy in grows:
            records.append([label, level.name, "group", group, "", value, energy, ""])
    lines.append("\n".join(f"- {describe(level, label)}" for level, label in zip(levels, labels)) + "\n")

    for level, label in zip(levels, labels):
        lines.append(f"\n## {label}\n")
        lines.append(describe(level, label) + ".\n")
        lines.append("\n### Units\n")
        unit_rows = level.unit_rows()
        lines.append(table(["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %", "nJ"],
                           unit_rows))
        for row in unit_rows:
            records.append([label, level.name, "unit", row[0], row[1], row[5], row[7], ""])
        lines.append(f"\n{len(level.traced)} cells without an RTL name were given the unit of the registers "
                     "that they drive.\n")

        lines.append("\n### Clock gates\n")
        gate_rows = level.gate_rows()
        grouped = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0])
        for gate, flops, duty, gate_power, tree_power, flop_power, energy in gate_rows:
            key = re.sub(r"\[\d+\]", "[*]", gate)
            entry = grouped[key]
            for index, value in enumerate((1, flops, duty, gate_power, tree_power, flop_power, energy)):
                entry[index] += value
            records.append([label, level.name, "clock gate", gate, flops, gate_power + tree_power + flop_power, energy,
                            f"duty {duty:.4f}; gate {gate_power:.5f} mW; gated tree {tree_power:.5f} mW; flops {flop_power:.5f} mW"])
        lines.append(table(["gates", "count", "flops", "mean enable duty", "gates mW", "gated tree mW", "flops mW", "nJ"],
                           sorted(([key, entry[0], entry[1], entry[2] / entry[0], *entry[3:]]
                                   for key, entry in grouped.items()), key=lambda row: -row[6])))
        if gate_detail:
            lines.append("\n" + table(["gate", "flops", "enable duty", "gate mW", "gated tree mW", "flops mW", "nJ"],
                                       gate_rows))

        lines.append("\n### Flops without a clock gate\n")
        ungated = level.ungated_rows()
        bullets = []
        for root in sorted({row[1] for row in ungated}):
            flops = sum(row[2] for row in ungated if row[1] == root)
            power = sum(row[3] for row in ungated if row[1] == root)
            bullets.append(f"- {flops} flops and macro pins take {root} at its full rate, {power:.3f} mW.")
        lines.append("\n".join(bullets) + "\n")
        lines.append(table(["register", "clock", "flops", "mW", "nJ"], ungated))
        for row in ungated:
            records.append([label, level.name, "ungated register", row[0], row[2], row[3], row[4], row[1]])

        lines.append("\n### Clock tree\n")
        by_cell, by_level, length, nets = level.clock_tree_rows()
        tree_power = sum(entry[1] for entry in by_cell.values())
        lines.append(f"{sum(entry[0] for entry in by_cell.values())} buffers and inverters, {tree_power:.3f} mW "
                     f"({level.energy(tree_power):.3f} nJ); {length:,.1f} um of wire on {nets} clock nets.\n\n")
        lines.append(table(["cell", "count", "mW", "nJ"],
                           [[cell, entry[0], entry[1], level.energy(entry[1])] for cell, entry in sorted(by_cell.items())]))
        lines.append("\n")
        lines.append(table(["level from the root", "count", "mW", "nJ"],
                           [[depth, entry[0], entry[1], level.energy(entry[1])] for depth, entry in sorted(by_level.items())]))
        for cell, entry in sorted(by_cell.items()):
            records.append([label, level.name, "clock tree cell", cell, entry[0], entry[1], level.energy(entry[1]), ""])
        for depth, entry in sorted(by_level.items()):
            records.append([label, level.name, "clock tree level", depth, entry[0], entry[1], level.energy(entry[1]), ""])
        records.append([label, level.name, "clock wire", "length_um", nets, "", "", f"{length:.1f}"])

        lines.append("\n### Repeaters\n")
        repeaters = level.repeater_rows()
        lines.append(table(["name", "count", "mW", "nJ", "cells"], repeaters))
        for row in repeaters:
            records.append([label, level.name, "repeater", row[0], row[1], row[2], row[3], row[4]])

        lines.append("\n### SRAM reads\n")
        cycles, srams, valid = level.sram_rows()
        lines.append(table(["SRAM", "cell", "read cycles (B_MEN)", "mW"], srams))
        lines.append("\n")
        lines.append(table(["line_valid", "lines delivered"], valid))
        for row in srams:
            records.append([label, level.name, "sram reads", row[0], f"{row[2]:.1f}", row[3], level.energy(row[3]), ""])
        for key, count in valid:
            records.append([label, level.name, "lines delivered", key, f"{count:.1f}", "", "", ""])

    with open(markdown_path, "w") as handle:
        handle.write("\n".join(lines))
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "configuration", "table", "item", "count", "power_mw", "energy_nj", "note"])
        writer.writerows([[format_csv(value) for value in record] for record in records])


def format_csv(value):
    return f"{value:.6g}" if isinstance(value, float) else value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off run folders")
    parser.add_argument("--label", action="append", default=[])
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--def", dest="defs", action="append", default=[])
    parser.add_argument("--out", required=True, help="report path without its extension")
    parser.add_argument("--gates", action="store_true", help="list every clock gate")
    parser.add_argument("--blocks", action="append", default=[],
                        help="LABEL=RUN: the hardened blocks of the run labelled LABEL take RUN's power")
    arguments = parser.parse_args()
    labels = arguments.label + [os.path.basename(run.rstrip("/")) for run in arguments.runs[len(arguments.label):]]
    levels = []
    try:
        unknown = [pairing for pairing in arguments.blocks if pairing.partition("=")[0] not in labels]
        if unknown:
            fail(f"--blocks {unknown[0]} names no run's label")
        for index, run in enumerate(arguments.runs):
            netlist = arguments.netlist[index] if index < len(arguments.netlist) else None
            def_path = arguments.defs[index] if index < len(arguments.defs) else None
            level = Level(run, netlist, def_path)
            for pairing in arguments.blocks:
                label, _, block_run = pairing.partition("=")
                if label == labels[index]:
                    level.take_blocks(block_run)
            level.trace_clocks()
            level.attribute()
            levels.append(level)
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        write_report(levels, labels, arguments.out + ".md", arguments.out + ".csv", arguments.gates)
    except ReportError as error:
        print(f"POWER REPORT FAIL: {error}", file=sys.stderr)
        return 1
    print(f"power report: {arguments.out}.md and {arguments.out}.csv from {len(levels)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
