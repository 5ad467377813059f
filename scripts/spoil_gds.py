#!/usr/bin/env python3

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--add", action="append", default=[],
                        help="LAYER/DATATYPE:LEFT,BOTTOM,RIGHT,TOP in um, such as 5/0:1,1,3,1.5")
    parser.add_argument("--text", action="append", default=[], help="LAYER/DATATYPE:STRING:X,Y in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    for item in args.add:
        layer, box = item.split(":")
        number, datatype = (int(part) for part in layer.split("/"))
        left, bottom, right, upper = (float(part) for part in box.split(","))
        top.shapes(layout.layer(number, datatype)).insert(db.DBox(left, bottom, right, upper))
        print(f"{args.copy}: box on {number}/{datatype} at {box} um in {top.name}")
    for item in args.text:
        layer, string, place = item.split(":")
        number, datatype = (int(part) for part in layer.split("/"))
        x, y = (float(part) for part in place.split(","))
        top.shapes(layout.layer(number, datatype)).insert(db.DText(string, x, y))
        print(f"{args.copy}: text {string} on {number}/{datatype} at {place} um in {top.name}")
    layout.write(args.copy)


if __name__ == "__main__":
    main()
