#!/usr/bin/env python3

import argparse
import collections
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance of every net, in the file's capacitance unit scaled to fF."""
    names = {}
    caps = {}
    scale = None
    units = {"FF": 1.0, "PF": 1000.0, "NF": 1e6}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                scale = float(value) * units[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                if name.startswith("*") and name in names:
                    name = names[name]
                caps[unescape(name)] = float(total) * scale
            elif re.match(r"^\*\d+\s+\S", line) and not caps:
                key, value = line.split()[:2]
                names[key] = value
    if scale is None:
        raise ValueError(f"{path}: no *C_UNIT line")
    if not caps:
        raise ValueError(f"{path}: no *D_NET line")
    return caps


def read_def_routes(path):
    """Per net: wire length per layer in um, via count, patches, virtual jumps and pieces."""
    routes = {}
    dbu = None
    in_nets = False
    statement = []
    with open(path) as def_file:
        for line in def_file:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                name, route = parse_net(" ".join(statement), dbu)
                statement = []
                if name is not None:
                    routes[name] = route
    if dbu is None or not routes:
        raise ValueError(f"{path}: no units or no NETS section")
    return routes


def parse_net(text, dbu):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens or tokens[0] != "-":
        return None, None
    name = unescape(tokens[1])
    route = {"length": collections.Counter(), "vias": collections.Counter(), "patches": 0, "virtual": 0,
             "pieces": 0, "short": 0}
    index = 2
    layer = None
    last = None
    routing = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if routing:
                layer = tokens[index + 2]
                last = None
                route["pieces"] += 1
                index += 3
                continue
            index += 1
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            layer = tokens[index + 1]
            last = None
            route["pieces"] += 1
            index += 2
            continue
        if token == "RECT":
            route["patches"] += 1
            index += 7
            continue
        if token == "VIRTUAL":
            route["virtual"] += 1
            index += 5
            continue
        if token == "MASK":
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else float(values[0]) / dbu
            y = last[1] if values[1] == "*" else float(values[1]) / dbu
            if last is not None:
                length = abs(x - last[0]) + abs(y - last[1])
                route["length"][layer] += length
                if 0 < length < 1.0:
                    route["short"] += 1
            last = (x, y)
            index = close + 1
            continue
        if token == ";":
            break
        route["vias"][token] += 1
        index += 1
    return name, route


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--router", required=True, help="the router's SPEF")
    parser.add_argument("--openroad", required=True, help="OpenROAD's SPEF of the same DEF")
    parser.add_argument("--bound", type=float, default=0.20, help="relative difference listed")
    parser.add_argument("--floor", type=float, default=1.0, help="fF under which a difference is not listed")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    try:
        routes = read_def_routes(args.def_file)
        router = read_spef(args.router)
        openroad = read_spef(args.openroad)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"EXTRACTION COMPARE FAIL: could not read the inputs: {error}")
        return 1

    listed = []
    wired = 0
    for name, route in routes.items():
        length = sum(route["length"].values())
        if length <= 0 and not route["vias"]:
            continue
        wired += 1
        if name not in openroad:
            print(f"EXTRACTION COMPARE FAIL: net {name} is routed but has no OpenROAD extraction")
            return 1
        ours = router.get(name, 0.0)
        theirs = openroad[name]
        if ours <= 0.0:
            kind = "zero"
        elif abs(ours - theirs) > args.bound * theirs and abs(ours - theirs) > args.floor:
            kind = "differs"
        else:
            continue
        listed.append((kind, name, ours, theirs, length, route))

    label = f"{args.label}: " if args.label else ""
    print(f"{label}{wired} routed nets, {sum(1 for item in listed if item[0] == 'zero')} read without wire by the "
          f"router, {sum(1 for item in listed if item[0] == 'differs')} more than {args.bound:.0%} apart")
    print("kind\tnet\trouter_fF\topenroad_fF\tlength_um\tlayers\tvias\tpatches\tvirtual\tpieces\tshort")
    for kind, name, ours, theirs, length, route in sorted(listed, key=lambda item: -item[3]):
        layers = ",".join(f"{layer}:{value:.1f}" for layer, value in sorted(route["length"].items()))
        vias = sum(route["vias"].values())
        print(f"{kind}\t{name}\t{ours:.3f}\t{theirs:.3f}\t{length:.1f}\t{layers}\t{vias}\t{route['patches']}\t"
              f"{route['virtual']}\t{route['pieces']}\t{route['short']}")

    # What the listed nets share, against every routed net.
    def share(items, test):
        return sum(1 for item in items if test(item)) / max(len(items), 1)

    every = [route for route in routes.values() if sum(route["length"].values()) > 0 or route["vias"]]
    flagged = [item[5] for item in listed]
    features = {
        "patches": lambda route: route["patches"] > 0,
        "virtual": lambda route: route["virtual"] > 0,
        "TopMetal1": lambda route: route["length"].get("TopMetal1", 0) > 0,
        "short pieces": lambda route: route["short"] > 0,
    }
    for feature, test in features.items():
        print(f"{label}share with {feature}: listed {share(flagged, test):.3f}, every routed net {share(every, test):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
