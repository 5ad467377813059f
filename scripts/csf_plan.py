#!/usr/bin/env python3
"""Maps the client signal fail logic onto the slice's spare cells and writes the edits."""

import argparse
import csv
import json
import math
import random
import re
import sys
from collections import defaultdict

# REGISTER BITS OF THE 1.1 SLICE
HUNT_WORD = "u_front.u_hunt.hunt_word[{}]$_DFF_PP0_"
HUNT_STATE = "u_front.u_hunt.g_bank[{}].held[{}]$_DFF_PP0_"
DELINEATE_STATE = "u_front.u_delineate.g_bank[{}].held[{}]$_DFF_PP0_"
REGS = "u_regs.{}[{}]$_DFF_PP0_"
READ_FLOP = "u_regs.reg_rdata[3]$_DFF_PP0_"

HUNT_DATA = 22
HUNT_VALID = 57
HUNT_PATH = 54
HUNT_GFP = 9
HUNT_DROP = 8
DROPPING = 42
MODE_HIGH = 45

FLOP_CELL = "sg13g2_sdfrbp_1"
MAX_FANOUT = 8
# A wire added to a net of the 1.1 logic with little slack loads paths that are already tight,
# so it costs this many times a wire of the new logic. So do the new flops' wires to their clock,
# reset and scan-enable nets.
EXISTING_WEIGHT = 8.0
# The path from the hunt word through the decision to each path's bit is about ten gates long
# with wires across the slice, and is the change's own worst path. Its nets cost this many
# times the others of the new logic, whose paths, from the bits to the register read, are short.
DECISION_WEIGHT = 3.0
# Cells of the 1.1 logic whose last gate a spare can copy, with their input pins in order.
CLONES = {
    "sg13g2_nand2_1": ("NAND2", ("A", "B")),
    "sg13g2_nand2_2": ("NAND2", ("A", "B")),
    "sg13g2_nor2_1": ("NOR2", ("A", "B")),
    "sg13g2_nor2_2": ("NOR2", ("A", "B")),
    "sg13g2_inv_1": ("INV", ("A",)),
    "sg13g2_inv_2": ("INV", ("A",)),
}
LOW = "0"
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_LO", "L_HI"}

# Each function of the new logic, and the spare cells that can carry it with their pins. A pin
# given the same input twice makes an AOI21 a NOR2 and an OAI21 a NAND2; a pin left LOW stays on
# the spare's own tie net.
FUNCTIONS = {
    "NAND2": [("sg13g2_nand2_2", {"A": 0, "B": 1}, "Y"),
              ("sg13g2_o21ai_1", {"A1": 0, "A2": 0, "B1": 1}, "Y"),
              ("sg13g2_a21oi_2", {"A1": 0, "A2": 1, "B1": LOW}, "Y")],
    "NOR2": [("sg13g2_nor2_2", {"A": 0, "B": 1}, "Y"),
             ("sg13g2_a21oi_2", {"A1": 0, "A2": 0, "B1": 1}, "Y")],
    "INV": [("sg13g2_inv_2", {"A": 0}, "Y"),
            ("sg13g2_nand2_2", {"A": 0, "B": 0}, "Y"),
            ("sg13g2_nor2_2", {"A": 0, "B": 0}, "Y")],
    "AND2": [("sg13g2_mux2_2", {"S": 0, "A0": LOW, "A1": 1}, "X")],
    "BUF": [("sg13g2_buf_2", {"A": 0}, "X"),
            ("sg13g2_mux2_2", {"S": LOW, "A0": 0, "A1": LOW}, "X")],
    "MUX2": [("sg13g2_mux2_2", {"S": 0, "A0": 1, "A1": 2}, "X")],
    "AOI21": [("sg13g2_a21oi_2", {"A1": 0, "A2": 1, "B1": 2}, "Y")],
    "OAI21": [("sg13g2_o21ai_1", {"A1": 0, "A2": 1, "B1": 2}, "Y")],
}


def fail(message):
    print(f"CSF PLAN FAIL: {message}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


# DEF
def read_def(path):
    places = {}
    cells = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = clean(match.group(1))
                    cells[name] = match.group(2)
                    places[name] = (int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = clean(match.group(1))
                    nets[current] = []
                if current is not None:
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0]):
                        if inst != "PIN" and not inst.lstrip("-").isdigit():
                            nets[current].append((clean(inst), pin))
                    if "+" in line:
                        current = None
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    return places, cells, nets, pin_net


# LOGIC
class Logic:
    """Gates by function, each output a new net."""

    def __init__(self):
        self.gates = []

    def gate(self, function, *inputs, role):
        self.gates.append({"function": function, "inputs": list(inputs), "output": f"csf_{role}", "role": role})
        return f"csf_{role}"


def build(logic, signal):
    """The new logic, as in the patched RTL; signal(name) gives the net of a named input."""

    def nand(a, b, role):
        return logic.gate("NAND2", a, b, role=role)

    def nor(a, b, role):
        return logic.gate("NOR2", a, b, role=role)

    def inv(a, role):
        return logic.gate("INV", a, role=role)

    def both(a, b, role):
        return logic.gate("AND2", a, b, role=role)

    def mux(select, low, high, role):
        return logic.gate("MUX2", select, low, high, role=role)

    def aoi(a1, a2, b1, role):
        return logic.gate("AOI21", a1, a2, b1, role=role)

    def oai(a1, a2, b1, role):
        return logic.gate("OAI21", a1, a2, b1, role=role)

    outputs = {}

    # UPI 0x01 OR 0x02: bits 7 to 2 low, bit 1 unlike bit 0
    def upi(byte, tag):
        bit = [signal(f"{byte}_b{b}") for b in range(8)]
        high = nor(bit[7], bit[6], f"{tag}_z76")
        middle = nor(bit[5], bit[4], f"{tag}_z54")
        low = nor(bit[3], bit[2], f"{tag}_z32")
        both_low = nor(bit[1], bit[0], f"{tag}_n10")
        differ = aoi(bit[1], bit[0], both_low, f"{tag}_x10")
        upper_n = nand(high, middle, f"{tag}_h")
        lower_n = nand(low, differ, f"{tag}_l")
        return nor(upper_n, lower_n, f"{tag}_ok")

    # STAGE 4: TYPE-HEADER END AT EACH POSITION, UPI OF THE TWO POSITIONS IN THE HISTORY
    for position in range(4):
        if position == 2:
            outputs[f"end_{position}"] = inv(signal("type_end_2_n"), "end2")
        else:
            outputs[f"end_{position}"] = signal(f"type_end_{position}")
    outputs["upi_0"] = upi("history_w1", "upi0")
    outputs["upi_1"] = upi("history_w2", "upi1")

    # A CYCLE LATER: THE HEADER'S KIND, WITH THE UPI OF THE OTHER TWO POSITIONS IN THE HUNT WORD
    fails = [signal("upi_0"), signal("upi_1"), upi("hunt_d0", "upi2"), upi("hunt_d1", "upi3")]
    at_n = [nand(signal(f"end_{t}"), fails[t], f"at{t}_n") for t in range(4)]
    fail_low = nand(at_n[0], at_n[1], "fail01")
    fail_high = nand(at_n[2], at_n[3], "fail23")
    fail_none = nor(fail_low, fail_high, "fail_none")
    end_low_n = nor(signal("end_0"), signal("end_1"), "end01_n")
    end_high_n = nor(signal("end_2"), signal("end_3"), "end23_n")
    end_any = nand(end_low_n, end_high_n, "end_any")
    gfp_word = both(signal("hunt_valid"), signal("hunt_gfp"), "gfp_word")
    drop_n = inv(signal("hunt_drop"), "drop_n")
    quiet_n = nand(gfp_word, drop_n, "quiet_n")
    fail_set = nor(fail_none, quiet_n, "fail_set")
    seen_n = nand(gfp_word, end_any, "seen_n")

    # CLIENT SIGNAL FAIL BY PATH
    # A set needs the path in SYNC, so that words already past stage 2 at a CFG write set nothing.
    path_n = [inv(signal(f"hunt_path_{b}"), f"path{b}_n") for b in range(2)]
    path = [signal(f"hunt_path_{b}") for b in range(2)]
    mine = [
        nor(path[1], path[0], "mine0"),
        nor(path[1], path_n[0], "mine1"),
        nor(path_n[1], path[0], "mine2"),
        nor(path_n[1], path_n[0], "mine3"),
    ]
    for p in range(4):
        dropping = signal(f"dropping_{p}")
        ready_n = nand(dropping, signal(f"sync_{p}"), f"p{p}_ready_n")
        mine_set_n = nand(fail_set, mine[p], f"p{p}_set_n")
        client = nor(dropping, seen_n, f"p{p}_client")
        clear_n = nand(client, mine[p], f"p{p}_clear_n")
        hold_n = nand(signal(f"csf_{p}"), clear_n, f"p{p}_hold_n")
        raised = oai(ready_n, mine_set_n, hold_n, f"p{p}_raised")
        kept = nor(signal(f"cfg_restart_{p}"), signal(f"loss_q_{p}"), f"p{p}_kept")
        outputs[f"csf_{p}"] = both(raised, kept, f"p{p}_next")

    # PSTATUS BIT 3
    addr = [signal(f"request_addr_{b}") for b in range(8)]
    addr4_n = inv(addr[4], "addr4_n")
    top_low = nor(addr[7], addr[6], "addr76")
    mid_low = nor(addr[5], addr[3], "addr53")
    bits_42 = nor(addr[2], addr4_n, "addr42")
    prefix_high = both(top_low, mid_low, "addr7to3")
    status = both(prefix_high, bits_42, "status")
    pick_low = mux(addr[0], signal("csf_0"), signal("csf_1"), "pick01")
    pick_high = mux(addr[0], signal("csf_2"), signal("csf_3"), "pick23")
    pick = mux(addr[1], pick_low, pick_high, "pick")
    read_n = aoi(status, pick, signal("read_bit3"), "read_n")
    outputs["read_bit3"] = inv(read_n, "read_next")
    return outputs


# PLACES
def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--settings", required=True, help="the stage's settings, for csf_reach")
    parser.add_argument("--tcl")
    parser.add_argument("--csv")
    parser.add_argument("--touched")
    parser.add_argument("--reads", help="write the existing nets that the new logic reads, and stop")
    parser.add_argument("--slacks", help="the setup slack of each net that the new logic reads, before the change")
    args = parser.parse_args()

    settings = {}
    with open(args.settings) as handle:
        for line in handle:
            match = re.match(r"\s*set (csf_\w+) (-?[0-9.]+)", line)
            if match:
                settings[match.group(1)] = float(match.group(2))
    for name in ("csf_reach", "csf_isolate_slack"):
        if name not in settings:
            fail(f"no {name} in {args.settings}")
    reach = settings["csf_reach"]
    if not args.reads and not (args.tcl and args.csv and args.touched and args.slacks):
        fail("--tcl, --csv, --touched and --slacks are needed unless --reads is given")

    places, cells, nets, pin_net = read_def(args.def_path)
    dbu = 1000.0
    with open(args.points) as handle:
        points = {result["name"]: result["matches"][0]["net"]
                  for result in json.load(handle)["results"] if result["matches"]}

    def q_net(inst):
        net = pin_net.get((inst, "Q"))
        if net is None:
            fail(f"no net on {inst}/Q")
        return net

    flops = [f"end_{t}" for t in range(4)] + [f"upi_{t}" for t in range(2)] + [f"csf_{p}" for p in range(4)]
    bound = {}
    for target in ["type_end_0", "type_end_1", "type_end_2_n", "type_end_3"] + \
            [f"history_w{w}_b{b}" for w in (1, 2) for b in range(8)]:
        found = points.get(target)
        if not found:
            fail(f"no net computes {target}")
        bound[target] = found
    for b in range(8):
        bound[f"hunt_d0_b{b}"] = q_net(HUNT_WORD.format(HUNT_DATA + 24 + b))
        bound[f"hunt_d1_b{b}"] = q_net(HUNT_WORD.format(HUNT_DATA + 16 + b))
        bound[f"request_addr_{b}"] = q_net(REGS.format("request_addr", b))
    bound["hunt_valid"] = q_net(HUNT_WORD.format(HUNT_VALID))
    bound["hunt_gfp"] = q_net(HUNT_WORD.format(HUNT_GFP))
    bound["hunt_drop"] = q_net(HUNT_WORD.format(HUNT_DROP))
    for b in range(2):
        bound[f"hunt_path_{b}"] = q_net(HUNT_WORD.format(HUNT_PATH + b))
    for p in range(4):
        bound[f"dropping_{p}"] = q_net(HUNT_STATE.format(p, DROPPING))
        bound[f"loss_q_{p}"] = q_net(REGS.format("loss_q", p))
        bound[f"cfg_restart_{p}"] = q_net(REGS.format("cfg_restart", p))
        bound[f"sync_{p}"] = q_net(DELINEATE_STATE.format(p, MODE_HIGH))
    bound["read_bit3"] = pin_net.get((READ_FLOP, "D"))
    if bound["read_bit3"] is None:
        fail(f"no net on {READ_FLOP}/D")
    for flop in flops:
        bound[flop] = f"csf_q_{flop}"
        bound[f"{flop}_n"] = f"csf_qn_{flop}"

    # FANOUT
    # Every net stays within the cells' fanout limit. An existing net without room for the new
    # loads is read through a spare that copies its driver, from the driver's own inputs.
    def sinks(net):
        return sum(1 for inst, pin in nets.get(net, []) if pin not in OUTPUT_PINS)

    reads = defaultdict(int)

    def count(name):
        if name not in bound:
            fail(f"input {name} is not bound")
        reads[bound[name]] += 1
        return bound[name]

    build(Logic(), count)
    if args.reads:
        with open(args.reads, "w") as handle:
            for net in sorted(reads):
                if not net.startswith("csf_"):
                    handle.write(net + "\n")
        return
    slacks = {}
    with open(args.slacks, newline="") as handle:
        for row in csv.DictReader(handle):
            slacks[row["net"]] = float(row["setup_slack_ns"])
    unknown = sorted(net for net in reads if not net.startswith("csf_") and net not in slacks)
    if unknown:
        fail(f"{len(unknown)} nets have no slack in {args.slacks}, such as {unknown[:3]}")

    logic = Logic()
    copies = {}
    # A net with little slack is read through a spare of its own beside its driver: an inverter,
    # whose output a second one turns back, or, where the net has no room for one more load, a copy
    # of its driver. Spare inverters, and gates that can stand in for one, are many more than the
    # buffers.
    critical = {net for net in reads if not net.startswith("csf_") and slacks[net] < settings["csf_isolate_slack"]}
    for name, net in sorted(bound.items()):
        if net.startswith("csf_") or net in copies.values():
            continue
        if sinks(net) + reads[net] <= MAX_FANOUT and net not in critical:
            continue
        if sinks(net) < MAX_FANOUT and net in critical:
            reads[net] = 1
            tap = logic.gate("INV", net, role=f"tap_{name}")
            copies[name] = logic.gate("INV", tap, role=f"untap_{name}")
            print(f"tap: {name} ({net}, {slacks[net]:.3f} ns, {sinks(net)} loads) read through two inverters")
            continue
        driver = [(inst, pin) for inst, pin in nets.get(net, []) if pin in OUTPUT_PINS]
        if len(driver) != 1 or cells.get(driver[0][0]) not in CLONES:
            fail(f"{name} ({net}) has {sinks(net)} loads and {reads[net]} new ones, and its driver cannot be copied")
        function, pins = CLONES[cells[driver[0][0]]]
        inputs = [pin_net.get((driver[0][0], pin)) for pin in pins]
        for source in inputs:
            if source is None or sinks(source) + reads[source] + 1 > MAX_FANOUT:
                fail(f"{name} ({net}) cannot be copied: input {source} of {driver[0][0]} has no room")
            reads[source] += 1
        reads[net] = 0
        copies[name] = logic.gate(function, *inputs, role=f"copy_{name}")
        print(f"copy: {name} ({net}, {slacks[net]:.3f} ns, {sinks(net)} loads) read through a copy of "
              f"{driver[0][0]} ({cells[driver[0][0]]})")
    bound.update(copies)
    outputs = build(logic, lambda name: bound[name] if name in bound else fail(f"input {name} is not bound"))

    # Where each existing net sits: the mean of the cells on it.
    def net_place(net):
        members = [places[inst] for inst, _ in nets.get(net, []) if inst in places]
        return centre(members) if members else None

    # SPARES
    spares = defaultdict(list)
    for name, cell in cells.items():
        if re.fullmatch(r"spare_\d+_[a-z0-9]+_\d+", name):
            spares[cell].append(name)
    tie_of = {}
    for name in [n for names in spares.values() for n in names]:
        tie = pin_net.get((name, "A")) or pin_net.get((name, "A0")) or pin_net.get((name, "A1")) or pin_net.get((name, "D"))
        if tie != f"{name}_low":
            fail(f"spare {name} is not on its own tie net ({tie})")
        tie_of[name] = tie

    # CHAINS
    # A new flop joins the chain in front of the nearest scan flop on an ungated core_clk leaf,
    # with that flop's clock, reset and scan-enable nets.
    hosts = []
    for inst, cell in cells.items():
        if not re.match(r"sg13g2_sdfrbpq?_\d", cell) or inst.startswith("spare_") or "reset_sync" in inst:
            continue
        clock = pin_net.get((inst, "CLK"), "")
        if re.fullmatch(r"clknet_leaf_\d+_core_clk", clock) and pin_net.get((inst, "SCD")):
            hosts.append(inst)

    # A new flop's clock, reset and scan-enable pins each join the nearest net of their kind that
    # drives such pins of the chained flops and has room for one more load, and it is put on the
    # chain in front of the nearest chained flop. The reset nets are those of the reset tree, not
    # the tie cells of flops that have no reset.
    pin_kinds = ("CLK", "RESET_B", "SCE")
    kind_nets = {kind: set() for kind in pin_kinds}
    for host in hosts:
        for kind in pin_kinds:
            net = pin_net[(host, kind)]
            drivers = [cells.get(inst, "") for inst, pin in nets[net] if pin in OUTPUT_PINS]
            if not any(cell.startswith("sg13g2_tie") for cell in drivers):
                kind_nets[kind].add(net)
    net_pins = {net: [places[inst] for inst, _ in nets[net] if inst in places]
                for kind in pin_kinds for net in kind_nets[kind]}

    def nearest_net(kind, spot, added):
        choices = [(min(distance(spot, pin) for pin in net_pins[net]), net) for net in sorted(kind_nets[kind])
                   if sinks(net) + added[net] < MAX_FANOUT]
        if not choices:
            fail(f"no {kind} net has room for a new flop")
        return min(choices)

    def site_cost(spare):
        spot = places[spare]
        total = sum(nearest_net(kind, spot, defaultdict(int))[0] for kind in pin_kinds)
        return total + min(distance(spot, places[host]) for host in hosts)

    # PLACES OF THE NEW LOGIC
    # Each gate and flop sits at the mean of what it joins, found by repeated averaging.
    sources = {gate["output"]: gate for gate in logic.gates}
    loads = defaultdict(list)
    for gate in logic.gates:
        for net in gate["inputs"]:
            loads[net].append(gate)
    gate_place = {}
    flop_place = {flop: places[READ_FLOP] if flop.startswith("csf") else places[HUNT_STATE.format(0, DROPPING)]
                  for flop in flops}
    flop_nets = {f"csf_q_{flop}": flop for flop in flops} | {f"csf_qn_{flop}": flop for flop in flops}

    def net_position(net):
        if net in sources:
            return gate_place.get(sources[net]["role"])
        if net in flop_nets:
            return flop_place[flop_nets[net]]
        return net_place(net)

    for _ in range(8):
        for gate in logic.gates:
            members = [net_position(net) for net in gate["inputs"] if net != LOW]
            members += [gate_place.get(load["role"]) for load in loads[gate["output"]]]
            if gate["output"] == outputs.get("read_bit3"):
                members.append(places[READ_FLOP])
            members = [m for m in members if m is not None]
            gate_place[gate["role"]] = centre(members)
        for flop in flops:
            driver = outputs[flop]
            members = [gate_place[sources[driver]["role"]] if driver in sources else net_place(driver)]
            members += [gate_place[load["role"]] for load in loads[f"csf_q_{flop}"] + loads[f"csf_qn_{flop}"]]
            flop_place[flop] = centre(members)

    # A stand-in that takes one input on two pins loads that net twice, so it is used only where
    # the net has room.
    new_reads = defaultdict(int)
    for gate in logic.gates:
        for net in gate["inputs"]:
            new_reads[net] += 1
    for flop in flops:
        new_reads[outputs[flop]] += 1
    new_reads[outputs["read_bit3"]] += 1

    def room(net):
        return MAX_FANOUT - sinks(net) - new_reads[net]

    role_cells = {}
    for gate in logic.gates:
        role_cells[gate["role"]] = []
        for cell, pins, _ in FUNCTIONS[gate["function"]]:
            taken = defaultdict(int)
            for source in pins.values():
                if source != LOW:
                    taken[source] += 1
            if all(room(gate["inputs"][source]) >= times - 1 for source, times in taken.items()):
                role_cells[gate["role"]].append(cell)
    for flop in flops:
        role_cells[flop] = [FLOP_CELL]

    # ASSIGNMENT
    # Flops first, then gates from those nearest their inputs outwards, each to the nearest free
    # spare that can carry its function.
    free = {cell: set(names) for cell, names in spares.items()}
    used = {}
    report = []
    for flop in flops:
        best = min(sorted(free[FLOP_CELL]), key=lambda name: distance(places[name], flop_place[flop]))
        free[FLOP_CELL].remove(best)
        used[flop] = best
        report.append((best, FLOP_CELL, flop, distance(places[best], flop_place[flop]) / dbu))

    def spread(gate):
        own = gate_place[gate["role"]]
        known = [net_place(net) for net in gate["inputs"] if net != LOW and net not in sources and net not in flop_nets]
        return min((distance(own, k) for k in known if k is not None), default=math.inf)

    for gate in sorted(logic.gates, key=spread):
        want = gate_place[gate["role"]]
        choices = []
        for cell, pins, output in FUNCTIONS[gate["function"]]:
            if cell not in role_cells[gate["role"]]:
                continue
            for name in free.get(cell, ()):
                # An exact cell is taken over a stand-in up to 20 um further away.
                penalty = 0 if cell == FUNCTIONS[gate["function"]][0][0] else 20 * dbu
                choices.append((distance(places[name], want) + penalty, name, cell, pins, output))
        if not choices:
            fail(f"no free spare can carry {gate['function']} for {gate['role']}")
        _, name, cell, pins, output = min(choices)
        free[cell].remove(name)
        gate.update(spare=name, cell=cell, pins=pins, pin_out=output)
        report.append((name, cell, gate["role"], distance(places[name], want) / dbu))

    # IMPROVEMENT
    # The greedy choice leaves long wires where spares are scarce. Swaps of spares between cells
    # of the same function, or with a free spare, are kept when they shorten the wires (half the
    # bounding box of each net's pins), with a falling chance of keeping a longer one.
    holder = {}
    for gate in logic.gates:
        holder[gate["role"]] = gate["spare"]
    for flop in flops:
        holder[flop] = used[flop]
    # An existing net is reached at its driver.
    fixed_pins = {}
    read_anywhere = {net for gate in logic.gates for net in gate["inputs"] if net != LOW}
    for net in read_anywhere | set(bound.values()) | set(outputs.values()):
        if net in sources or net in flop_nets:
            continue
        drivers = [places[inst] for inst, pin in nets.get(net, []) if inst in places and pin in OUTPUT_PINS]
        fixed_pins[net] = drivers[:1]
    net_members = defaultdict(list)
    for gate in logic.gates:
        for net in set(gate["inputs"]) | {gate["output"]}:
            if net != LOW:
                net_members[net].append(gate["role"])
    for flop in flops:
        for net in (outputs[flop], f"csf_q_{flop}", f"csf_qn_{flop}"):
            net_members[net].append(flop)
    net_members[outputs["read_bit3"]].append(READ_FLOP)
    # Each flop's wires to its clock leaf, reset and scan-enable nets and its chain.
    for flop in flops:
        net_members[f"site:{flop}"].append(flop)
    roles_nets = defaultdict(set)
    for net, roles in net_members.items():
        for role in roles:
            roles_nets[role].add(net)

    site_of = {}

    def wire(net):
        if net.startswith("site:"):
            spare = holder[net[5:]]
            if spare not in site_of:
                site_of[spare] = site_cost(spare)
            return site_of[spare]
        xs = [places[holder[r]][0] if r in holder else places[r][0] for r in net_members[net]]
        ys = [places[holder[r]][1] if r in holder else places[r][1] for r in net_members[net]]
        for x, y in fixed_pins.get(net, []):
            xs.append(x)
            ys.append(y)
        if len(xs) < 2:
            return 0
        return max(xs) - min(xs) + max(ys) - min(ys)

    # Long nets cost more than their length, so that the swaps shorten the longest first.
    decision = set()
    pending = [outputs[f"csf_{p}"] for p in range(4)]
    while pending:
        net = pending.pop()
        if net in decision or net not in sources:
            continue
        decision.add(net)
        pending.extend(sources[net]["inputs"])

    def cost(net):
        length = wire(net)
        if net.startswith("site:") or (net in fixed_pins and slacks.get(net, 0.0) < settings["csf_isolate_slack"]):
            weight = EXISTING_WEIGHT
        elif net in decision:
            weight = DECISION_WEIGHT
        else:
            weight = 1.0
        return weight * (length + length * length / (400.0 * dbu))

    cell_of = {gate["role"]: gate["cell"] for gate in logic.gates} | {flop: FLOP_CELL for flop in flops}
    function_of = {gate["role"]: gate["function"] for gate in logic.gates} | {flop: "FLOP" for flop in flops}
    by_gate = {gate["role"]: gate for gate in logic.gates}
    free_all = {name for names in free.values() for name in names}
    cell_name = {name: cell for cell, names in spares.items() for name in names}
    movable = sorted(holder)
    total = sum(cost(net) for net in net_members)
    start_total = total
    rng = random.Random(1)
    temperature = 50.0 * dbu
    steps = 240000
    for step in range(steps):
        role = rng.choice(movable)
        allowed = role_cells[role]
        if rng.random() < 0.5:
            candidates = sorted(name for name in free_all if cell_name[name] in allowed)
            if not candidates:
                continue
            target = rng.choice(candidates)
            other = None
        else:
            other = rng.choice(movable)
            if other == role or cell_name[holder[other]] not in allowed or \
                    cell_name[holder[role]] not in role_cells[other]:
                continue
            target = holder[other]
        affected = roles_nets[role] | (roles_nets[other] if other else set())
        before = sum(cost(net) for net in affected)
        old = holder[role]
        holder[role] = target
        if other:
            holder[other] = old
        after = sum(cost(net) for net in affected)
        delta = after - before
        if delta <= 0 or rng.random() < math.exp(-delta / max(temperature, 1.0)):
            total += delta
            if not other:
                free_all.remove(target)
                free_all.add(old)
        else:
            holder[role] = old
            if other:
                holder[other] = target
        temperature *= 0.9998
    print(f"wire estimate: {sum(wire(net) for net in net_members if not net.startswith('site:')) / dbu:.0f} um after swaps")
    report = []
    for flop in flops:
        used[flop] = holder[flop]
        report.append((used[flop], FLOP_CELL, flop, distance(places[used[flop]], flop_place[flop]) / dbu))
    for gate in logic.gates:
        name = holder[gate["role"]]
        cell = cell_name[name]
        pins, output = next((p, o) for c, p, o in FUNCTIONS[gate["function"]] if c == cell)
        gate.update(spare=name, cell=cell, pins=pins, pin_out=output)
        report.append((name, cell, gate["role"], distance(places[name], gate_place[gate["role"]]) / dbu))

    # EDITS
    edits = []
    touched = set()
    created = set()

    def connect(inst, pin, net):
        old = pin_net.get((inst, pin))
        if old:
            touched.add(old)
        touched.add(net)
        edits.append((inst, pin, net))

    for gate in logic.gates:
        for pin, source in gate["pins"].items():
            if source != LOW:
                connect(gate["spare"], pin, gate["inputs"][source])
        created.add(gate["output"])
        connect(gate["spare"], gate["pin_out"], gate["output"])

    read_nets = {net for gate in logic.gates for net in gate["inputs"]}
    taken_hosts = set()
    added = defaultdict(int)
    for flop in flops:
        spare = used[flop]
        host = min((h for h in hosts if h not in taken_hosts), key=lambda h: distance(places[h], places[spare]))
        taken_hosts.add(host)
        q = f"csf_q_{flop}"
        created.add(q)
        connect(spare, "D", outputs[flop])
        for kind in pin_kinds:
            far, net = nearest_net(kind, places[spare], added)
            added[net] += 1
            connect(spare, kind, net)
            print(f"flop {flop} ({spare}): {kind} joins {net}, {far / dbu:.1f} um away")
        connect(spare, "SCD", pin_net[(host, "SCD")])
        connect(spare, "Q", q)
        if f"csf_qn_{flop}" in read_nets:
            created.add(f"csf_qn_{flop}")
            connect(spare, "Q_N", f"csf_qn_{flop}")
        connect(host, "SCD", q)
        report.append((host, cells[host], f"{flop} chain host", distance(places[host], places[spare]) / dbu))
    connect(READ_FLOP, "D", outputs["read_bit3"])

    # FANOUT AFTER THE EDITS
    final = dict(pin_net)
    for inst, pin, net in edits:
        final[(inst, pin)] = net
    fanout = defaultdict(int)
    for (inst, pin), net in final.items():
        if pin not in OUTPUT_PINS and net in touched | created:
            fanout[net] += 1
    over = sorted(net for net, loads in fanout.items() if loads > max(MAX_FANOUT, sinks(net)))
    if over:
        fail(f"{len(over)} nets over the fanout limit of {MAX_FANOUT} after the edits, such as "
             + ", ".join(f"{net} ({fanout[net]})" for net in over[:5]))

    # A spare pin left on its tie net keeps the tie net's wire; a tie net that loses every load
    # keeps its tie cell.
    lengths = {net: wire(net) / dbu for net in net_members if not net.startswith("site:")}
    far = [(net, length) for net, length in lengths.items() if length > reach]
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "role", "distance_um"])
        for row in report:
            writer.writerow([row[0], row[1], row[2], f"{row[3]:.1f}"])
    with open(args.tcl, "w") as handle:
        handle.write("# Written by scripts/csf_plan.py from the 1.1 slice's DEF and the points found in it.\n")
        for net in sorted(created):
            handle.write(f"csf_net {net}\n")
        for inst, pin, net in edits:
            handle.write(f"csf_connect {{{inst}}} {pin} {{{net}}}\n")
        handle.write("set csf_flops {" + " ".join(used[f] for f in flops) + "}\n")
    with open(args.touched, "w") as handle:
        for net in sorted(touched | created):
            handle.write(net + "\n")

    counts = defaultdict(int)
    for gate in logic.gates:
        counts[gate["cell"]] += 1
    counts[FLOP_CELL] = len(flops)
    print("spares used: " + ", ".join(f"{cell} {counts[cell]}" for cell in sorted(counts)))
    print(f"spares used: {sum(counts.values())} of {sum(len(v) for v in spares.values())}; nets of the new logic "
          f"{sum(lengths.values()) / len(lengths):.1f} um on average and at most {max(lengths.values()):.1f} um "
          f"(half the bounding box of their pins)")
    print(f"nets created {len(created)}, nets touched {len(touched | created)}, edits {len(edits)}")
    existing = sorted(((wire(net) / dbu, net) for net in net_members if net in fixed_pins), reverse=True)
    print(f"existing nets that the new logic reads: {len(existing)}, the new wire on them "
          f"{sum(length for length, _ in existing) / len(existing):.1f} um on average and at most {existing[0][0]:.1f} um "
          f"({existing[0][1]})")
    for length, net in existing:
        print(f"  existing {net} {length:.1f} um, {sinks(net)} loads before")
    if far:
        for net, length in sorted(far, key=lambda item: -item[1]):
            print(f"far: {net} {length:.1f} um")
        fail(f"{len(far)} nets of the new logic are longer than {reach:.0f} um")


if __name__ == "__main__":
    main()
