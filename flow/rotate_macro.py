#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
# E is a turn by 90 degrees, which the floorplan forbids.
text, count = re.subn(r"(- \S+ fakeram\S* \+ FIXED \( -?\d+ -?\d+ \) )(N|FN)( )", r"\1E\3", text, count=1)
if count != 1:
    sys.exit(f"rotate_macro.py: no macro in {source}")
open(target, "w").write(text)
