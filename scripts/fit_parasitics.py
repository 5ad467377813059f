#!/usr/bin/env python3
"""Per-corner scale factors of the flow's parasitics, fitted to a sign-off run's SPEFs."""
import argparse
import json
import math
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CAPACITANCE_UNITS = {"PF": 1e3, "FF": 1.0}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}

# Nets under these totals are left out of the fit: their ratios are those of pin stubs, and
# their share of any path delay is small.
SMALL_CAPACITANCE = 1.0
SMALL_RESISTANCE = 1.0
# Nets over this capacitance, in fF, are fitted apart as well, since the long wires carry the
# disagreement that the factors are meant to cover.
LONG_CAPACITANCE = 50.0


class FitError(Exception):
    pass


# SPEF
# Total capacitance in fF from the D_NET line and the sum of the RES section in ohms, by net
# name, with the unit lines of the header applied.
def read_spef(path):
    if not os.path.isfile(path):
        raise FitError(f"missing {path}")
    names = {}
    nets = {}
    capacitance_unit = None
    resistance_unit = None
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("*"):
                fields = text.split()
                keyword = fields[0]
                if keyword == "*C_UNIT":
                    capacitance_unit = float(fields[1]) * CAPACITANCE_UNITS[fields[2].upper()]
                elif keyword == "*R_UNIT":
                    resistance_unit = float(fields[1]) * RESISTANCE_UNITS[fields[2].upper()]
                elif keyword == "*NAME_MAP":
                    section = "names"
                elif keyword == "*D_NET":
                    if capacitance_unit is None or resistance_unit is None:
                        raise FitError(f"{path}: D_NET before the unit lines")
                    name = names.get(fields[1], fields[1]).replace("\\", "")
                    net = [float(fields[2]) * capacitance_unit, 0.0]
                    nets[name] = net
                    section = "net"
                elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "ports"
                elif keyword == "*RES":
                    section = "res"
                elif keyword in ("*CONN", "*CAP"):
                    section = keyword
                elif keyword == "*END":
                    section = None
                    net = None
                elif section == "names" and re.match(r"^\*\d+$", keyword):
                    names[keyword] = fields[1]
                elif section in ("*CONN", "*CAP", "res") and keyword in ("*I", "*P"):
                    continue
                elif section in (None, "names", "ports") and keyword in HEADER_KEYWORDS:
                    section = None
                else:
                    raise FitError(f"{path}: line {number} not understood: {text[:80]}")
                continue
            if section == "res":
                fields = text.split()
                if len(fields) != 4:
                    raise FitError(f"{path}: line {number} is not a resistor: {text[:80]}")
                net[1] += float(fields[3]) * resistance_unit
            elif section not in ("*CONN", "*CAP", "ports"):
                raise FitError(f"{path}: line {number} outside a section: {text[:80]}")
    if not nets:
        raise FitError(f"{path}: no net")
    return nets


HEADER_KEYWORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                   "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}


# FIT
# Sign-off over flow, net by net, as a least-squares slope through the origin, so that the
# nets with the most capacitance or resistance weigh most.
def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def fit(pairs):
    if len(pairs) < 10:
        raise FitError(f"only {len(pairs)} nets to fit")
    factor = sum(signoff * flow for flow, signoff in pairs) / sum(flow * flow for flow, _ in pairs)
    ratios = [signoff / flow for flow, signoff in pairs]
    mean = sum(ratios) / len(ratios)
    residual = math.sqrt(sum((signoff - factor * flow) ** 2 for flow, signoff in pairs)
                         / sum(signoff * signoff for _, signoff in pairs))
    return {
        "factor": round(factor, 4),
        "nets": len(pairs),
        "ratio_p05": round(percentile(ratios, 0.05), 4),
        "ratio_median": round(percentile(ratios, 0.5), 4),
        "ratio_p95": round(percentile(ratios, 0.95), 4),
        "ratio_sd": round(math.sqrt(sum((ratio - mean) ** 2 for ratio in ratios) / len(ratios)), 4),
        "relative_residual": round(residual, 4),
        "beyond_10_percent": sum(1 for ratio in ratios if abs(ratio / factor - 1) > 0.1),
    }


def pairs_of(flow, signoff, index, small, floor=0.0):
    return [(flow[name][index], signoff[name][index]) for name in flow
            if name in signoff and flow[name][index] >= max(small, floor) and signoff[name][index] > 0]


# One kind of the flow's parasitics against the sign-off's, each level and corner, and pooled
# over the levels for each corner.
def compare(label, levels, result):
    pooled_corners = {}
    for corner, signoff_corner in CORNERS.items():
        pooled = {"capacitance": [], "resistance": [], "long_capacitance": [], "long_resistance": []}
        for level, flow_folder, signoff_folder in levels:
            flow = read_spef(os.path.join(flow_folder, f"{level}_{corner}.spef"))
            signoff = read_spef(os.path.join(signoff_folder, f"{signoff_corner}.spef"))
            common = set(flow) & set(signoff)
            if len(common) < 0.99 * len(signoff):
                raise FitError(f"{label} {level} {corner}: only {len(common)} of the sign-off's {len(signoff)} "
                               f"nets are in the flow's SPEF")
            figures = {"nets_flow": len(flow), "nets_signoff": len(signoff), "nets_common": len(common)}
            for quantity, index, small in (("capacitance", 0, SMALL_CAPACITANCE), ("resistance", 1, SMALL_RESISTANCE)):
                pairs = pairs_of(flow, signoff, index, small)
                long_pairs = [(flow[name][index], signoff[name][index]) for name in common
                              if flow[name][0] >= LONG_CAPACITANCE and flow[name][index] >= small]
                figures[quantity] = fit(pairs)
                figures[f"long_{quantity}"] = fit(long_pairs)
                pooled[quantity] += pairs
                pooled[f"long_{quantity}"] += long_pairs
            result["levels"].setdefault(level, {}).setdefault(corner, {})[label] = figures
            print(f"{label} {level} {corner}: {len(common)} nets in both; capacitance "
                  f"x{figures['capacitance']['factor']} (median {figures['capacitance']['ratio_median']}, "
                  f"5-95% {figures['capacitance']['ratio_p05']} to {figures['capacitance']['ratio_p95']}), "
                  f"resistance x{figures['resistance']['factor']} (median {figures['resistance']['ratio_median']})")
        pooled_corners[corner] = {quantity: fit(pairs) for quantity, pairs in pooled.items()}
    return pooled_corners


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run name of the sign-off, such as R027")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "EXTRACTED_FOLDER", "ESTIMATED_FOLDER", "SIGNOFF_PARASITICS"),
                        help="level, folders of NAME_CORNER.spef of the flow's extraction and of its "
                             "global-route estimate, and the sign-off's parasitics folder")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    result = {
        "generated": f"by scripts/fit_parasitics.py from the sign-off SPEFs of run {arguments.run}; do not edit",
        "run": arguments.run,
        "method": "least-squares slope through the origin, sign-off over flow, per net; "
                  f"nets under {SMALL_CAPACITANCE} fF or {SMALL_RESISTANCE} ohm left out; "
                  f"long nets are those over {LONG_CAPACITANCE} fF",
        "corners": {},
        "levels": {},
    }
    extracted = compare("extracted", [(name, folder, signoff) for name, folder, _, signoff in arguments.level], result)
    estimated = compare("estimated", [(name, folder, signoff) for name, _, folder, signoff in arguments.level], result)

    # FLOW'S FACTORS
    # The flow takes the long nets' factors. Resistance is no single multiple of the flow's: the
    # sign-off's is about 2.3 times the extraction's plus 90 ohms a net, mostly vias, so the fit
    # over all nets (2.75 in run R027) is pulled up by short nets whose delay it hardly moves,
    # and read the sign-off's slowest edges and setup slack up to 0.34 ns and 0.17 ns too slow.
    # Estimates take the same factors. Their own capacitance fit spreads fifteen times as wide,
    # and in a session of the slow corner alone its factors (capacitance x1.17, resistance x0.51 in run
    # R027) read the global-route estimate of grade 2's routed top +0.406 ns at slow, against
    # +0.132 ns with the routed factors, +0.154 ns on the fitted extraction and the sign-off's
    # +0.193 ns (slice: +0.175, +0.253, +0.264 and +0.334 ns).
    for corner in CORNERS:
        result["corners"][corner] = {
            "flow": {"capacitance": extracted[corner]["long_capacitance"]["factor"],
                     "resistance": extracted[corner]["long_resistance"]["factor"]},
            "estimate": {"capacitance": extracted[corner]["long_capacitance"]["factor"],
                         "resistance": extracted[corner]["long_resistance"]["factor"]},
            "extracted": extracted[corner],
            "estimated": estimated[corner],
        }

    # The router's Tcl has no JSON reader, so the routed factors go to the flow as a Tcl dict.
    with open(arguments.tcl, "w") as target:
        target.write(f"# Generated by scripts/fit_parasitics.py from the sign-off SPEFs of run {arguments.run}; "
                     "do not edit. The long nets' fit, with the spread in corner_rc.json.\n")
        target.write("set corner_rc_scales {\n")
        for corner, figures in result["corners"].items():
            target.write(f"    {corner} {{capacitance {figures['flow']['capacitance']} "
                         f"resistance {figures['flow']['resistance']}}}\n")
        target.write("}\n")
    with open(arguments.json, "w") as target:
        json.dump(result, target, indent=2)
        target.write("\n")
    for corner, figures in result["corners"].items():
        for label in ("extracted", "estimated"):
            fits = figures[label]
            print(f"FIT {corner} {label}: all nets capacitance x{fits['capacitance']['factor']} "
                  f"(sd {fits['capacitance']['ratio_sd']}, {fits['capacitance']['nets']} nets), "
                  f"resistance x{fits['resistance']['factor']} (sd {fits['resistance']['ratio_sd']}); "
                  f"long nets capacitance x{fits['long_capacitance']['factor']} "
                  f"(sd {fits['long_capacitance']['ratio_sd']}, {fits['long_capacitance']['nets']} nets), "
                  f"resistance x{fits['long_resistance']['factor']} (sd {fits['long_resistance']['ratio_sd']})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FitError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FIT FAIL: {error}")
        sys.exit(1)
