#!/usr/bin/env python3
import re
import sys

CHANGE_LIMIT_NS = 12 * 2.5
PULSE_LIMIT_NS = 0.6

# Reads the testbench's rate_change run: the slowest change, the shortest pulse at ck_out, the
# pixel count and the verdict.
path = sys.argv[1]
try:
    text = open(path).read()
except OSError as error:
    sys.exit(f"FAIL: {error}")

change = re.findall(r"^FIGURE rate_change_ns ([\d.]+)$", text, re.MULTILINE)
summary = re.findall(r"run rate_change: (\d+) pixels checked, (\d+) mismatched, .* shortest ck_out pulse ([\d.]+) ns",
                     text)
if len(change) != 1 or len(summary) != 1:
    sys.exit(f"FAIL: {path} has no single rate_change figure and summary line")

change_ns = float(change[0])
pixels, mismatched, pulse_ns = int(summary[0][0]), int(summary[0][1]), float(summary[0][2])
passed = "BENCH PASS" in text.splitlines()
print(f"rate change {change_ns:.3f} ns (limit {CHANGE_LIMIT_NS:.1f}), shortest ck_out pulse {pulse_ns:.3f} ns "
      f"(limit {PULSE_LIMIT_NS:.3f}), {pixels} pixels checked, {mismatched} mismatched")

failed = False
if change_ns > CHANGE_LIMIT_NS:
    print(f"FAIL: rate change took {change_ns:.3f} ns, over 12 ck_lp cycles ({CHANGE_LIMIT_NS:.1f} ns)")
    failed = True
if pulse_ns < PULSE_LIMIT_NS:
    print(f"FAIL: shortest ck_out pulse {pulse_ns:.3f} ns is under {PULSE_LIMIT_NS:.3f} ns")
    failed = True
if pixels == 0 or mismatched != 0 or not passed:
    print(f"FAIL: the run lost, repeated or changed pixels, or did not pass ({pixels} checked, {mismatched} mismatched)")
    failed = True
sys.exit(1 if failed else 0)
