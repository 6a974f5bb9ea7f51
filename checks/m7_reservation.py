#!/usr/bin/env python3
import argparse
import bisect
import glob
import os
import re
import sys

LAYER = "M7"
BAND_TRACKS = 64
PERIOD_TRACKS = 192
FREE_SHARE = 1 / 3

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
arguments = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def passed(text):
    print(f"pass {text}")


def stop(text):
    print(f"m7_reservation.py: {text}")
    print("M7 RESERVATION FAIL: could not check")
    sys.exit(1)


# TECHNOLOGY LEF
lef_dir = os.path.join(arguments.platform, "lef")
technology = sorted(glob.glob(os.path.join(lef_dir, "*tech*.lef")))
if len(technology) != 1:
    stop(f"{len(technology)} technology LEFs under {lef_dir}, need exactly one")
tech_text = open(technology[0]).read()
block = re.search(rf"^LAYER {LAYER}\s*\n(.*?)^END {LAYER}", tech_text, re.MULTILINE | re.DOTALL)
if not block:
    stop(f"no layer {LAYER} in {technology[0]}")
pitch = re.search(r"^\s*PITCH ([\d.]+)", block.group(1), re.MULTILINE)
default_width = re.search(r"^\s*WIDTH ([\d.]+)", block.group(1), re.MULTILINE)
direction = re.search(r"^\s*DIRECTION (\w+)", block.group(1), re.MULTILINE)
if not (pitch and default_width and direction):
    stop(f"{LAYER} in {technology[0]} lacks PITCH, WIDTH or DIRECTION")
if direction.group(1) != "VERTICAL":
    stop(f"{LAYER} runs {direction.group(1)}, the bands are drawn for a vertical layer")
pitch_um = float(pitch.group(1))
width_um = float(default_width.group(1))


def via_shapes(text, units):
    shapes = {}
    for found in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
        rects = []
        layer = None
        for line in found.group(2).splitlines():
            layer_line = re.match(r"\s*LAYER (\S+)", line)
            if layer_line:
                layer = layer_line.group(1)
            rect = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
            if rect and layer:
                rects.append((layer, tuple(float(v) * units for v in rect.groups())))
        shapes[found.group(1)] = rects
    return shapes


# DEF
try:
    text = open(arguments.def_file).read()
except OSError as error:
    stop(str(error))
found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not (found and die):
    stop(f"no UNITS or DIEAREA in {arguments.def_file}")
units = int(found.group(1))
die = [int(v) for v in die.groups()]
pitch = round(pitch_um * units)


def section(name, required=True):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
    if not found:
        if required:
            stop(f"no {name} section in {arguments.def_file}")
        return []
    items = [item.strip() for item in found.group(2).split(";") if item.strip()]
    if len(items) != int(found.group(1)):
        stop(f"{name} says {found.group(1)} items, {len(items)} read")
    return items


# TRACKS
tracks = re.findall(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {LAYER} ;", text, re.MULTILINE)
if len(tracks) != 1:
    stop(f"{len(tracks)} vertical track patterns for {LAYER} in the DEF, need one")
first_track, track_count, step = (int(v) for v in tracks[0])
if step != pitch:
    fail(f"{LAYER} tracks step {step / units} um, the technology pitch is {pitch_um} um")
track_x = [first_track + index * step for index in range(track_count)]

# VIAS
vias = via_shapes(tech_text, units)
for item in section("VIAS", required=False):
    name = item.split()[1]
    rects = [(layer, tuple(int(v) for v in box)) for layer, *box in
             re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)]
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
                     r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:\s+\+ ROWCOL (\d+) (\d+))?", item)
    if rule:
        cut_x, cut_y, bottom, _, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = rule.groups()
        rows, columns = int(rows or 1), int(columns or 1)
        array_x = columns * int(cut_x) + (columns - 1) * int(space_x)
        array_y = rows * int(cut_y) + (rows - 1) * int(space_y)
        shift = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", item)
        offsets = [int(v) for v in shift.groups()] if shift else [0, 0, 0, 0]
        for layer, enclose_x, enclose_y, dx, dy in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                     (top, top_x, top_y, offsets[2], offsets[3])):
            half_x = array_x / 2 + int(enclose_x)
            half_y = array_y / 2 + int(enclose_y)
            rects.append((layer, (dx - half_x, dy - half_y, dx + half_x, dy + half_y)))
    elif not rects:
        stop(f"unread via definition {name}")
    vias[name] = rects


def via_layers(name):
    return {layer for layer, _ in vias[name] if re.fullmatch(r"M\d+", layer)}


# SHAPES ON THE LAYER
shapes = []


def add(kind, owner, box):
    shapes.append((min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]), kind, owner))


def add_via(name, point, owner):
    if name not in vias:
        stop(f"via {name} of {owner} is not defined")
    for layer, box in vias[name]:
        if layer == LAYER:
            add("via", owner, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))


# Widths of non-default rules on the layer.
rule_widths = {}
for item in section("NONDEFAULTRULES", required=False):
    found = re.search(rf"\+ LAYER {LAYER} WIDTH (\d+)", item)
    if found:
        rule_widths[item.split()[1]] = int(found.group(1))

ARGUMENTS = {"SHAPE": 1, "MASK": 1, "STYLE": 1, "TAPERRULE": 1, "USE": 1, "SOURCE": 1, "WEIGHT": 1,
             "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1, "VOLTAGE": 1, "PROPERTY": 2, "FIXEDBUMP": 0,
             "TAPER": 0, "NOSHIELD": 0, "+": 0, "N": 0, "S": 0, "E": 0, "W": 0, "FN": 0, "FS": 0, "FE": 0,
             "FW": 0}


def read_wiring(item, special):
    tokens = re.findall(r"\([^)]*\)|[^\s()]+", item)
    owner = tokens[1]
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", item)
    rule_width = rule_widths.get(rule.group(1)) if rule else None
    layer, width, point = None, 0, None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            if token == "SHIELD":
                index += 1
            layer = tokens[index + 1]
            index += 2
            width = rule_width if rule_width and layer == LAYER else width_um * units
            if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index])
                index += 1
            point = None
            continue
        if layer is None:
            index += 1
            continue
        if token.startswith("("):
            values = token.strip("()").split()
            if len(values) < 2:
                stop(f"unread point {token} in net {owner}")
            x = point[0] if values[0] == "*" and point else int(values[0])
            y = point[1] if values[1] == "*" and point else int(values[1])
            if point is not None and layer == LAYER:
                add("wire", owner, (min(point[0], x) - width / 2, min(point[1], y) - width / 2,
                                    max(point[0], x) + width / 2, max(point[1], y) + width / 2))
            point = (x, y)
            index += 1
            continue
        if token == "VIRTUAL":
            values = tokens[index + 1].strip("()").split()
            point = (int(values[0]), int(values[1]))
            index += 2
            continue
        if token == "RECT" and tokens[index + 1].startswith("("):
            values = [int(v) for v in tokens[index + 1].strip("()").split()]
            if layer == LAYER and point is not None and len(values) == 4:
                add("patch", owner, (point[0] + values[0], point[1] + values[1],
                                     point[0] + values[2], point[1] + values[3]))
            index += 2
            continue
        if token in ("RECT", "POLYGON"):
            shape_layer = tokens[index + 1]
            index += 2
            corners = []
            while index < len(tokens) and tokens[index].startswith("("):
                corners.append([int(v) for v in tokens[index].strip("()").split()])
                index += 1
            if shape_layer == LAYER and corners:
                add("patch", owner, (min(c[0] for c in corners), min(c[1] for c in corners),
                                     max(c[0] for c in corners), max(c[1] for c in corners)))
            continue
        if token == "VIA":
            name = tokens[index + 1]
            index += 2
            if index < len(tokens) and tokens[index] in ARGUMENTS:
                index += 1
            while index < len(tokens) and tokens[index].startswith("("):
                values = tokens[index].strip("()").split()
                add_via(name, (int(values[0]), int(values[1])), owner)
                index += 1
            continue
        if token in ARGUMENTS:
            index += 1 + ARGUMENTS[token]
            continue
        if token in vias and point is not None:
            add_via(token, point, owner)
            others = via_layers(token) - {layer}
            if len(others) == 1:
                layer = others.pop()
            index += 1
            continue
        if re.fullmatch(r"\d+", token):
            index += 1
            continue
        stop(f"unread token {token!r} in the wiring of {owner}")


nets = section("NETS")
special_nets = section("SPECIALNETS")
for item in special_nets:
    read_wiring(item, True)
for item in nets:
    read_wiring(item, False)
unknown_layers = {layer for item in nets + special_nets
                  for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\S+)", item)
                  if not re.fullmatch(r"M\d+|Pad", layer)}
if unknown_layers:
    stop(f"wiring on unknown layers {sorted(unknown_layers)}")

# FILLS
for item in section("FILLS", required=False):
    found = re.match(rf"- LAYER {LAYER}\b(.*)", item, re.DOTALL)
    if found:
        for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", found.group(1)):
            add("fill", "FILLS", tuple(int(v) for v in box))

# PINS
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}
for item in section("PINS"):
    name = item.split()[1]
    for port in re.split(r"\+ PORT", item):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        rects = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if rects and not place:
            fail(f"pin {name} has shapes but no place")
            continue
        for layer, *box in rects:
            if layer != LAYER:
                continue
            turn = ORIENT[place.group(3)]
            corner_a = turn(int(box[0]), int(box[1]))
            corner_b = turn(int(box[2]), int(box[3]))
            x, y = int(place.group(1)), int(place.group(2))
            add("pin", name, (x + corner_a[0], y + corner_a[1], x + corner_b[0], y + corner_b[1]))

# MACROS
# Shapes that a macro's LEF draws on the layer count as the block's.
macro_shapes = {}
for path in glob.glob(os.path.join(lef_dir, "*.lef")):
    master = None
    layer = None
    for line in open(path):
        found = re.match(r"MACRO (\S+)", line)
        if found:
            master, layer = found.group(1), None
            continue
        found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if found and master:
            macro_shapes.setdefault(master, {"size": None, "rects": []})["size"] = (
                float(found.group(1)) * units, float(found.group(2)) * units)
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
        if found and master and layer == LAYER:
            macro_shapes.setdefault(master, {"size": None, "rects": []})["rects"].append(
                tuple(float(v) * units for v in found.groups()))
for item in section("COMPONENTS"):
    fields = item.split()
    master = fields[2]
    entry = macro_shapes.get(master)
    if not entry or not entry["rects"]:
        continue
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
    if not place:
        fail(f"component {fields[1]} with {LAYER} shapes is not placed")
        continue
    width, height = entry["size"]
    turn = ORIENT[place.group(3)]
    corners = [turn(x, y) for x, y in ((0, 0), (width, height))]
    base_x = int(place.group(1)) - min(c[0] for c in corners)
    base_y = int(place.group(2)) - min(c[1] for c in corners)
    for box in entry["rects"]:
        a = turn(box[0], box[1])
        b = turn(box[2], box[3])
        add("macro", fields[1], (base_x + a[0], base_y + a[1], base_x + b[0], base_y + b[1]))

# BANDS
# The floorplan draws each reserved band as a routing blockage on the layer; their widths and
# spacing are held to the track counts here.
blockages = []
for item in section("BLOCKAGES", required=False):
    found = re.match(rf"- LAYER {LAYER}\b.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
    if found:
        blockages.append(tuple(int(v) for v in found.groups()))
blockages.sort()
if not blockages:
    stop(f"no {LAYER} routing blockages in {arguments.def_file}, so no band positions to check")
band_width = BAND_TRACKS * pitch
period = PERIOD_TRACKS * pitch
phase = blockages[0][0] - die[0]
if phase >= period:
    fail(f"first band starts {phase / units} um from the die edge, over one period")
bands = []
start = die[0] + phase % period
while start < die[2]:
    bands.append((start, min(start + band_width, die[2])))
    start += period
for box in blockages:
    if (box[0], min(box[2], die[2])) not in bands:
        fail(f"blockage x {box[0] / units}-{box[2] / units} um is not one of the {BAND_TRACKS}-track bands "
             f"every {PERIOD_TRACKS} tracks")
    elif box[1] > die[1] or box[3] < die[3]:
        fail(f"band at x {box[0] / units} um does not span the die height")
missing = [band for band in bands if band not in [(box[0], min(box[2], die[2])) for box in blockages]]
for band in missing:
    fail(f"band at x {band[0] / units}-{band[1] / units} um has no routing blockage")
print(f"{LAYER} pitch {pitch_um} um from {os.path.basename(technology[0])}, {track_count} tracks from x = "
      f"{first_track / units} um; bands of {BAND_TRACKS} tracks ({band_width / units} um) every {PERIOD_TRACKS} "
      f"tracks ({period / units} um)")
print("band starts (um): " + " ".join(f"{band[0] / units:g}" for band in bands))

# TRACK USE
reserved = [False] * track_count
used = [False] * track_count
for low, high in bands:
    for index in range(bisect.bisect_left(track_x, low), bisect.bisect_left(track_x, high)):
        reserved[index] = True
inside = []
for shape in shapes:
    low = bisect.bisect_left(track_x, shape[0] - width_um * units / 2)
    high = bisect.bisect_right(track_x, shape[2] + width_um * units / 2)
    for index in range(low, high):
        used[index] = True
    if any(shape[0] < band[1] and band[0] < shape[2] for band in bands):
        inside.append(shape)
kinds = {}
for shape in shapes:
    kinds[shape[4]] = kinds.get(shape[4], 0) + 1
reserved_count = sum(reserved)
free_count = sum(1 for index in range(track_count) if not used[index])
print(f"{LAYER} shapes: " + (", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"))
for shape in inside[:20]:
    fail(f"{shape[4]} of {shape[5]} at x {shape[0] / units:.3f}-{shape[2] / units:.3f} um, "
         f"y {shape[1] / units:.3f}-{shape[3] / units:.3f} um lies in a band")
if len(inside) > 20:
    fail(f"{len(inside) - 20} more shapes lie in a band")
if not inside:
    passed(f"no {LAYER} shape in any of the {len(bands)} bands")
(passed if reserved_count >= FREE_SHARE * track_count else fail)(
    f"{reserved_count} of {track_count} tracks reserved ({100 * reserved_count / track_count:.1f}%)")
(passed if free_count >= FREE_SHARE * track_count else fail)(
    f"{free_count} of {track_count} tracks carry no shape ({100 * free_count / track_count:.1f}%)")

print(f"M7 RESERVATION {'FAIL' if failures else 'PASS'}: {len(failures)} failures")
sys.exit(1 if failures else 0)
