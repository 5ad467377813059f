#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
from decimal import Decimal

BANNED_CELLS = ("sg13g2_mux2_1", "sg13g2_mux4_1", "sg13g2_xor2_1", "sg13g2_xnor2_1", "sg13g2_dlygate4sd3_1")
SCALED_METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
FACTOR = Decimal("1.1")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
DONT_USE = "dont_use : true ;"


class KitError(Exception):
    pass


def require(condition, text):
    if not condition:
        raise KitError(text)


# NUMBERS
# The product is exact in decimal, so the written value is 1.1 times the installed text to
# the last digit. It keeps the installed notation (exponent letter and width, or plain).
def scale(token, factor=FACTOR):
    value = Decimal(token) * factor
    if value == 0:
        return token
    exponent_match = re.search(r"([eE])([-+]?)(\d+)$", token)
    if not exponent_match:
        return format(value, "f")
    sign, digits, _ = value.as_tuple()
    digits = "".join(str(digit) for digit in digits)
    mantissa = digits[0] + ("." + digits[1:] if len(digits) > 1 else "")
    exponent = value.adjusted()
    exponent_sign = "-" if exponent < 0 else exponent_match.group(2).replace("-", "")
    width = len(exponent_match.group(3))
    return f"{'-' if sign else ''}{mantissa}{exponent_match.group(1)}{exponent_sign}{abs(exponent):0{width}d}"


def read_lines(path):
    require(os.path.isfile(path), f"installed file missing: {path}")
    with open(path, newline="") as source:
        return source.read().splitlines(keepends=True)


def write_lines(path, lines):
    with open(path, "w", newline="") as target:
        target.writelines(lines)


# TECHNOLOGY LEF
# Area and edge capacitance of Metal1 to Metal5, one value each.
def requalify_tech_lef(lines):
    layer_start = re.compile(r"^\s*LAYER\s+(\S+)\s*$")
    capacitance = re.compile(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$", re.S)
    found = {metal: [] for metal in SCALED_METALS}
    layer = None
    result = []
    for line in lines:
        start = layer_start.match(line)
        if start:
            layer = start.group(1)
        elif layer and re.match(rf"^\s*END\s+{re.escape(layer)}\s*$", line):
            layer = None
        match = capacitance.match(line)
        if layer in found and match:
            found[layer].append(match.group(1).split()[0])
            line = match.group(1) + scale(match.group(2)) + match.group(3)
        result.append(line)
    for metal, keywords in found.items():
        require(sorted(keywords) == ["CAPACITANCE", "EDGECAPACITANCE"],
                f"tech LEF: {metal} has capacitance entries {keywords}, expected one area and one edge value")
    return result, 2 * len(SCALED_METALS)


# STANDARD-CELL LEF
# A banned MACRO goes from its MACRO line to its END line, with the one blank line after it.
def requalify_cell_lef(lines):
    result = []
    removed = []
    index = 0
    while index < len(lines):
        start = re.match(r"^MACRO\s+(\S+)\s*$", lines[index])
        if start and start.group(1) in BANNED_CELLS:
            name = start.group(1)
            end = index
            while end < len(lines) and not re.match(rf"^END\s+{re.escape(name)}\s*$", lines[end]):
                end += 1
            require(end < len(lines), f"cell LEF: MACRO {name} has no END line")
            end += 1
            if end < len(lines) and lines[end].strip() == "":
                end += 1
            removed.append(name)
            REMOVED_MACROS.append(lines[index:end])
            index = end
            continue
        result.append(lines[index])
        index += 1
    for name in BANNED_CELLS:
        require(removed.count(name) == 1, f"cell LEF: MACRO {name} found {removed.count(name)} times, expected once")
    return result, len(removed)


# The banned cells' abstracts, removed above, make a LEF of their own with the installed
# header and end. It serves only to read the frozen layout, which still holds them.
REMOVED_MACROS = []


def banned_cell_lef(lines):
    require(len(REMOVED_MACROS) == len(BANNED_CELLS), "banned-cell LEF: the cell LEF was not requalified first")
    first = next(index for index, line in enumerate(lines) if re.match(r"^MACRO\s", line))
    last = max(index for index, line in enumerate(lines) if re.match(r"^END\s+LIBRARY\s*$", line))
    result = lines[:first] + [line for macro in REMOVED_MACROS for line in macro] + lines[last:]
    return result, len(REMOVED_MACROS)


# LIBERTY
# The mark goes in as the cell group's first attribute, at the indent of the line after it.
def requalify_liberty(lines, label):
    result = []
    marked = []
    for index, line in enumerate(lines):
        result.append(line)
        start = re.match(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{\s*$", line)
        if not start or start.group(1) not in BANNED_CELLS:
            continue
        name = start.group(1)
        require(index + 1 < len(lines), f"{label}: cell {name} is cut short")
        depth = 0
        for body in lines[index:]:
            depth += body.count("{") - body.count("}")
            if depth == 1:
                require(not re.match(r"^\s*dont_use\s*:", body), f"{label}: cell {name} already has dont_use")
            if depth == 0:
                break
        indent = re.match(r"^(\s*)", lines[index + 1]).group(1)
        ending = "\r\n" if line.endswith("\r\n") else "\n"
        result.append(f"{indent}{DONT_USE}{ending}")
        marked.append(name)
    for name in BANNED_CELLS:
        require(marked.count(name) == 1, f"{label}: cell {name} found {marked.count(name)} times, expected once")
    return result, len(marked)


# EXTRACTION RULES
# Every pattern table is "Metal N <class> ..." then "DIST count K width W", K rows and
# "END DIST". Layers are numbered from Metal1 (1) to TopMetal2 (7).
#
# In the OVER, UNDER, OVERUNDER and DIAGUNDER tables a row is spacing, coupling capacitance,
# fringe capacitance and resistance. Columns 2 and 3 are scaled, columns 1 and 4 are kept.
# The RESOVER tables are resistance only (two neighbour spacings, a third distance that is 0
# or repeats the first on the closing row, then resistance) and are kept whole.
#
# A table belongs to the wire whose layer opens its header, so "Metal 5 UNDER 6" (Metal5
# below TopMetal1) is scaled and "Metal 6 OVER 3" (TopMetal1 over Metal3) is not.
RULES_KEPT_LINES = re.compile(
    r"^(Extraction Rules for OpenRCX|DIAGMODEL ON|LayerCount \d+|DensityRate [\d ]+|DensityModel \d+|"
    r"END DensityModel \d+|WIDTH Table \d+ entries:[\d. ]*|Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)|)$")
TABLE_HEADER = re.compile(r"^Metal (\d+) (RESOVER \d+|OVER \d+|UNDER \d+|DIAGUNDER \d+|OVER \d+ UNDER \d+)$")
ROW = re.compile(r"^(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*)$")
RULES_NUMBER = re.compile(r"^-?\d+(\.\d*)?([eE][-+]?\d+)?$")
SCALED_RULES_LAYERS = range(1, 6)   # Metal1 to Metal5


def requalify_rules(lines, factor=FACTOR, layers=SCALED_RULES_LAYERS):
    result = []
    scaled = 0
    index = 0
    tables = 0
    while index < len(lines):
        text = lines[index].rstrip("\r\n")
        header = TABLE_HEADER.match(text)
        if not header:
            require(RULES_KEPT_LINES.match(text), f"rules: line {index + 1} not understood: {text!r}")
            result.append(lines[index])
            index += 1
            continue
        layer = int(header.group(1))
        resistance_only = header.group(2).startswith("RESOVER")
        result.append(lines[index])
        count_match = index + 1 < len(lines) and re.match(r"^DIST count (\d+) width \S+$", lines[index + 1].rstrip("\r\n"))
        require(count_match, f"rules: {text}: no DIST line after the header")
        result.append(lines[index + 1])
        count = int(count_match.group(1))
        rows = lines[index + 2:index + 2 + count]
        require(len(rows) == count, f"rules: {text}: file ends inside the table")
        for offset, row in enumerate(rows):
            fields = ROW.match(row.rstrip("\r\n"))
            require(fields, f"rules: line {index + 3 + offset} is not a row of four values: {row!r}")
            for column in (1, 3, 5, 7):
                require(RULES_NUMBER.match(fields.group(column)),
                        f"rules: line {index + 3 + offset} holds a value that is not a number: {row!r}")
            ending = row[len(row.rstrip("\r\n")):]
            if resistance_only:
                third = Decimal(fields.group(5))
                require(third == 0 or third == Decimal(fields.group(1)),
                        f"rules: line {index + 3 + offset} of {text} is not a resistance row")
            elif layer in layers:
                parts = list(fields.groups())
                for column in (2, 4):
                    if Decimal(parts[column]) != 0:
                        scaled += 1
                    parts[column] = scale(parts[column], factor)
                row = "".join(parts) + ending
            result.append(row)
        end = index + 2 + count
        require(end < len(lines) and lines[end].rstrip("\r\n") == "END DIST",
                f"rules: {text}: no END DIST after {count} rows")
        result.append(lines[end])
        index = end + 1
        if layer in layers and not resistance_only:
            tables += 1
    require(tables > 0, "rules: no capacitance table of Metal1 to Metal5 found")
    return result, scaled, tables


# LAYER RC
# The set_wire_rc lines give the average signal and clock wire, which lies on Metal1 to Metal5,
# so their capacitance is scaled as well.
def requalify_layer_rc(lines):
    found = []
    result = []
    for line in lines:
        command = re.match(r"^\s*(set_layer_rc|set_wire_rc)\b", line)
        layer = re.search(r"\s-layer\s+(\S+)", line)
        kind = re.search(r"\s-(signal|clock)\b", line)
        if command and command.group(1) == "set_layer_rc" and layer and layer.group(1) in SCALED_METALS:
            name = layer.group(1)
        elif command and command.group(1) == "set_wire_rc" and kind and not layer:
            name = kind.group(1)
        else:
            result.append(line)
            continue
        value = re.search(r"(\s-capacitance\s+)(\S+)", line)
        require(value, f"layer RC: no capacitance for {name}: {line.strip()}")
        line = line[:value.start(2)] + scale(value.group(2)) + line[value.end(2):]
        found.append(name)
        result.append(line)
    for name in SCALED_METALS + ("signal", "clock"):
        require(found.count(name) == 1, f"layer RC: {name} set {found.count(name)} times, expected once")
    return result, len(found)


def digest(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/kit")
    arguments = parser.parse_args()

    for variable in ("PDK_ROOT", "FLOW_HOME"):
        require(os.environ.get(variable), f"{variable} is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    cell_libraries = os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lib")
    os.makedirs(arguments.out, exist_ok=True)
    manifest = []

    # SOURCES AND EDITS
    jobs = [
        ("sg13g2_tech.lef", os.path.join(platform, "lef", "sg13g2_tech.lef"), requalify_tech_lef,
         "area and edge capacitance of Metal1 to Metal5 x 1.1 ({} values)"),
        ("sg13g2_stdcell.lef", os.path.join(platform, "lef", "sg13g2_stdcell.lef"), requalify_cell_lef,
         "{} banned MACROs removed: " + ", ".join(BANNED_CELLS)),
        ("sg13g2_banned_cells.lef", os.path.join(platform, "lef", "sg13g2_stdcell.lef"), banned_cell_lef,
         "the {} banned MACROs alone, with the installed header, for reading the frozen layout"),
    ]
    for corner in CORNERS:
        name = f"sg13g2_stdcell_{corner}.lib"
        jobs.append((name, os.path.join(cell_libraries, name),
                     lambda lines, label=name: requalify_liberty(lines, label),
                     "{} banned cells marked " + DONT_USE.replace(" ;", "")))
    jobs.append(("IHP_rcx_patterns.rules",
                 os.path.join(kit, "libs.tech", "librelane", "openrcx", "IHP_rcx_patterns.rules"),
                 requalify_rules,
                 "coupling and fringe capacitance of the Metal1 to Metal5 wire tables x 1.1 "
                 "({} non-zero values in {} tables), resistance kept"))
    jobs.append(("setRC.tcl", os.path.join(platform, "setRC.tcl"), requalify_layer_rc,
                 "capacitance of Metal1 to Metal5 and of the average signal and clock wire x 1.1 ({} lines), resistance kept"))

    # DERIVED FILES
    for name, source, edit, summary in jobs:
        lines, *figures = edit(read_lines(source))
        target = os.path.join(arguments.out, name)
        write_lines(target, lines)
        manifest.append(f"{name}\n  from {source}\n  sha256 {digest(source)}\n  {summary.format(*figures)}\n")

    with open(os.path.join(arguments.out, "manifest.txt"), "w") as target:
        target.write("Requalified kit, written by scripts/requalify_kit.py from the installed kit.\n\n")
        target.write("\n".join(manifest))
    print(f"requalified kit written to {arguments.out}: {len(jobs)} files and manifest.txt")


if __name__ == "__main__":
    try:
        main()
    except (KitError, ArithmeticError) as error:
        print(f"requalify_kit: {error}", file=sys.stderr)
        sys.exit(1)
