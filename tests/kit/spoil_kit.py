#!/usr/bin/env python3
import os
import re
import shutil
import sys
from decimal import Decimal

# Writes a copy of the requalified kit with five faults that the kit check must find: the
# coupling capacitance of the first row of "Metal 3 OVER 0" at 1.2 times the installed value,
# sg13g2_xor2_1 without its dont_use in the slow Liberty file, the Metal4 resistance of the
# layer RC raised by 10%, sg13g2_mux4_1 put back into the cell LEF, and sg13g2_dlygate4sd3_1
# left out of the banned cells' own LEF.
source, target = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
rules = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "librelane", "openrcx", "IHP_rcx_patterns.rules")
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)


def edit(name, change):
    path = os.path.join(target, name)
    with open(path, newline="") as file:
        text = file.read()
    spoiled = change(text)
    if spoiled == text:
        sys.exit(f"spoil_kit: {name} left unchanged")
    with open(path, "w", newline="") as file:
        file.write(spoiled)


# METAL3 COUPLING AT 1.2
with open(rules) as file:
    installed_row = re.search(r"^Metal 3 OVER 0\nDIST count \d+ width \S+\n(\S+) (\S+) ", file.read(), re.M)
coupling = Decimal(installed_row.group(2)) * Decimal("1.2")
edit("IHP_rcx_patterns.rules", lambda text: re.sub(
    r"^(Metal 3 OVER 0\nDIST count \d+ width \S+\n\S+ )(\S+)", lambda match: match.group(1) + str(coupling),
    text, count=1, flags=re.M))

# XOR2 LEFT UNMARKED
edit("sg13g2_stdcell_slow_1p08V_125C.lib", lambda text: re.sub(
    r"(cell \(sg13g2_xor2_1\) \{\n)\s*dont_use : true ;\n", r"\1", text, count=1))

# METAL4 RESISTANCE
edit("setRC.tcl", lambda text: re.sub(
    r"(-layer Metal4 -resistance )(\S+)", lambda match: match.group(1) + str(Decimal(match.group(2)) * Decimal("1.1")),
    text, count=1))

# MUX4 BACK IN THE LEF
with open(os.path.join(platform, "lef", "sg13g2_stdcell.lef")) as file:
    macro = re.search(r"^MACRO sg13g2_mux4_1\n.*?^END sg13g2_mux4_1\n\n", file.read(), re.M | re.S).group(0)
edit("sg13g2_stdcell.lef", lambda text: text.replace("MACRO sg13g2_nand2_1\n", macro + "MACRO sg13g2_nand2_1\n", 1))

# DELAY CELL LEFT OUT OF THE BANNED CELLS' LEF
edit("sg13g2_banned_cells.lef", lambda text: re.sub(
    r"^MACRO sg13g2_dlygate4sd3_1\n.*?^END sg13g2_dlygate4sd3_1\n\n?", "", text, count=1, flags=re.M | re.S))
