#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Read the hand-off GDS back and compare its pins with the abstract.")
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True, help="the hand-off abstract")
parser.add_argument("--top", required=True)
parser.add_argument("--bands", nargs=3, type=float, required=True, metavar=("FIRST", "WIDTH", "PERIOD"))
parser.add_argument("--macros", type=int, required=True, help="SRAM macros expected as black boxes")
args = parser.parse_args()

# ASAP7 layer numbers of the platform's map: M4, M5 and M7 drawn on datatype 0, pin shapes on
# 251 and pin labels on 2.
METALS = {"M4": 40, "M5": 50, "M7": 70}
DRAWN, PIN, LABEL = 0, 251, 2
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: gds: {text}")


def finish():
    print(f"readback gds: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def side(box, width, height):
    edges = []
    if box.left <= 1e-6:
        edges.append("west")
    if box.right >= width - 1e-6:
        edges.append("east")
    if box.bottom <= 1e-6:
        edges.append("south")
    if box.top >= height - 1e-6:
        edges.append("north")
    return edges


# ABSTRACT
# Pin names, shapes and the outline of the LEF, to compare the two views.
try:
    lef = open(args.lef).read()
except OSError as error:
    fail(str(error))
    finish()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.MULTILINE)
if not size:
    fail(f"no SIZE in {args.lef}")
    finish()
width, height = float(size.group(1)), float(size.group(2))
lef_sides = {}
for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", lef, re.MULTILINE | re.DOTALL):
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    boxes = [db.DBox(*map(float, rect)) for rect in re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", body)]
    lef_sides[name] = sorted({edge for box in boxes for edge in side(box, width, height)})
if not lef_sides:
    fail(f"no signal pins read from {args.lef}")
    finish()

# LAYOUT
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds} is not readable: {error}")
    finish()
top = layout.cell(args.top)
if top is None or len(layout.top_cells()) != 1:
    fail(f"top cells {[cell.name for cell in layout.top_cells()]}, expected {args.top} alone")
    finish()
outline = top.dbbox()
print(f"readback gds: {args.top}, {outline.width():.3f} x {outline.height():.3f} um")
if abs(outline.width() - width) > 1e-3 or abs(outline.height() - height) > 1e-3:
    fail(f"outline {outline.width():.3f} x {outline.height():.3f} um, the abstract {width:.3f} x {height:.3f} um")

empty = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.bbox().empty():
        empty[cell.name] = empty.get(cell.name, 0) + 1
boxes = sum(count for name, count in empty.items() if name.startswith("fakeram"))
print(f"readback gds: {boxes} SRAM macros as black boxes ({', '.join(f'{name} {count}' for name, count in sorted(empty.items()))})")
if boxes != args.macros or any(not name.startswith("fakeram") for name in empty):
    fail(f"{boxes} SRAM black boxes, expected {args.macros}, and no other empty cell")

# PINS
# Each label names the pin shape under it. Its edge must be the one the abstract gives.
gds_sides = {}
for metal, number in METALS.items():
    shapes = [shape.dbbox() for shape in top.shapes(layout.layer(number, PIN)).each()]
    for shape in top.shapes(layout.layer(number, LABEL)).each(db.Shapes.STexts):
        text = shape.dtext
        if text.string in ("VDD", "VSS"):
            continue
        under = [box for box in shapes if box.contains(text.position())]
        if not under:
            fail(f"label {text.string} on {metal} has no pin shape under it")
            continue
        gds_sides[text.string] = sorted({edge for box in under for edge in side(box, width, height)})
counts = {}
for name, edges in gds_sides.items():
    key = edges[0] if len(edges) == 1 else "none"
    counts[key] = counts.get(key, 0) + 1
print(f"readback gds: {len(gds_sides)} signal pins, " +
      ", ".join(f"{key} {counts.get(key, 0)}" for key in ("west", "east", "north", "south", "none")))
missing = sorted(set(lef_sides) - set(gds_sides))
extra = sorted(set(gds_sides) - set(lef_sides))
moved = sorted(name for name in set(lef_sides) & set(gds_sides) if lef_sides[name] != gds_sides[name])
if missing:
    fail(f"{len(missing)} pins of the abstract have no pin in the GDS: {missing[:10]}")
if extra:
    fail(f"{len(extra)} GDS pins are not in the abstract: {extra[:10]}")
if moved:
    fail(f"{len(moved)} pins sit on another edge than in the abstract: {moved[:10]}")
if counts.get("none"):
    fail(f"{counts['none']} pins are on no single edge")

# RESERVED M7 BANDS
# Every M7 shape of the whole hierarchy, wires, straps and pins alike, must keep out of the bands.
first, band_width, period = args.bands
bands = []
left = first
while left < width:
    bands.append((left, min(left + band_width, width)))
    left += period
m7 = 0
inside = 0
for datatype in (DRAWN, PIN):
    shapes = top.begin_shapes_rec(layout.layer(METALS["M7"], datatype))
    while not shapes.at_end():
        box = shapes.shape().dbbox().transformed(shapes.dtrans())
        m7 += 1
        for left, right in bands:
            if box.left < right - 1e-6 and box.right > left + 1e-6:
                inside += 1
                if inside <= 10:
                    fail(f"M7 shape {box} enters the band {left:.3f} to {right:.3f} um")
        shapes.next()
print(f"readback gds: {len(bands)} M7 bands, {m7} M7 shapes, {inside} of them in a band")
if inside > 10:
    fail(f"{inside} M7 shapes in the bands in all")
if m7 == 0:
    fail("no M7 shape at all, so the layer map is not the one expected")

finish()
