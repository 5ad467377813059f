#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

LEVELS = 6
STEP = 255 / (LEVELS - 1)


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path}: not a PNG")
    position = 8
    compressed = b""
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    if header is None:
        sys.exit(f"{path}: no header")
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    size = 3 if colour == 2 else 4
    stride = width * size
    raw = zlib.decompress(compressed)
    rows = []
    previous = bytearray(stride)
    at = 0
    for _ in range(height):
        kind = raw[at]
        line = bytearray(raw[at + 1:at + 1 + stride])
        at += 1 + stride
        if kind == 1:
            for x in range(size, stride):
                line[x] = (line[x] + line[x - size]) & 255
        elif kind == 2:
            for x in range(stride):
                line[x] = (line[x] + previous[x]) & 255
        elif kind == 3:
            for x in range(stride):
                left = line[x - size] if x >= size else 0
                line[x] = (line[x] + (left + previous[x]) // 2) & 255
        elif kind == 4:
            for x in range(stride):
                a = line[x - size] if x >= size else 0
                b = previous[x]
                c = previous[x - size] if x >= size else 0
                p = a + b - c
                pa, pb, pc = abs(p - a), abs(p - b), abs(p - c)
                line[x] = (line[x] + (a if pa <= pb and pa <= pc else b if pb <= pc else c)) & 255
        elif kind != 0:
            sys.exit(f"{path}: unknown row filter {kind}")
        rows.append(bytes(line))
        previous = line
    return width, height, size, rows


def write_png(path, width, height, palette, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    pixels = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", bytes(channel for colour in palette for channel in colour)))
        out.write(chunk(b"IDAT", zlib.compress(pixels, 9)))
        out.write(chunk(b"IEND", b""))


# A rendered layout is written again with 216 colours, six levels a channel, which makes the
# file about a sixth as large.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    width, height, size, rows = read_png(args.source)
    palette = [(round(r * STEP), round(g * STEP), round(b * STEP))
               for r in range(LEVELS) for g in range(LEVELS) for b in range(LEVELS)]
    level = [min(LEVELS - 1, int(value / STEP + 0.5)) for value in range(256)]
    indexed = []
    for row in rows:
        indexed.append(bytes(level[row[x]] * LEVELS * LEVELS + level[row[x + 1]] * LEVELS + level[row[x + 2]]
                             for x in range(0, width * size, size)))
    write_png(args.target, width, height, palette, indexed)


if __name__ == "__main__":
    main()
