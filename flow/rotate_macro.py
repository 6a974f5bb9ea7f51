#!/usr/bin/env python3
import re
import sys

# Writes a copy of a placed DEF with its first SRAM macro turned by 90 degrees (E), an
# orientation that the floorplan forbids, as a bad input for check_floorplan.py.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, count = re.subn(r"(- \S+ fakeram\S* \+ FIXED \( -?\d+ -?\d+ \) )(N|FN)( )", r"\1E\3", text, count=1)
if count != 1:
    sys.exit(f"rotate_macro.py: no macro in {source}")
open(target, "w").write(text)
