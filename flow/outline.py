#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--utilization", type=float, default=0.53)
parser.add_argument("--aspect", type=float, default=1.4)
parser.add_argument("--keep", default="u_clock_reset.", help="flops under this prefix are not swapped")
arguments = parser.parse_args()

lef_dir = os.path.join(os.environ["PLATFORM_DIR"], "lef")
sizes = {}
for name in os.listdir(lef_dir):
    if not name.endswith(".lef"):
        continue
    master = None
    for line in open(os.path.join(lef_dir, name)):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = float(found.group(1)) * float(found.group(2))

counts = collections.Counter()
swapped = 0
for master, instance in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", open(arguments.netlist).read(), re.MULTILINE):
    if master in ("module", "input", "output", "wire"):
        continue
    counts[master] += 1
    if re.match(r"DFFHQNx\d_ASAP7", master) and not instance.lstrip("\\").startswith(arguments.keep):
        scan = re.sub(r"^DFFHQN", "SDFH", master)
        swapped += 1
        counts[master] -= 1
        counts[scan] += 1

missing = [master for master in counts if master not in sizes]
if missing:
    raise SystemExit(f"outline.py: no LEF size for {', '.join(sorted(missing))}")
macros = sum(sizes[m] * n for m, n in counts.items() if m.startswith("fakeram"))
cells = sum(sizes[m] * n for m, n in counts.items() if not m.startswith("fakeram"))
count = sum(n for m, n in counts.items() if not m.startswith("fakeram"))
core = (cells + macros) / arguments.utilization
width = math.sqrt(core * arguments.aspect)
height = width / arguments.aspect
print(f"cells {count} ({swapped} scan flops), cell area {cells:.0f} um2, macros {macros:.0f} um2")
print(f"core {core:.0f} um2 at {100 * arguments.utilization:.0f}%: {width:.2f} x {height:.2f} um")
