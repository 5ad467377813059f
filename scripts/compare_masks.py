#!/usr/bin/env python3

import argparse
import csv
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# LAYER CLASSES
# A metal-only change may redraw the routing stack and nothing under it. Every datatype of these
# layers (drawing, pin, text, label, fill, slit and the rest) belongs to the stack.
METAL_STACK = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
}

# Every other layer of the kit's layer list is a base layer, and a difference on it fails:
#   Activ, GatPoly, PolyRes, Cont            the devices and their contacts; Cont is the last mask
#                                            under Metal1, so a contact moved is a base change
#   NWell, PWell, nBuLay, nSD, pSD,          wells, implants and oxides
#   ThickGateOx, SalBlock
#   MIM, Vmim                                the capacitor module, which sits in the stack but is
#                                            not routing
#   Passiv, dfpad                            pad openings
#   prBoundary, DigiBnd, SRAM, TEXT, Recog   markers that the DRC and LVS decks read
# The bipolar, photonic, sensor and back-side layers of the list are base layers for the same
# reason, although the digital flow draws none of them.


def stop(message):
    print(f"MASKS ERROR: {message}")
    sys.exit(2)


def layer_names(path):
    """The kit's layer list: (layer, datatype) to a name such as GatPoly.drawing."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the layer list {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].strip().split("/")
        names[(int(layer), int(datatype))] = name.strip()
    if not names:
        stop(f"no layer in {path}")
    return names


def read_gds(path):
    if not os.path.isfile(path):
        stop(f"missing GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def placements(layout, top):
    """How often each cell below the top is placed in the flattened top."""
    called = set(top.called_cells()) | {top.cell_index()}
    times = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if index not in called:
            continue
        for instance in layout.cell(index).each_inst():
            times[instance.cell_index] += times[index] * instance.cell_inst.size()
    return times


def texted_cells(layout):
    """Cells that hold a text on any layer, themselves or below."""
    texted = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        own = any(next(iter(cell.shapes(layer).each(db.Shapes.STexts)), None) is not None
                  for layer in layout.layer_indexes())
        if own or any(child in texted for child in cell.each_child_cell()):
            texted.add(index)
    return texted


def hierarchy(layout, top):
    """How each cell with texts places the cells with texts below it, by name and transformation."""
    texted = texted_cells(layout)
    called = (set(top.called_cells()) | {top.cell_index()}) & texted
    tree = {}
    for index in called:
        cell = layout.cell(index)
        tree[cell.name] = Counter((instance.cell.name, str(instance.cplx_trans), str(instance.a), str(instance.b),
                                   instance.na, instance.nb)
                                  for instance in cell.each_inst() if instance.cell_index in texted)
    return tree


def own_texts(layout, top, layer):
    called = set(top.called_cells()) | {top.cell_index()}
    texts = {}
    for index in called:
        cell = layout.cell(index)
        texts[cell.name] = Counter((shape.text_string, shape.text_trans.disp.x, shape.text_trans.disp.y)
                                   for shape in cell.shapes(layer).each(db.Shapes.STexts))
    return texts


def flat_texts(layout, top, layer):
    return Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(layer)).each())


def changed(first, second):
    return sum(((first - second) + (second - first)).values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS of the earlier release")
    parser.add_argument("--after", required=True, help="GDS of the later release")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=100.0, help="tile edge in um")
    args = parser.parse_args()

    names = layer_names(args.layers)
    start = time.time()
    before, before_top = read_gds(args.before)
    after, after_top = read_gds(args.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        stop(f"database units differ: {before.dbu} and {after.dbu} um")
    if before_top.name != after_top.name:
        stop(f"top cells differ: {before_top.name} and {after_top.name}")
    print(f"read {args.before} and {args.after} in {time.time() - start:.1f} s")

    # LAYERS OF EITHER GDS
    layers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    unnamed = sorted(layers - set(names))
    if unnamed:
        stop("layers not in the kit's layer list: " + ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))
    layers = sorted(layers)
    index_before = {key: before.layer(*key) for key in layers}
    index_after = {key: after.layer(*key) for key in layers}

    # FLAT XOR
    # One pass over tiles for every layer at once; each tile's result is clipped to the tile, so
    # the pieces add up without overlap.
    start = time.time()
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    results = {}
    for number, key in enumerate(layers):
        processor.input(f"a{number}", before, before_top.cell_index(), index_before[key])
        processor.input(f"b{number}", after, after_top.cell_index(), index_after[key])
        results[key] = db.Region()
        processor.output(f"o{number}", results[key])
        processor.queue(f"_output(o{number}, a{number} ^ b{number})")
    processor.execute("layer XOR")
    xor_seconds = time.time() - start

    # SHAPE AND TEXT COUNTS
    # Texts are not part of the XOR. When both hierarchies place the cells that hold texts in the
    # same way, a text differs only where a cell's own texts differ, counted once for each
    # placement of that cell; otherwise every text is flattened, which takes minutes. The
    # routing's via cells hold no text, so a metal-only change keeps the short way.
    start = time.time()
    placed_before = placements(before, before_top)
    placed_after = placements(after, after_top)
    same_tree = hierarchy(before, before_top) == hierarchy(after, after_top)
    times_by_name = {before.cell(index).name: times for index, times in placed_before.items()}
    rows = []
    for key in layers:
        name = names[key]
        stack = name.split(".")[0] in METAL_STACK
        region = results[key].merged()
        area = region.area() * before.dbu * before.dbu
        if same_tree:
            texts_before = own_texts(before, before_top, index_before[key])
            texts_after = own_texts(after, after_top, index_after[key])
            text_changes = sum(times_by_name.get(cell, 0) * changed(texts_before.get(cell, Counter()),
                                                                    texts_after.get(cell, Counter()))
                               for cell in set(texts_before) | set(texts_after))
        else:
            text_changes = changed(flat_texts(before, before_top, index_before[key]),
                                   flat_texts(after, after_top, index_after[key]))
        shapes_before = sum(times * before.cell(index).shapes(index_before[key]).size()
                            for index, times in placed_before.items())
        shapes_after = sum(times * after.cell(index).shapes(index_after[key]).size()
                           for index, times in placed_after.items())
        differs = region.count() > 0 or text_changes > 0
        rows.append({
            "layer": name, "gds": f"{key[0]}/{key[1]}", "class": "metal" if stack else "base",
            "differs": "yes" if differs else "no", "xor_area_um2": f"{area:.4f}",
            "xor_polygons": region.count(), "texts_changed": text_changes,
            "shapes_before": shapes_before, "shapes_after": shapes_after,
        })
    print(f"flat XOR of {len(layers)} layers in {xor_seconds:.1f} s with {args.threads} threads and "
          f"{args.tile:.0f} um tiles; shapes and texts counted in {time.time() - start:.1f} s, "
          f"{'by cell in the same hierarchy' if same_tree else 'flat, as the hierarchies differ'}")

    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    # SUMMARY
    differing = [row for row in rows if row["differs"] == "yes"]
    for row in differing:
        print(f"differs: {row['layer']:<20} {row['gds']:>7} {row['class']:<5} XOR {float(row['xor_area_um2']):12.4f} um2 "
              f"in {row['xor_polygons']} polygons, {row['texts_changed']} texts changed, "
              f"shapes {row['shapes_before']} before and {row['shapes_after']} after")
    base = [row for row in differing if row["class"] == "base"]
    print(f"layers compared: {len(rows)}, differing: {len(differing)} "
          f"({len(differing) - len(base)} in the metal stack, {len(base)} base)")
    if base:
        print("MASKS FAIL: base layers differ: " + ", ".join(f"{row['layer']} ({row['gds']})" for row in base))
        sys.exit(1)
    print("MASKS PASS: " + ("only metal-stack layers differ" if differing else "no layer differs"))


if __name__ == "__main__":
    main()
