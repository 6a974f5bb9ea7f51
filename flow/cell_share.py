#!/usr/bin/env python3
import collections
import re
import sys

SLVT_LIMIT = 0.28

netlist = open(sys.argv[1]).read()
cells = re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\\?(\S+)", netlist, re.MULTILINE)
masters = [master for master, _ in cells]
if not masters:
    sys.exit(f"cell_share.py: no kit cells in {sys.argv[1]}")

flavours = collections.Counter(master.rsplit("_", 1)[1] for master in masters)
total = len(masters)
slvt = flavours["SL"] / total
flops = sum(1 for master in masters if master.startswith(("DFF", "SDF")))
spares = [master for master, name in cells if name.startswith("spare_")]
spare_flops = sum(1 for master in spares if master.startswith(("DFF", "SDF")))
print(f"cells {total}, flops {flops}, LVT {flavours['L']}, RVT {flavours['R']}, "
      f"SLVT {flavours['SL']} ({100 * slvt:.1f}%)")
print(f"logic cells {total - len(spares)} with {flops - spare_flops} flops, spares {len(spares)} with {spare_flops} flops")

# SLVT SHARE AND SCAN-READY FLOPS
failed = False
if slvt > SLVT_LIMIT:
    print(f"FAIL: SLVT share {100 * slvt:.1f}% is over {100 * SLVT_LIMIT:.0f}%")
    failed = True
barred = sorted({master for master in masters if master.startswith("DFFHQx4")})
if barred:
    print(f"FAIL: flops without a scan twin: {', '.join(barred)}")
    failed = True
sys.exit(1 if failed else 0)
