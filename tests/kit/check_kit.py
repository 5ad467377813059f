#!/usr/bin/env python3
import argparse
import os
import re
import sys

BANNED = {"sg13g2_mux2_1", "sg13g2_mux4_1", "sg13g2_xor2_1", "sg13g2_xnor2_1", "sg13g2_dlygate4sd3_1"}
METALS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
RULES_METALS = {"1", "2", "3", "4", "5"}   # layer numbers of the extraction rules, TopMetal1 is 6
RATIO = 1.1
TOLERANCE = 1e-6
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
SHOWN_PROBLEMS = 8


def read(path):
    with open(path, newline="") as source:
        return source.read().splitlines(keepends=True)


# A changed line must match its installed line piece for piece, spaces included, except for
# the words at the given positions, which must be 1.1 times the installed values.
def scaled_words(before, after, positions, where, problems):
    before_pieces, after_pieces = re.split(r"(\s+)", before), re.split(r"(\s+)", after)
    words = [index for index, piece in enumerate(before_pieces) if piece and not piece.isspace()]
    targets = {words[position] for position in positions if position < len(words)}
    if len(before_pieces) != len(after_pieces) or len(targets) != len(positions):
        problems.append(f"{where} changed beyond its values: {after.strip()!r}")
        return 0
    for index, (piece, after_piece) in enumerate(zip(before_pieces, after_pieces)):
        if index not in targets and piece != after_piece:
            label = ""
            if index in words and words.index(index) > 0:
                previous = before_pieces[words[words.index(index) - 1]]
                label = f"column {words.index(index) + 1} " if NUMBER.match(previous) else previous + " "
            problems.append(f"{where}: {label}{piece!r} changed to {after_piece!r}")
            return 0
    count = 0
    for index in sorted(targets):
        installed, derived = before_pieces[index], after_pieces[index]
        column = f" column {words.index(index) + 1}" if len(positions) > 1 else ""
        if not NUMBER.match(installed) or not NUMBER.match(derived):
            problems.append(f"{where}{column}: {installed!r} -> {derived!r} is not a number")
        elif float(installed) == 0:
            if float(derived) != 0:
                problems.append(f"{where}{column}: 0 -> {derived}")
        elif abs(float(derived) / float(installed) / RATIO - 1) > TOLERANCE:
            problems.append(f"{where}{column}: {installed} -> {derived}, ratio {float(derived) / float(installed):.7f}")
        else:
            count += 1
    return count


def same_length(installed, derived, problems):
    if len(installed) != len(derived):
        problems.append(f"{len(derived)} lines against {len(installed)} installed")
        return False
    return True


def unchanged(number, before, after, problems):
    if before != after:
        problems.append(f"line {number} changed: {after.strip()!r}")


# TECHNOLOGY LEF
def check_tech_lef(installed, derived):
    problems = []
    scaled = 0
    if not same_length(installed, derived, problems):
        return problems, ""
    layer = None
    for number, (before, after) in enumerate(zip(installed, derived), 1):
        words = before.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) == 2 and words == ["END", layer]:
            layer = None
        if layer in METALS and words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
            scaled += scaled_words(before, after, [2], f"line {number} ({layer} CPERSQDIST)", problems)
        elif layer in METALS and words[:1] == ["EDGECAPACITANCE"]:
            scaled += scaled_words(before, after, [1], f"line {number} ({layer} EDGECAPACITANCE)", problems)
        else:
            unchanged(number, before, after, problems)
    if not problems and scaled != 2 * len(METALS):
        problems.append(f"{scaled} capacitance values scaled, expected {2 * len(METALS)}")
    return problems, f"{scaled} area and edge capacitances of Metal1 to Metal5 x 1.1, all else identical"


# STANDARD-CELL LEF
# Each MACRO runs to the next MACRO or to END LIBRARY, blank lines included.
def macro_parts(lines):
    head, macros, tail = [], [], []
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) == 2:
            macros.append((words[1], [line]))
        elif words == ["END", "LIBRARY"] or tail:
            tail.append(line)
        elif macros:
            macros[-1][1].append(line)
        else:
            head.append(line)
    return head, macros, tail


# The text before the first MACRO and from END LIBRARY on must be the installed one.
def lef_parts(installed, derived):
    problems = []
    installed_head, installed_macros, installed_tail = macro_parts(installed)
    derived_head, derived_macros, derived_tail = macro_parts(derived)
    if derived_head != installed_head:
        problems.append("text before the first MACRO differs")
    if derived_tail != installed_tail:
        problems.append("END LIBRARY and the text after it differ")
    return problems, installed_macros, derived_macros


def check_cell_lef(installed, derived):
    problems, installed_macros, derived_macros = lef_parts(installed, derived)
    missing = BANNED - {name for name, _ in installed_macros}
    if missing:
        problems.append(f"installed LEF lacks {sorted(missing)}, so the check cannot run")
    present = sorted(BANNED & {name for name, _ in derived_macros})
    if present:
        problems.append(f"banned cells still in the LEF: {', '.join(present)}")
    kept = [(name, text) for name, text in installed_macros if name not in BANNED]
    derived_kept = [(name, text) for name, text in derived_macros if name not in BANNED]
    if [name for name, _ in derived_kept] != [name for name, _ in kept]:
        problems.append("the other cells are not the installed ones in the installed order")
    else:
        for (name, text), (_, derived_text) in zip(kept, derived_kept):
            if text != derived_text:
                problems.append(f"MACRO {name} differs from the installed one")
    return problems, f"{len(installed_macros) - len(kept)} banned cells absent, {len(kept)} cells identical"


# The banned cells' own LEF holds the installed header and end and exactly the banned MACROs,
# each as installed.
def check_banned_lef(installed, derived):
    problems, installed_macros, derived_macros = lef_parts(installed, derived)
    installed_text = dict(installed_macros)
    names = [name for name, _ in derived_macros]
    missing = sorted(BANNED - set(names))
    if missing:
        problems.append(f"banned cells missing: {', '.join(missing)}")
    others = sorted(set(names) - BANNED)
    if others:
        problems.append(f"cells that are not banned: {', '.join(others)}")
    if len(names) != len(set(names)):
        problems.append("a cell is given twice")
    for name, text in derived_macros:
        if name in BANNED and installed_text.get(name) != text:
            problems.append(f"MACRO {name} differs from the installed one")
    return problems, f"the {len(set(names) & BANNED)} banned cells alone, each identical to the installed one"

# LIBERTY
# The derived file is the installed one with one dont_use line added inside each banned cell,
# at the cell's own attribute level.
def check_liberty(installed, derived):
    problems = []
    dont_use = re.compile(r"^\s*dont_use\s*:\s*true\s*;\s*$")
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
    marked = {}
    installed_cells = set()
    cell = None
    cell_depth = None
    depth = 0
    position = 0
    for number, after in enumerate(derived, 1):
        before = installed[position] if position < len(installed) else None
        if before is not None and after == before:
            start = cell_start.match(before)
            if start and cell is None:
                cell, cell_depth = start.group(1), depth
                installed_cells.add(cell)
            depth += before.count("{") - before.count("}")
            if cell is not None and depth == cell_depth:
                cell = None
            if cell in BANNED and depth == cell_depth + 1 and dont_use.match(before):
                marked[cell] = marked.get(cell, 0) + 1
            position += 1
        elif dont_use.match(after) and cell is not None and depth == cell_depth + 1:
            if cell not in BANNED:
                problems.append(f"line {number}: dont_use added to {cell}, which is not banned")
            marked[cell] = marked.get(cell, 0) + 1
        else:
            problems.append(f"line {number} differs from installed line {position + 1}: {after.strip()!r}")
            break
    if not problems and position != len(installed):
        problems.append(f"derived file ends at installed line {position}")
    missing = BANNED - installed_cells
    if missing and not problems:
        problems.append(f"installed Liberty lacks {sorted(missing)}, so the check cannot run")
    for name in sorted(BANNED & installed_cells):
        if marked.get(name, 0) == 0:
            problems.append(f"{name} not marked dont_use")
        elif marked[name] > 1:
            problems.append(f"{name} marked dont_use {marked[name]} times")
    added = len(derived) - len(installed)
    return problems, f"{added} dont_use lines, in the {len(BANNED)} banned cells, all else identical"


# EXTRACTION RULES
# Rows of the OVER, UNDER, OVERUNDER and DIAGUNDER tables of Metal1 to Metal5 hold spacing,
# coupling, fringe and resistance, and only the two capacitances change. RESOVER tables and
# the tables of TopMetal1 and TopMetal2 stay as installed.
def check_rules(installed, derived):
    problems = []
    scaled = 0
    if not same_length(installed, derived, problems):
        return problems, ""
    table_header = re.compile(r"^Metal (\d+) ((OVER|UNDER|DIAGUNDER) \d+|OVER \d+ UNDER \d+)\s*$")
    table = None
    for number, (before, after) in enumerate(zip(installed, derived), 1):
        header = table_header.match(before)
        if header or before.startswith("Metal ") or before.startswith("END DIST"):
            table = before.strip() if header and header.group(1) in RULES_METALS else None
        if table and len(before.split()) == 4 and NUMBER.match(before.split()[0]):
            scaled += scaled_words(before, after, [1, 2], f"line {number} ({table})", problems)
        else:
            unchanged(number, before, after, problems)
    if not problems and scaled == 0:
        problems.append("no capacitance of Metal1 to Metal5 was found to scale")
    return problems, f"{scaled} coupling and fringe capacitances of Metal1 to Metal5 x 1.1, all else identical"


# LAYER RC
def check_layer_rc(installed, derived):
    problems = []
    scaled = 0
    if not same_length(installed, derived, problems):
        return problems, ""
    for number, (before, after) in enumerate(zip(installed, derived), 1):
        words = before.split()
        layer = words[words.index("-layer") + 1] if "-layer" in words[:-1] else None
        average = words[:1] == ["set_wire_rc"] and layer is None and ("-signal" in words or "-clock" in words)
        if "-capacitance" in words[:-1] and ((words[:1] == ["set_layer_rc"] and layer in METALS) or average):
            value = words.index("-capacitance") + 1
            scaled += scaled_words(before, after, [value], f"line {number} ({layer or words[1]})", problems)
        else:
            unchanged(number, before, after, problems)
    if not problems and scaled != len(METALS) + 2:
        problems.append(f"{scaled} lines scaled, expected {len(METALS) + 2}")
    return problems, f"{scaled} capacitances of Metal1 to Metal5 and the average wires x 1.1, all else identical"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default="build/kit")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/missing-FLOW_HOME"), "platforms", "ihp-sg13g2")
    pdk = os.path.join(os.environ.get("PDK_ROOT", "/missing-PDK_ROOT"), "ihp-sg13g2")
    libraries = os.path.join(pdk, "libs.ref", "sg13g2_stdcell", "lib")
    files = [
        ("sg13g2_tech.lef", os.path.join(platform, "lef", "sg13g2_tech.lef"), check_tech_lef),
        ("sg13g2_stdcell.lef", os.path.join(platform, "lef", "sg13g2_stdcell.lef"), check_cell_lef),
        ("sg13g2_banned_cells.lef", os.path.join(platform, "lef", "sg13g2_stdcell.lef"), check_banned_lef),
    ]
    for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
        name = f"sg13g2_stdcell_{corner}.lib"
        files.append((name, os.path.join(libraries, name), check_liberty))
    files.append(("IHP_rcx_patterns.rules",
                  os.path.join(pdk, "libs.tech", "librelane", "openrcx", "IHP_rcx_patterns.rules"), check_rules))
    files.append(("setRC.tcl", os.path.join(platform, "setRC.tcl"), check_layer_rc))

    failed = 0
    for name, installed_path, check in files:
        derived_path = os.path.join(arguments.kit, name)
        if not os.path.isfile(installed_path):
            problems, summary = [f"installed file {installed_path} missing"], ""
        elif not os.path.isfile(derived_path):
            problems, summary = [f"derived file {derived_path} missing"], ""
        else:
            try:
                problems, summary = check(read(installed_path), read(derived_path))
            except (OSError, ValueError, IndexError, UnicodeDecodeError) as error:
                problems, summary = [f"check stopped: {error!r}"], ""
        if problems:
            failed += 1
            print(f"FAIL {name}: {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
            for problem in problems[1:SHOWN_PROBLEMS]:
                print(f"     {problem}")
        else:
            print(f"PASS {name}: {summary}")

    manifest = os.path.join(arguments.kit, "manifest.txt")
    listed = open(manifest).read().split() if os.path.isfile(manifest) else []
    unlisted = [name for name, _, _ in files if name not in listed]
    if unlisted:
        failed += 1
        print(f"FAIL manifest.txt: {'missing' if not listed else 'does not name ' + ', '.join(unlisted)}")
    else:
        print(f"PASS manifest.txt: names all {len(files)} derived files")

    total = len(files) + 1
    print(f"KIT {'FAIL' if failed else 'PASS'}: {total - failed} of {total} files pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
