#!/usr/bin/env python3
import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--cluster", choices=("all", "widest"), default="all",
                    help="every spare, or the one cluster whose loss leaves a register farthest from the rest")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
if not components:
    sys.exit(f"remove_spares.py: no COMPONENTS section in {arguments.def_file}")
items = re.findall(r"^\s*- .*?;\n", components.group(2), re.MULTILINE | re.DOTALL)


def place(item):
    found = re.search(r"\( (-?\d+) (-?\d+) \)", item)
    return float(found.group(1)), float(found.group(2))


# CLUSTER TO REMOVE
# Each register's nearest and second nearest cluster give, for each cluster, the distance at
# which its registers would be served without it.
clusters = {}
registers = []
for item in items:
    name, master = item.split()[1:3]
    found = re.match(r"spare_c(\d+)_", name)
    if found:
        clusters.setdefault(int(found.group(1)), []).append(place(item))
    elif master.startswith(("SDF", "DFF")):
        registers.append(place(item))
if not clusters:
    sys.exit(f"remove_spares.py: no spare cells in {arguments.def_file}")
centres = {number: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
           for number, points in clusters.items()}

if arguments.cluster == "all":
    removed = set(clusters)
else:
    loss = dict.fromkeys(centres, 0.0)
    for point in registers:
        first, second = sorted((math.dist(point, centre), number) for number, centre in centres.items())[:2]
        loss[first[1]] = max(loss[first[1]], second[0])
    widest = max(loss, key=loss.get)
    removed = {widest}
    print(f"remove_spares.py: cluster {widest} removed, its registers {loss[widest] / 1000:.1f} um from the next")


def spare(name):
    found = re.match(r"spare_c(\d+)_", name)
    return bool(found) and int(found.group(1)) in removed


# COMPONENTS AND NETS
kept = [item for item in items if not spare(item.split()[1])]
text = text.replace(components.group(0), f"COMPONENTS {len(kept)} ;\n{''.join(kept)}END COMPONENTS")

nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
if not nets:
    sys.exit(f"remove_spares.py: no NETS section in {arguments.def_file}")
entries = re.findall(r"^\s*- .*?;\n", nets.group(2), re.MULTILINE | re.DOTALL)
left = []
for entry in entries:
    name = entry.split()[1]
    if spare(name):
        continue
    left.append(re.sub(r"\( (\S+) \S+ \)", lambda pin: "" if spare(pin.group(1)) else pin.group(0), entry))
text = text.replace(nets.group(0), f"NETS {len(left)} ;\n{''.join(left)}END NETS")
open(arguments.out, "w").write(text)
print(f"remove_spares.py: {len(items) - len(kept)} spare cells removed from {arguments.out}")
