#!/usr/bin/env python3
import re
import sys

names = sys.argv[1:]
text = sys.stdin.read()
head_end = text.index(";")
head = text[:head_end]
for name in names:
    head = re.sub(rf",\s*{re.escape(name)}\b(?!\[)", "", head)
    head = re.sub(rf"\(\s*{re.escape(name)}\b\s*,", "(", head)
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;)", r"\1wire\2", text,
                          flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"remove_ports.py: no output declaration of {name}")
sys.stdout.write(head + text[head_end:])
