#!/usr/bin/env python3
import re
import sys

# Writes a copy of a placed slice's DEF with three faults that the floorplan check must
# find: the lowest SRAM turned R0, lane_data[0] moved to the south edge, and one cell moved
# onto an SRAM.
source, target = sys.argv[1], sys.argv[2]
with open(source) as def_file:
    text = def_file.read()

sram = re.compile(r"(RM_IHPSG13_2P_512x32_c2_bm_bist \+ FIXED \( (\d+) (\d+) \)) FS")
first = sram.search(text)
text = text[:first.start()] + first.group(1) + " N" + text[first.end():]
sram_x, sram_y = int(first.group(2)), int(first.group(3))

lane = re.compile(r"(- lane_data\[0\] .*?\+ PLACED \( )(\d+) (\d+)( \) )(\w+)", re.S)
text = lane.sub(lambda match: f"{match.group(1)}{match.group(2)} 0{match.group(4)}S", text, count=1)

cell = re.compile(r"(- \S+ sg13g2_(?:nand|nor|inv)\S* \+ PLACED \( )(\d+) (\d+)( \) \w+)")
text = cell.sub(lambda match: f"{match.group(1)}{sram_x + 20000} {sram_y + 20000}{match.group(4)}", text, count=1)

with open(target, "w") as def_file:
    def_file.write(text)
