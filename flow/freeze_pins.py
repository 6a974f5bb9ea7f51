#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--source", required=True, help="the layout the DEF belongs to, for the table's header")
args = parser.parse_args()

units = None
pins = []
name = layer = rect = None
inside = False
with open(args.def_file) as handle:
    for line in handle:
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
        if line.startswith("PINS"):
            inside = True
            continue
        if line.startswith("END PINS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+) \+ NET \S+( \+ SPECIAL)?", line)
        if match:
            name = None if match.group(2) else match.group(1)
            layer = rect = None
            continue
        match = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match and name:
            layer = match.group(1)
            rect = [int(value) for value in match.group(2, 3, 4, 5)]
            continue
        match = re.match(r"\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
        if match and name:
            if layer is None or match.group(4) != "N":
                sys.exit(f"freeze_pins.py: pin {name} has no layer or is not in orientation N")
            x = int(match.group(2)) + (rect[0] + rect[2]) / 2
            y = int(match.group(3)) + (rect[1] + rect[3]) / 2
            pins.append((name, layer, x, y, rect[2] - rect[0], rect[3] - rect[1]))
            name = None

if units is None or not pins:
    sys.exit("freeze_pins.py: no units or no signal pins in the DEF")

print(f"# Signal pins of {args.source}, written by flow/freeze_pins.py from its routed DEF.")
print("# pin\tlayer\tx_um\ty_um\twidth_um\theight_um")
for name, layer, x, y, width, height in sorted(pins):
    print(f"{name}\t{layer}\t{x / units:.3f}\t{y / units:.3f}\t{width / units:.3f}\t{height / units:.3f}")
