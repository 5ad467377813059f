#!/usr/bin/env python3
import argparse
import sys

from palette_png import write_png

# Share of the global router's capacity in use, in each gcell's fuller direction. The router
# counts the tracks that the layer adjustments hold back as used, so red marks a gcell over
# its adjusted capacity.
BANDS = [
    (0.5, (20, 40, 110)),      # under 50%
    (0.8, (30, 140, 110)),     # 50% to 80%
    (1.0, (230, 200, 40)),     # 80% to 100%
    (None, (220, 40, 30)),     # over 100%
]
EMPTY = (0, 0, 0)
OUTLINE = (255, 255, 255)


def band(usage, capacity):
    if capacity <= 0:
        return None
    share = usage / capacity
    for index, (limit, _) in enumerate(BANDS):
        if limit is None or share <= limit:
            return index
    return len(BANDS) - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("image")
    parser.add_argument("--scale", type=int, default=4, help="pixels a gcell")
    args = parser.parse_args()

    die = None
    macros = []
    gcells = []
    for number, line in enumerate(open(args.table), 1):
        fields = line.split()
        if fields and fields[0] == "die":
            die = tuple(float(value) for value in fields[1:3])
        elif fields and fields[0] == "macro":
            macros.append(tuple(float(value) for value in fields[1:5]))
        elif fields and fields[0] == "gcell":
            gcells.append(tuple(float(value) for value in fields[1:9]))
        else:
            sys.exit(f"{args.table}:{number}: unread line: {line.strip()}")
    if die is None or not gcells:
        sys.exit(f"{args.table}: no die or no gcells")

    xs = sorted({cell[0] for cell in gcells})
    ys = sorted({cell[1] for cell in gcells})
    column = {x: index for index, x in enumerate(xs)}
    row = {y: index for index, y in enumerate(ys)}
    width = len(xs) * args.scale
    height = len(ys) * args.scale
    palette = [colour for _, colour in BANDS] + [EMPTY, OUTLINE]
    pixels = [bytearray([len(BANDS)] * width) for _ in range(height)]

    over = 0
    for x0, y0, x1, y1, h_usage, h_capacity, v_usage, v_capacity in gcells:
        bands = [b for b in (band(h_usage, h_capacity), band(v_usage, v_capacity)) if b is not None]
        if not bands:
            continue
        if max(bands) == len(BANDS) - 1:
            over += 1
        left = column[x0] * args.scale
        top = height - (row[y0] + 1) * args.scale
        for y in range(top, top + args.scale):
            pixels[y][left:left + args.scale] = bytes([max(bands)]) * args.scale

    # Macro outlines, in the same gcell grid
    def to_x(value):
        return min(width - 1, max(0, round(value / die[0] * width)))

    def to_y(value):
        return min(height - 1, max(0, height - 1 - round(value / die[1] * height)))

    white = len(BANDS) + 1
    for x0, y0, x1, y1 in macros:
        for x in range(to_x(x0), to_x(x1) + 1):
            pixels[to_y(y0)][x] = white
            pixels[to_y(y1)][x] = white
        for y in range(to_y(y1), to_y(y0) + 1):
            pixels[y][to_x(x0)] = white
            pixels[y][to_x(x1)] = white

    write_png(args.image, width, height, palette, pixels)
    print(f"{len(gcells)} gcells, {over} over their adjusted capacity")


if __name__ == "__main__":
    main()
