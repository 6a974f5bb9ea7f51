#!/usr/bin/env python3
import argparse
import collections
import re
import sys

LIMIT = 0.28
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("fakeram",)
KIT_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)")

parser = argparse.ArgumentParser()
parser.add_argument("design", help="a mapped Verilog netlist (.v) or a DEF (.def)")
arguments = parser.parse_args()


def stop(text):
    print(f"slvt_share.py: {text}")
    print("SLVT SHARE FAIL: could not count")
    sys.exit(1)


try:
    text = open(arguments.design).read()
except OSError as error:
    stop(str(error))

# MASTERS
if arguments.design.endswith(".def"):
    found = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not found:
        stop(f"no COMPONENTS section in {arguments.design}")
    items = [item.strip() for item in found.group(2).split(";") if item.strip()]
    masters = []
    names = []
    for item in items:
        fields = item.split()
        if len(fields) < 3 or fields[0] != "-":
            stop(f"unparsed component {item[:80]!r}")
        masters.append(fields[2])
        names.append(fields[1])
    if len(masters) != int(found.group(1)):
        stop(f"COMPONENTS says {found.group(1)}, {len(masters)} read")
else:
    modules = re.findall(r"^module \w+.*?^endmodule", re.sub(r"//[^\n]*", "", text), re.MULTILINE | re.DOTALL)
    if len(modules) != 1:
        stop(f"{len(modules)} modules in {arguments.design}, a flat netlist has one")
    body = modules[0]
    masters = []
    names = []
    for statement in body.split(";"):
        statement = statement.strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword in ("", "module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        found = re.match(r"[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not found:
            stop(f"unparsed statement {statement[:80]!r}")
        masters.append(keyword)
        names.append(found.group(1).lstrip("\\"))

# COUNT
# Physical-only cells (taps, fill, decap) and macros are left out, so a netlist and the DEF
# of the same layout give the same share.
flavours = collections.Counter()
left_out = collections.Counter()
for master in masters:
    if master.startswith(PHYSICAL_ONLY) or master.startswith(MACROS):
        left_out[master.split("_")[0]] += 1
        continue
    found = KIT_CELL.fullmatch(master)
    if not found:
        stop(f"cell {master} is neither a kit cell nor a known macro")
    flavours[found.group(1)] += 1
cells = sum(flavours.values())
if cells == 0:
    stop(f"no kit cells in {arguments.design}")

share = flavours["SL"] / cells
print(f"design {arguments.design}")
print("rule: every ASAP7 standard cell counts; taps, fill, decap and macros do not")
print(f"left out: {', '.join(f'{name} {count}' for name, count in sorted(left_out.items())) or 'none'}")
print(f"{'flavour':8} {'cells':>8} {'share':>7}")
for tag, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
    print(f"{name:8} {flavours[tag]:8d} {100 * flavours[tag] / cells:6.1f}%")
print(f"{'all':8} {cells:8d}")
print(f"of which spares {sum(1 for name in names if name.startswith('spare_'))}, counted like every other cell")
verdict = "PASS" if share <= LIMIT else "FAIL"
print(f"SLVT SHARE {verdict}: {100 * share:.2f}% of {cells} cells, limit {100 * LIMIT:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
