#!/usr/bin/env python3
import argparse
import collections
import re
import sys

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("fakeram",)

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--columns", type=int, default=3, help="clusters side by side in the position table")
arguments = parser.parse_args()

try:
    text = open(arguments.def_file).read()
except OSError as error:
    sys.exit(f"spare_table.py: {error}")
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
if not units or not components:
    sys.exit(f"spare_table.py: no units or COMPONENTS section in {arguments.def_file}")
units = float(units.group(1))

# CELLS
clusters = collections.defaultdict(list)
masters = {}
logic = 0
for item in components.group(1).split(";"):
    fields = item.split()
    if not fields:
        continue
    name, master = fields[1], fields[2]
    found = re.fullmatch(r"spare_c(\d+)_([a-z0-9]+)_\d+", name)
    if not found:
        if name.startswith("spare_"):
            sys.exit(f"spare_table.py: {name} does not follow spare_c<N>_<kind>_<index>")
        if not master.startswith(PHYSICAL_ONLY + MACROS):
            logic += 1
        continue
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
    if not place:
        sys.exit(f"spare_table.py: {name} is not placed")
    kind = found.group(2)
    masters.setdefault(kind, set()).add(master)
    clusters[int(found.group(1))].append((kind, float(place.group(1)) / units, float(place.group(2)) / units))
if not clusters:
    sys.exit(f"spare_table.py: no spare cells in {arguments.def_file}")

# TIE NETS
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
if not nets:
    sys.exit(f"spare_table.py: no NETS section in {arguments.def_file}")
tie_loads = []
for entry in nets.group(1).split(";"):
    pins = re.findall(r"\( (spare_c\d+_\S+) (\w+) \)", entry)
    if any(pin == "L" for _, pin in pins):
        tie_loads.append(sum(1 for _, pin in pins if pin != "L"))
if not tie_loads:
    sys.exit(f"spare_table.py: no spare tie nets in {arguments.def_file}")

spares = sum(len(cells) for cells in clusters.values())
mix = collections.Counter(kind for cells in clusters.values() for kind, _, _ in cells)
sizes = collections.Counter(len(cells) for cells in clusters.values())


def table(title, widths, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print(f"   :widths: {' '.join(str(width) for width in widths)}")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}".rstrip())
        for cell in row[1:]:
            print(f"     - {cell}".rstrip())
    print()


# MIX
print(f"{logic:,} logic cells and {spares:,} spares ({100 * spares / (logic + spares):.2f}% of {logic + spares:,} "
      f"cells, taps, fill and macros apart), in {len(clusters)} clusters of "
      f"{' or '.join(str(size) for size in sorted(sizes))} cells. {sum(tie_loads):,} inputs are tied low by "
      f"{len(tie_loads)} tie cells, at most {max(tie_loads)} on one, and every output is open.")
print()
rows = []
for kind in sorted(mix, key=lambda kind: (-mix[kind], kind)):
    rows.append([kind, ", ".join(sorted(masters[kind])), str(mix[kind] // len(clusters)), f"{mix[kind]:,}"])
rows.append(["all", "", str(spares // len(clusters)), f"{spares:,}"])
table("Spare cells by kind", [12, 28, 12, 10], ["Kind", "Cell", "Per cluster", "Total"], rows)

# POSITIONS
# A cluster's position is the mean of its cells' lower left corners, in um from the die's origin.
positions = []
for number in sorted(clusters):
    cells = clusters[number]
    x = sum(cell[1] for cell in cells) / len(cells)
    y = sum(cell[2] for cell in cells) / len(cells)
    positions.append([f"c{number}", f"{x:.1f}", f"{y:.1f}"])
rows = []
for start in range(0, len(positions), arguments.columns):
    group = positions[start:start + arguments.columns]
    group += [["", "", ""]] * (arguments.columns - len(group))
    rows.append([cell for position in group for cell in position])
table("Spare cluster positions (um)", [8, 8, 8] * arguments.columns, ["Cluster", "x", "y"] * arguments.columns, rows)
