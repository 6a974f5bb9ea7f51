#!/usr/bin/env python3
import pathlib
import re
import sys

CK_LP_NS = 2.5
CHANGE_LIMIT_CYCLES = 12
PULSE_LIMIT_NS = 0.6


# Reads the testbench's rate_change run from each log given, the RTL's and the netlist's alike,
# named by the log's file name.
def check(path):
    label = pathlib.Path(path).stem
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL: {label}: {error}")
        return False

    changes = [(target, float(ns)) for target, ns in
               re.findall(r"rate change to (hr|lr): ([\d.]+) ns, [\d.]+ ck_lp cycles$", text, re.MULTILINE)]
    figure = re.findall(r"^FIGURE rate_change_ns ([\d.]+)$", text, re.MULTILINE)
    case = re.findall(r"case \S+: streams \d+, \d+ beats, (\d+) pixels$", text, re.MULTILINE)
    summary = re.findall(r"run rate_change: (\d+) pixels checked, (\d+) mismatched, .* shortest ck_out pulse ([\d.]+) ns",
                         text)
    errors = re.findall(r"ERROR (.*)$", text, re.MULTILINE)
    passed = "BENCH PASS" in text.splitlines()
    if not passed:
        print(f"FAIL: {label}: the testbench did not pass{': ' + errors[0] if errors else ''}")
    if len(figure) != 1 or len(case) != 1 or len(summary) != 1 or len(changes) < 2:
        print(f"FAIL: {label}: {path} lacks the changes, the figure, the case or the summary line of a rate_change run")
        return False

    slowest_ns = max([float(figure[0])] + [ns for _, ns in changes])
    expected = int(case[0])
    checked, mismatched, pulse_ns = int(summary[0][0]), int(summary[0][1]), float(summary[0][2])
    wrong = abs(expected - checked) + mismatched
    for target, ns in changes:
        print(f"rate change {label}: to {target} in {ns:.3f} ns, {ns / CK_LP_NS:.2f} ck_lp cycles")
    print(f"rate change {label}: slowest {slowest_ns / CK_LP_NS:.2f} ck_lp cycles (limit {CHANGE_LIMIT_CYCLES}), "
          f"shortest ck_out pulse {pulse_ns:.3f} ns (limit {PULSE_LIMIT_NS:.3f}), "
          f"{checked} of {expected} pixels, {wrong} lost, repeated or changed")

    failed = not passed
    if slowest_ns > CHANGE_LIMIT_CYCLES * CK_LP_NS:
        print(f"FAIL: {label}: rate change took {slowest_ns:.3f} ns, over {CHANGE_LIMIT_CYCLES} ck_lp cycles")
        failed = True
    if pulse_ns < PULSE_LIMIT_NS:
        print(f"FAIL: {label}: shortest ck_out pulse {pulse_ns:.3f} ns is under {PULSE_LIMIT_NS:.3f} ns")
        failed = True
    if checked == 0 or wrong != 0:
        print(f"FAIL: {label}: {wrong} pixels lost, repeated or changed ({checked} of {expected} checked, "
              f"{mismatched} mismatched)")
        failed = True
    return not failed


if len(sys.argv) < 2:
    sys.exit("usage: rate_change.py LOG [LOG ...]")
results = [check(path) for path in sys.argv[1:]]
print(f"RATE CHANGE {'PASS' if all(results) else 'FAIL'}")
sys.exit(0 if all(results) else 1)
