#!/usr/bin/env python3
import re
import sys

# Lines of a stage log that stop the flow: errors, constraints that match nothing, and what
# check_setup finds (unclocked registers, unconstrained endpoints, ports without delays).
FAILURES = [
    (r"\[ERROR ", "error"),
    (r"\[WARNING STA-0\d+\] .* not found", "a constraint matches nothing"),
    (r"\[WARNING STA-0471\]", "a constraint matches nothing"),
    (r"^Warning: There (is|are) \d+ ", "check_setup"),
    (r"unconstrained endpoint", "unconstrained endpoint"),
    (r"^FLOW FAIL", "flow check"),
]

path = sys.argv[1]
found = []
with open(path, errors="replace") as log:
    for number, line in enumerate(log, 1):
        for pattern, kind in FAILURES:
            if re.search(pattern, line):
                found.append(f"{path}:{number}: {kind}: {line.strip()}")
                break
for line in found[:40]:
    print(line)
if found:
    sys.exit(f"check_log.py: {len(found)} failing lines in {path}")
