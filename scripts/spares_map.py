#!/usr/bin/env python3
import argparse
import re
import sys

from palette_png import write_png

# Where a level's spare cells lie: standard cells shaded by how many stand in each pixel,
# macros grey, spares red, and with a plan the spares that it uses yellow. Tie cells and fill
# are not drawn.
PALETTE = [
    (0, 0, 0),            # empty
    (255, 255, 255),      # outline
    (90, 90, 90),         # macro
    (20, 40, 110),        # a few standard cells
    (40, 90, 160),
    (70, 150, 200),       # many standard cells
    (230, 30, 30),        # spare
    (250, 220, 40),       # spare that the plan uses
]
EMPTY, OUTLINE, MACRO, SPARSE, MEDIUM, DENSE, SPARE, USED = range(len(PALETTE))
LEFT_OUT = re.compile(r"^sg13g2_(fill|decap|antennanp|tie)")
SPARE_NAME = re.compile(r"^spare_\d+_[a-z0-9]+_\d+$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;", re.M)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--um-per-pixel", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plan", help="a metal-only change's plan.csv, whose spares are drawn apart")
    arguments = parser.parse_args()

    used = set()
    if arguments.plan:
        with open(arguments.plan) as handle:
            for line in handle.readlines()[1:]:
                instance, _, role = line.split(",")[:3]
                if not role.endswith(" chain host"):
                    used.add(instance)
        if not used:
            sys.exit(f"spares_map: {arguments.plan} uses no spare")

    text = open(arguments.def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    sizes = macro_sizes(arguments.lef)
    scale = arguments.um_per_pixel
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    counts = [[0] * width for _ in range(height)]
    pixels = [[EMPTY] * width for _ in range(height)]

    def pixel(x, y):
        return min(width - 1, int((x - die[0]) / scale)), min(height - 1, int((die[3] - y) / scale))

    spares = []
    macros = 0
    for name, master, x, y, orient in COMPONENT.findall(text):
        x, y = int(x) / units, int(y) / units
        if master in sizes and sizes[master][0] > 20:
            macro_width, macro_height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                macro_width, macro_height = macro_height, macro_width
            left, top = pixel(x, y + macro_height)
            right, bottom = pixel(x + macro_width, y)
            for row in range(top, bottom + 1):
                for column in range(left, right + 1):
                    pixels[row][column] = MACRO
            macros += 1
        elif SPARE_NAME.match(name.replace("\\", "")):
            spares.append((x, y, name.replace("\\", "") in used))
        elif not LEFT_OUT.match(master):
            column, row = pixel(x, y)
            counts[row][column] += 1
    if not spares:
        sys.exit(f"spares_map: {arguments.def_path} holds no spare cell")

    densest = max(max(row) for row in counts)
    for row in range(height):
        for column in range(width):
            count = counts[row][column]
            if count:
                share = count / densest
                pixels[row][column] = SPARSE if share < 0.25 else MEDIUM if share < 0.5 else DENSE
    for x, y, taken in sorted(spares, key=lambda spare: spare[2]):
        column, row = pixel(x, y)
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    pixels[row + dy][column + dx] = USED if taken else SPARE
    for column in range(width):
        pixels[0][column] = pixels[height - 1][column] = OUTLINE
    for row in range(height):
        pixels[row][0] = pixels[row][width - 1] = OUTLINE

    write_png(arguments.out, width, height, PALETTE, pixels)
    taken = sum(1 for spare in spares if spare[2])
    if arguments.plan and taken != len(used):
        sys.exit(f"spares_map: the plan uses {len(used)} spares and {taken} of them are in the DEF")
    print(f"{arguments.out}: {len(spares)} spares, {taken} used, {macros} macros, {width} x {height} pixels")


if __name__ == "__main__":
    main()
