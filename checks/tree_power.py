#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

RATIO_LIMIT = 0.5

parser = argparse.ArgumentParser(description="Core clock tree power in lr against hr.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--hr-sdc", default="constraints/hr.sdc")
parser.add_argument("--lr-sdc", default="constraints/lr.sdc")
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)


def tree_power(mode, sdc):
    for path in (args.netlist, args.spef, sdc):
        if not os.path.isfile(path):
            return mode, None, f"{path} is missing"
    environment = dict(os.environ, CHECK_MODE=mode, CHECK_NETLIST=args.netlist, CHECK_SPEF=args.spef,
                       CHECK_SDC=f"constraints/environment.sdc {sdc}")
    log = out / f"tree_power_{mode}.log"
    try:
        with log.open("w") as handle:
            result = subprocess.run(["sta", "-no_splash", "-exit", "checks/tree_power.tcl"], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return mode, None, f"timed out after {args.timeout} s, see {log}"
    found = re.findall(rf"^TREE_POWER {mode} (\d+) ([\d.]+) ([\d.]+)$", log.read_text(), re.MULTILINE)
    if result.returncode != 0 or len(found) != 1:
        return mode, None, f"no tree power (exit {result.returncode}), see {log}"
    return mode, (int(found[0][0]), float(found[0][1]), float(found[0][2])), ""


with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
    results = dict((mode, (value, error)) for mode, value, error in
                   pool.map(lambda item: tree_power(*item), [("hr", args.hr_sdc), ("lr", args.lr_sdc)]))

failed = False
for mode, (value, error) in results.items():
    if value is None:
        print(f"FAIL: tree power in {mode}: {error}")
        failed = True
    else:
        print(f"tree power in {mode}: {value[1]:.3f} mW over {value[0]} cells, "
              f"dynamic {value[1] - value[2]:.3f} mW, leakage {value[2]:.3f} mW")
if failed:
    sys.exit(1)

ratio = results["lr"][0][1] / results["hr"][0][1]
print(f"lr against hr: {ratio:.3f}, limit {RATIO_LIMIT}")
if ratio > RATIO_LIMIT:
    print(f"FAIL: tree power in lr is {ratio:.3f} of hr, over {RATIO_LIMIT}")
    sys.exit(1)
