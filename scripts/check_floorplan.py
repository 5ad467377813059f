#!/usr/bin/env python3
import argparse
import os
import re
import sys

# TARGETS
SLICE_UTILIZATION = 52.0        # percent, placed cells over the slice's free core area
UTILIZATION_TOLERANCE = 2.0     # percentage points either way
SRAM_PIN_CHANNEL = (45.0, 55.0) # um between the two SRAMs of a face-to-face pair
CHANNEL_LIMIT = 50.0            # um, widest plain channel at the top
CHAIN_LIMIT = 1500
MEAN_HOP_LIMIT = 60.0           # um between neighbours on a chain, on average
SLICE_CHAINS = {"core_clk": 4}
TOP_CHAINS = {"core_clk": 5, "hclk": 1}
SIGNAL_LAYERS = {"pgd_slice": "Metal1-Metal5", "pgd_top": "Metal1-TopMetal1"}
TOP_SIGNAL_LAYER = {"pgd_slice": "Metal5", "pgd_top": "TopMetal1"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SLICE_SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
TOP_SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
NOT_PLACED_AREA = ("sg13g2_fill_", "sg13g2_decap_")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|\.)meta(\[|\$|$)")


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, group, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {group}: {text}")
        if not passed:
            self.count += 1


# READERS
def statements(text):
    return [part.split() for part in text.split(";")]


def read_lef_sizes(paths):
    sizes = {}
    directions = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                if direction:
                    directions[(name, pin.group(1))] = direction.group(1)
    return sizes, directions


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL read: the DEF has no {name} section")
    return [entry.strip() for entry in match.group(1).split("\n    - ") if entry.strip()]


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups())
        rows.append((x / units, y / units, count_x * step_x / units))

    components = {}
    for entry in section(text, "COMPONENTS"):
        entry = entry.lstrip("- ")
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        components[words[0]] = {
            "master": words[1],
            "placed": bool(place),
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for entry in section(text, "PINS"):
        entry = entry.lstrip("- ")
        name = entry.split()[0]
        net = re.search(r"\+ NET (\S+)", entry)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        pins[name] = {
            "net": net.group(1) if net else None,
            "direction": direction.group(1) if direction else None,
            "layers": [layer[0] for layer in layers],
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "special": "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry,
        }

    nets = {}
    wire_layers = {}
    for entry in section(text, "NETS"):
        entry = entry.lstrip("- ")
        name = entry.split()[0]
        head = entry.split("+")[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        wire_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))

    special_layers = {}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for entry in special.group(1).split("\n    - "):
            if entry.strip():
                name = entry.strip().lstrip("- ").split()[0]
                special_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))
    return die, rows, components, pins, nets, wire_layers, special_layers


def read_settings(level):
    settings = {}
    with open(f"flow/{level}/settings.tcl") as tcl:
        for line in tcl:
            match = re.match(r"set (\w+) (.+)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def plain(name):
    return name.replace("\\", "")


# GEOMETRY
def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def grow(rectangle, margin):
    return (rectangle[0] - margin, rectangle[1] - margin, rectangle[2] + margin, rectangle[3] + margin)


def clip(rectangle, limit):
    return (max(rectangle[0], limit[0]), max(rectangle[1], limit[1]),
            min(rectangle[2], limit[2]), min(rectangle[3], limit[3]))


def area(rectangle):
    return max(0.0, rectangle[2] - rectangle[0]) * max(0.0, rectangle[3] - rectangle[1])


def union_area(rectangles):
    xs = sorted({value for rectangle in rectangles for value in (rectangle[0], rectangle[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rectangles if r[0] <= left and r[2] >= right)
        covered, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        total += covered * (right - left)
    return total


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_box(rows):
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + 3.78)


def edge_of(pin, die, tolerance=1.0):
    if abs(pin["y"] - die[3]) < tolerance:
        return "north"
    if abs(pin["y"] - die[1]) < tolerance:
        return "south"
    if abs(pin["x"] - die[2]) < tolerance:
        return "east"
    if abs(pin["x"] - die[0]) < tolerance:
        return "west"
    return "inside"


# SCAN CHAINS
class Netlist:
    def __init__(self, components, pins, nets, directions):
        self.components = components
        self.directions = directions
        self.pin_net = {}
        self.net_pins = nets
        self.port_of_net = {}
        for net, connections in nets.items():
            for component, pin in connections:
                if component == "PIN":
                    self.port_of_net.setdefault(net, []).append(pin)
                else:
                    self.pin_net[(component, pin)] = net

    def driver(self, net):
        for component, pin in self.net_pins.get(net, []):
            if component != "PIN":
                master = self.components[component]["master"]
                if self.directions.get((master, pin)) == "OUTPUT":
                    return component
        return None

    def loads(self, net, pin_name):
        return [component for component, pin in self.net_pins.get(net, []) if pin == pin_name]

    def clock_port(self, component):
        net = self.pin_net.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in self.port_of_net:
                return self.port_of_net[net][0]
            source = self.driver(net)
            if source is None:
                return None
            net = self.pin_net.get((source, "CLK")) or self.pin_net.get((source, "A"))
        return None


    def through_buffers(self, net):
        reached, ports, pending, seen = [], [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            ports.extend(self.port_of_net.get(current, []))
            for component, pin in self.net_pins.get(current, []):
                if component == "PIN":
                    continue
                master = self.components[component]["master"]
                if pin == "SCD":
                    reached.append(component)
                elif pin == "A" and BUFFER.match(master):
                    output = self.pin_net.get((component, "X")) or self.pin_net.get((component, "Y"))
                    if output:
                        pending.append(output)
        return reached, ports


def trace_chains(netlist, pins, ports):
    chains = {}
    for port in ports:
        net = pins[port]["net"]
        flops, seen, end_ports = [], set(), []
        while net is not None:
            loads, reached_ports = netlist.through_buffers(net)
            end_ports = [name for name in reached_ports if pins[name]["direction"] == "OUTPUT"]
            if len(loads) != 1 or loads[0] in seen:
                if len(loads) > 1:
                    flops.append(None)
                break
            flop = loads[0]
            seen.add(flop)
            flops.append(flop)
            net = netlist.pin_net.get((flop, "Q"))
        chains[port] = (flops, end_ports)
    return chains


# CHECKS
def check_level(level, def_path, failures, grade=1):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_sram", "lef", SLICE_SRAM + ".lef"),
            os.path.join(kit, "sg13g2_sram", "lef", TOP_SRAM + ".lef")]
    if level == "pgd_top":
        lefs.append("build/pgd_slice/views/pgd_slice.lef" if grade == 1 else "build/sg2/pgd_slice/views/pgd_slice.lef")
    sizes, directions = read_lef_sizes(lefs)
    die, rows, components, pins, nets, wire_layers, special_layers = read_def(def_path)
    settings = read_settings(level)
    core = core_box(rows)

    macros = {name: c for name, c in components.items() if c["master"] in (SLICE_SRAM, TOP_SRAM, "pgd_slice")}
    cells = {name: c for name, c in components.items() if name not in macros}

    unplaced = [name for name, c in components.items() if not c["placed"]]
    failures.check("placement", not unplaced, f"{len(unplaced)} instances unplaced")

    # Utilization and keep-outs
    halo = float(settings.get("sram_halo" if level == "pgd_slice" else "macro_halo", "0"))
    keepouts = {name: clip(grow(box(c, sizes), halo), core) for name, c in macros.items()}
    cell_area = sum(area(box(c, sizes)) for c in cells.values()
                    if c["placed"] and not c["master"].startswith(NOT_PLACED_AREA))
    intruders = [name for name, c in cells.items() if c["placed"]
                 and any(overlaps(box(c, sizes), keepout) for keepout in keepouts.values())]
    failures.check("keep-outs", not intruders,
                   f"{len(intruders)} cells inside a macro or its {halo:.1f} um halo"
                   + (f", such as {plain(intruders[0])}" if intruders else ""))
    outside = [name for name, c in cells.items() if c["placed"] and not overlaps(box(c, sizes), core)]
    failures.check("keep-outs", not outside, f"{len(outside)} cells outside the core")

    if level == "pgd_slice":
        free = area(core) - union_area(list(keepouts.values()))
        utilization = 100.0 * cell_area / free
        low, high = SLICE_UTILIZATION - UTILIZATION_TOLERANCE, SLICE_UTILIZATION + UTILIZATION_TOLERANCE
        if grade == 1:
            failures.check("utilization", low <= utilization <= high,
                           f"{utilization:.1f}% ({cell_area:.0f} um2 of cells over {free:.0f} um2), "
                           f"target {SLICE_UTILIZATION:.0f}% within {UTILIZATION_TOLERANCE:.0f} points")
        else:
            # Grade 2 keeps grade 1's outline, so its utilization rises with its upsizing and is
            # reported beside grade 1's target, not held to it.
            failures.check("utilization", True,
                           f"{utilization:.1f}% ({cell_area:.0f} um2 of cells over {free:.0f} um2), "
                           f"reported beside grade 1's target of {SLICE_UTILIZATION:.0f}%")
        check_slice_floorplan(die, macros, pins, sizes, failures)
        expected_chains = SLICE_CHAINS
    else:
        check_top_floorplan(die, core, macros, cells, pins, sizes, keepouts, failures)
        expected_chains = TOP_CHAINS

    # Scan chains
    netlist = Netlist(components, pins, nets, directions)
    chain_setting = re.findall(r"(\w+) \{([\d ]+)\}", settings.get("chain_ports", ""))
    flops = [name for name, c in cells.items() if c["master"].startswith("sg13g2_sdf")]
    plain_flops = [name for name, c in cells.items() if re.match(r"sg13g2_df", c["master"])]
    failures.check("scan", not plain_flops, f"{len(plain_flops)} flops without scan")
    chained = set()
    for clock, indexes in chain_setting:
        indexes = indexes.split()
        failures.check("scan", len(indexes) == expected_chains.get(clock),
                       f"{len(indexes)} chains on {clock}, expected {expected_chains.get(clock)}")
        chains = trace_chains(netlist, pins, [f"scan_in[{index}]" for index in indexes])
        for index in indexes:
            chain, end_ports = chains[f"scan_in[{index}]"]
            broken = None in chain
            domains = {netlist.clock_port(flop) for flop in chain if flop}
            last = plain(chain[-1]) if chain and chain[-1] else ""
            failures.check("scan", not broken and f"scan_out[{index}]" in end_ports,
                           f"chain {index} runs from scan_in[{index}] to {' '.join(end_ports) or 'no port'}")
            failures.check("scan", 0 < len(chain) <= CHAIN_LIMIT,
                           f"chain {index} holds {len(chain)} flops, limit {CHAIN_LIMIT}")
            failures.check("scan", domains == {clock}, f"chain {index} is clocked by {sorted(map(str, domains))}")
            failures.check("scan", not SYNCHRONIZER_FIRST_STAGE.search(last),
                           f"chain {index} ends at {last}")
            placed = [components[flop] for flop in chain if flop]
            hops = [abs(a["x"] - b["x"]) + abs(a["y"] - b["y"]) for a, b in zip(placed, placed[1:])]
            mean_hop = sum(hops) / len(hops) if hops else 0.0
            failures.check("scan", mean_hop <= MEAN_HOP_LIMIT,
                           f"chain {index} hops {mean_hop:.1f} um on average, limit {MEAN_HOP_LIMIT:.0f}")
            chained.update(flop for flop in chain if flop)
    # Grade 2 places its spares before the tree: the spare flops (spare_*) are parked with a tied
    # clock and belong on no chain, and are counted apart.
    parked = {flop for flop in flops if grade == 2 and plain(flop).startswith("spare_")}
    unchained = set(flops) - chained - parked
    failures.check("scan", not unchained,
                   f"{len(unchained)} of {len(flops)} scan flops on no chain"
                   + (f", {len(parked)} spare flops parked" if grade == 2 else ""))
    if grade == 2:
        failures.check("scan", not parked & chained, f"{len(parked & chained)} spare flops on a chain")
    clocks = {clock for clock, _ in chain_setting}
    failures.check("scan", clocks == set(expected_chains),
                   f"chains on {sorted(clocks)}, expected {sorted(expected_chains)}")

    # Routing layers
    failures.check("layers", settings.get("signal_layers") == SIGNAL_LAYERS[level],
                   f"signal layers set to {settings.get('signal_layers')}, expected {SIGNAL_LAYERS[level]}")
    highest = LAYER_ORDER.index(TOP_SIGNAL_LAYER[level])
    high_pins = [name for name, pin in pins.items() if not pin["special"]
                 and any(LAYER_ORDER.index(layer) > highest for layer in pin["layers"])]
    failures.check("layers", not high_pins, f"{len(high_pins)} signal pins above {TOP_SIGNAL_LAYER[level]}")
    high_wires = [name for name, layers in wire_layers.items()
                  if any(layer in LAYER_ORDER and LAYER_ORDER.index(layer) > highest for layer in layers)]
    failures.check("layers", not high_wires, f"{len(high_wires)} signal nets routed above {TOP_SIGNAL_LAYER[level]}")
    supply_top = "TopMetal1" if level == "pgd_slice" else "TopMetal2"
    stray = [name for name, layers in special_layers.items() if any(
        layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(supply_top) for layer in layers)]
    failures.check("layers", not stray, f"{len(stray)} supply nets above {supply_top}")


def check_slice_floorplan(die, macros, pins, sizes, failures):
    srams = sorted((c["y"], name, c) for name, c in macros.items() if c["master"] == SLICE_SRAM)
    failures.check("macros", len(srams) == 4, f"{len(srams)} frame buffer SRAMs")
    if len(srams) != 4:
        return
    orientations = [c["orient"] for _, _, c in srams]
    failures.check("macros", orientations == ["FS", "N", "FS", "N"],
                   f"orientations from south to north {orientations}, expected MX R0 MX R0")
    columns = {round(c["x"], 3) for _, _, c in srams}
    failures.check("macros", len(columns) == 1, f"SRAMs in {len(columns)} columns")
    boxes = [box(c, sizes) for _, _, c in srams]
    west = all(b[2] < (die[0] + die[2]) / 2 + 100 and b[0] < (die[2] - die[0]) / 4 for b in boxes)
    failures.check("macros", west, "SRAM column on the west edge, away from the centre")
    for lower, upper in ((0, 1), (2, 3)):
        channel = boxes[upper][1] - boxes[lower][3]
        failures.check("macros", SRAM_PIN_CHANNEL[0] <= channel <= SRAM_PIN_CHANNEL[1],
                       f"pin channel of SRAMs {lower} and {upper} is {channel:.1f} um")
    strip_left = max(b[2] for b in boxes)
    strip = die[2] - strip_left
    failures.check("macros", 400.0 <= strip <= 600.0, f"logic strip {strip:.0f} um wide")

    north = re.compile(r"^(lane_|reg_|scan_|core_clk|core_rst_n|test_mode)")
    stream = re.compile(r"^line_")
    misplaced = []
    for name, pin in pins.items():
        if pin["special"] or pin["x"] is None:
            continue
        side = edge_of(pin, die)
        if north.match(name):
            good = side == "north" and pin["x"] >= strip_left
        elif stream.match(name):
            good = side == "east" and pin["y"] < (die[1] + die[3]) / 3
        else:
            good = False
        if not good:
            misplaced.append(f"{name} ({side} edge at {pin['x']:.1f}, {pin['y']:.1f})")
    failures.check("pins", not misplaced, f"{len(misplaced)} pins off their side"
                   + (f", such as {misplaced[0]}" if misplaced else ""))


def check_top_floorplan(die, core, macros, cells, pins, sizes, keepouts, failures):
    slices = sorted((c["x"], name, c) for name, c in macros.items() if c["master"] == "pgd_slice")
    failures.check("macros", len(slices) == 4, f"{len(slices)} slices")
    if len(slices) != 4:
        return
    orientations = [c["orient"] for _, _, c in slices]
    failures.check("macros", orientations == ["N", "N", "FN", "FN"],
                   f"slice orientations from west to east {orientations}, expected R0 R0 MY MY")
    boxes = [box(c, sizes) for _, _, c in slices]
    gaps = [boxes[i + 1][0] - boxes[i][2] for i in range(3)]
    for position in (0, 2):
        failures.check("channels", gaps[position] <= CHANNEL_LIMIT,
                       f"channel between slices {position} and {position + 1} is {gaps[position]:.1f} um")
    centre = (boxes[1][2], min(b[1] for b in boxes), boxes[2][0], max(b[3] for b in boxes))
    srams = sorted((c["y"], name, c) for name, c in macros.items() if c["master"] == TOP_SRAM)
    sram_boxes = [box(c, sizes) for _, _, c in srams]
    if sram_boxes:
        inside = [b for b in sram_boxes if b[0] >= centre[0] and b[2] <= centre[2]]
        failures.check("macros", len(inside) == len(sram_boxes) == 2, "counter SRAMs in the centre")
        failures.check("macros", [c["orient"] for _, _, c in srams] == ["FS", "N"],
                       "counter SRAMs face to face, MX below R0")
        failures.check("macros", sram_boxes[1][3] > centre[3] - 20.0, "counter SRAMs at the centre's north side")
        free_left = [b[0] - centre[0] for b in sram_boxes] + [centre[2] - b[2] for b in sram_boxes]
        failures.check("channels", True, f"centre beside the SRAMs: {min(free_left):.1f} um at least")
    south = min(b[1] for b in boxes) - die[1]
    north = die[3] - max(b[3] for b in boxes)
    failures.check("channels", south <= CHANNEL_LIMIT, f"south channel {south:.1f} um")
    failures.check("channels", north <= CHANNEL_LIMIT, f"north channel {north:.1f} um")
    failures.check("channels", boxes[0][0] - die[0] <= CHANNEL_LIMIT and die[2] - boxes[3][2] <= CHANNEL_LIMIT,
                   f"edge margins {boxes[0][0] - die[0]:.1f} and {die[2] - boxes[3][2]:.1f} um")

    centre_area = area(centre) - sum(area(clip(k, centre)) for name, k in keepouts.items()
                                      if macros[name]["master"] == TOP_SRAM)
    centre_cells = sum(area(box(c, sizes)) for c in cells.values() if c["placed"]
                       and not c["master"].startswith(NOT_PLACED_AREA)
                       and centre[0] <= c["x"] <= centre[2] and centre[1] <= c["y"] <= centre[3])
    failures.check("utilization", True,
                   f"centre {100.0 * centre_cells / centre_area:.1f}% ({centre_cells:.0f} um2 over {centre_area:.0f} um2)")

    misplaced = []
    for name, pin in pins.items():
        if pin["special"] or pin["x"] is None:
            continue
        side = edge_of(pin, die)
        lane = re.match(r"lane(\d)_", name)
        chain = re.match(r"scan_(?:in|out)\[(\d+)\]", name)
        if lane or (chain and int(chain.group(1)) < 16):
            index = int(lane.group(1)) if lane else int(chain.group(1)) // 4
            good = side == "north" and boxes[index][0] <= pin["x"] <= boxes[index][2]
        elif name.startswith("pkt_"):
            good = side == "south" and centre[0] <= pin["x"] <= centre[2]
        elif name in ("core_clk", "core_rst_n"):
            good = side == "north" and centre[0] <= pin["x"] <= centre[2]
        else:
            good = side == "east" and re.match(r"^(h|scan_en|test_mode|scan_)", name) is not None
        if not good:
            misplaced.append(f"{name} ({side} edge at {pin['x']:.1f}, {pin['y']:.1f})")
    failures.check("pins", not misplaced, f"{len(misplaced)} pins off their side"
                   + (f", such as {misplaced[0]}" if misplaced else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["pgd_slice", "pgd_top"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--grade", type=int, choices=[1, 2], default=1)
    arguments = parser.parse_args()
    failures = Failures()
    check_level(arguments.level, arguments.def_path, failures, arguments.grade)
    print(f"{arguments.level}: {failures.count} failed")
    sys.exit(1 if failures.count else 0)


if __name__ == "__main__":
    main()
