#!/usr/bin/env python3
import argparse
import csv
import re
import sys

from palette_png import write_png
from spares_map import COMPONENT, macro_sizes

# The sign-off's power of each placed cell summed over square bins of the level, drawn on a
# black-to-yellow scale in steps of the 99th percentile bin's power, above which every bin is
# yellow; macros grey, the outline white.
STEPS = 8
PALETTE = [(0, 0, 0), (255, 255, 255), (90, 90, 90)] + [
    (int(40 + 215 * step / (STEPS - 1)), int(10 + 200 * (step / (STEPS - 1)) ** 2), int(90 * (1 - step / (STEPS - 1))))
    for step in range(STEPS)]
EMPTY, OUTLINE, MACRO, FIRST = 0, 1, 2, 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--um-per-pixel", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    power = {}
    try:
        with open(arguments.power) as source:
            for row in csv.DictReader(source, delimiter="\t"):
                power[row["instance"]] = float(row["total_w"])
    except (OSError, KeyError, ValueError, TypeError) as error:
        sys.exit(f"power_map: {arguments.power} not read: {error}")
    if not power:
        sys.exit(f"power_map: {arguments.power} lists no instance")

    text = open(arguments.def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    sizes = macro_sizes(arguments.lef)
    scale = arguments.um_per_pixel
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    bins = [[0.0] * width for _ in range(height)]
    pixels = [[EMPTY] * width for _ in range(height)]

    def pixel(x, y):
        return min(width - 1, int((x - die[0]) / scale)), min(height - 1, int((die[3] - y) / scale))

    placed = 0.0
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
            continue
        watts = power.get(name.replace("\\", ""))
        if watts:
            column, row = pixel(x, y)
            bins[row][column] += watts
            placed += watts
    filled = sorted(value for row in bins for value in row if value > 0)
    if not filled:
        sys.exit(f"power_map: no cell of {arguments.def_path} has power in {arguments.power}")
    densest = filled[-1]
    top = filled[int(0.99 * (len(filled) - 1))]
    for row in range(height):
        for column in range(width):
            if bins[row][column] > 0:
                pixels[row][column] = FIRST + min(STEPS - 1, int(bins[row][column] / top * STEPS))
    for column in range(width):
        pixels[0][column] = pixels[height - 1][column] = OUTLINE
    for row in range(height):
        pixels[row][0] = pixels[row][width - 1] = OUTLINE
    write_png(arguments.out, width, height, PALETTE, pixels)
    print(f"{arguments.out}: {placed * 1e3:.3f} mW of standard cells placed, densest {scale:g} um bin "
          f"{densest * 1e6:.1f} uW, scale to {top * 1e6:.1f} uW, {width} x {height} pixels")


if __name__ == "__main__":
    main()
