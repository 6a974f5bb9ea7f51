#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

RATIO_LIMIT = 0.5
CLOCK_TOLERANCE = 0.01
DUMP_SCOPE = "cerknica_dsc_tb/dut"
UNANNOTATED_SHOWN = 20

# A stage that fails ends the session, which otherwise reads on.
STAGE = "if {{[catch {{source {script}}} message]}} {{ puts \"ERROR: $message\"; exit 1 }}\n"

parser = argparse.ArgumentParser(description="Core clock tree power in lr against hr.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--hr-sdc", default="constraints/hr.sdc")
parser.add_argument("--lr-sdc", default="constraints/lr.sdc")
parser.add_argument("--hr-run", default="workload", help="testbench run that gives the activity in hr")
parser.add_argument("--lr-run", default="workload_lr", help="testbench run that gives the activity in lr")
parser.add_argument("--simulator", required=True, help="simulator command line, without files or plusargs")
parser.add_argument("--dump-options", required=True,
                    help="simulator options that write the activity, with {dump} and {start_ps} to fill in")
parser.add_argument("--rtl-files", required=True, help="file list of the testbench on the RTL")
parser.add_argument("--netlist-files", required=True, help="file list of the testbench on the netlist")
parser.add_argument("--sim-timeout", type=int, default=1800)
parser.add_argument("--timeout", type=int, default=1800, help="seconds of the power engine after the dump")
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
design = json.load(open("design.json"))
period_ns = design["clocks"][0]["period_ns"]


class CheckError(Exception):
    pass


def plusargs(run):
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        if words[0] == f"+test={run}":
            return words
    raise CheckError(f"design.json has no bench run {run}")


# SIMULATION
# The last line of a run that is not a bullet or a figure must be BENCH PASS, as in the bench
# targets. The pixel marks come from checks/tree_power_window.sv.
def simulate(run, files, label, start_ps=None):
    log = out / f"{label}.log"
    command = shlex.split(args.simulator) + ["-f", files]
    dump = None
    if start_ps is not None:
        dump = out / f"{label}.saif"
        dump.unlink(missing_ok=True)
        command += shlex.split(args.dump_options.format(dump=dump, start_ps=start_ps))
    command += plusargs(run) + [f"+period_ns={period_ns}"]
    try:
        with log.open("w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.sim_timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{label}: the simulation timed out after {args.sim_timeout} s, see {log}")
    except OSError as error:
        raise CheckError(f"{label}: the simulator did not start: {error}")
    lines = [line for line in log.read_text(errors="replace").splitlines()
             if line.strip() and not line.startswith(("- ", "FIGURE "))]
    if not lines or lines[-1] != "BENCH PASS":
        raise CheckError(f"{label}: the simulation did not end with BENCH PASS, see {log}")
    text = "\n".join(lines)
    marks = [re.findall(rf"^PIXEL_MARK {edge} ([\d.]+) ns$", text, re.MULTILINE) for edge in ("low", "high")]
    if [len(found) for found in marks] != [1, 1] or float(marks[1][0]) <= float(marks[0][0]):
        raise CheckError(f"{label}: no pixel marks in {log}")
    if dump is not None and (not dump.is_file() or dump.stat().st_size == 0):
        raise CheckError(f"{label}: the dump {dump} is missing or empty")
    return [float(found[0]) for found in marks], dump


# STEADY WINDOW
# The simulator writes the activity from the low pixel mark to the end of the run. The copy
# read by the power engine differs only in its instance names. The simulator escapes '.' and
# '$' in them, and the engine's reader keeps the backslash, so those instances would not be
# found. Escaped brackets stay, since the engine's own names carry them.
def engine_dump(dump, target):
    nets = 0
    duration = 0
    with open(dump) as source, open(target, "w") as result:
        for line in source:
            if line.startswith("(INSTANCE "):
                line = line.replace("\\.", ".").replace("\\$", "$")
            elif line.startswith("(DURATION "):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(") and " (T0 " in line:
                nets += 1
            result.write(line)
    if nets == 0 or duration <= 0:
        raise CheckError(f"the dump {dump} holds no activity")
    return nets, duration


def workload_activity(run):
    (start, end), _ = simulate(run, args.rtl_files, f"{run}_rtl")
    marks, dump = simulate(run, args.netlist_files, f"{run}_netlist", round(start * 1000))
    if marks != [start, end]:
        raise CheckError(f"{run}: the netlist's pixel marks at {marks[0]:.3f} and {marks[1]:.3f} ns are not "
                         f"the RTL's at {start:.3f} and {end:.3f} ns")
    target = out / f"{run}.saif"
    nets, duration = engine_dump(dump, target)
    print(f"activity of {run}: {nets} nets from {start:.3f} ns to the end of the run, "
          f"{duration / 1000:.3f} ns")
    return target


# POWER
# One session a mode loads the layout and finds the propagated figure while the simulations run,
# then reads the dump when it is written. The simulations run one at a time, since each takes two
# cores beside the two sessions.
def tree_power(mode, sdc, activity):
    for path in (args.netlist, args.spef, sdc):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    environment = dict(os.environ, CHECK_MODE=mode, CHECK_NETLIST=args.netlist, CHECK_SPEF=args.spef,
                       CHECK_SDC=f"constraints/environment.sdc {sdc}", CHECK_DUMP_SCOPE=DUMP_SCOPE)
    log = out / f"tree_power_{mode}.log"
    with log.open("w") as handle:
        try:
            engine = subprocess.Popen(["sta", "-no_splash"], env=environment, stdin=subprocess.PIPE, stdout=handle,
                                      stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise CheckError(f"the power engine did not start: {error}")
        engine.stdin.write(STAGE.format(script="checks/tree_power.tcl"))
        engine.stdin.flush()
        try:
            dump = activity.result()
        except (CheckError, OSError):
            engine.kill()
            engine.wait()
            raise
        workload = STAGE.format(script="checks/tree_power_workload.tcl")
        try:
            engine.communicate(f"set ::env(CHECK_DUMP) {dump}\n{workload}exit\n", timeout=args.timeout)
        except subprocess.TimeoutExpired:
            engine.kill()
            engine.wait()
            raise CheckError(f"the power engine timed out, see {log}")
    text = log.read_text(errors="replace")
    figures = {}
    for activity in ("propagated", "workload"):
        found = re.findall(rf"^TREE_POWER {mode} {activity} (\d+) ([\d.]+) ([\d.]+)$", text, re.MULTILINE)
        if engine.returncode != 0 or len(found) != 1:
            raise CheckError(f"no tree power with the {activity} activity (exit {engine.returncode}), see {log}")
        figures[activity] = (int(found[0][0]), float(found[0][1]), float(found[0][2]))
    pins = re.findall(rf"^TREE_PINS {mode} (\d+) (\d+)$", text, re.MULTILINE)
    clock = re.findall(rf"^TREE_CLOCK {mode} ([\d.]+) ([\d.]+)$", text, re.MULTILINE)
    if len(pins) != 1 or len(clock) != 1:
        raise CheckError(f"no pin count or clock rate of the dump, see {log}")
    unannotated = re.findall(rf"^UNANNOTATED {mode} (\S+) (\S+)$", text, re.MULTILINE)
    return figures, (int(pins[0][0]), int(pins[0][1])), (float(clock[0][0]), float(clock[0][1])), unannotated


runs = list(dict.fromkeys([args.lr_run, args.hr_run]))
modes = [("hr", args.hr_sdc, args.hr_run), ("lr", args.lr_sdc, args.lr_run)]
results = {}
failed = False
with concurrent.futures.ThreadPoolExecutor(max_workers=1) as simulations, \
        concurrent.futures.ThreadPoolExecutor(max_workers=len(modes)) as engines:
    activity = dict((run, simulations.submit(workload_activity, run)) for run in runs)
    futures = dict((mode, engines.submit(tree_power, mode, sdc, activity[run])) for mode, sdc, run in modes)
    for mode, future in futures.items():
        try:
            results[mode] = future.result()
        except (CheckError, OSError) as error:
            print(f"FAIL: tree power in {mode}: {error}")
            failed = True
if failed:
    sys.exit(1)

# REPORT
for mode, run in (("hr", args.hr_run), ("lr", args.lr_run)):
    figures, (annotated, pins), (dump_mhz, clock_mhz), unannotated = results[mode]
    cells, total, leakage = figures["workload"]
    print(f"tree power in {mode}: {cells} cells, {annotated} of {pins} pins annotated from {run}")
    print(f"tree power in {mode}: {total:.3f} mW with the {run} activity (dynamic {total - leakage:.3f}, "
          f"leakage {leakage:.3f}), {figures['propagated'][1]:.3f} mW with propagated activity")
    if annotated < pins:
        shown = ", ".join(f"{pin} ({origin})" for pin, origin in unannotated[:UNANNOTATED_SHOWN])
        more = f" and {len(unannotated) - UNANNOTATED_SHOWN} more" if len(unannotated) > UNANNOTATED_SHOWN else ""
        print(f"FAIL: tree power in {mode}: {pins - annotated} tree pins take no activity from the dump: "
              f"{shown}{more}")
        failed = True
    if abs(dump_mhz - clock_mhz) > CLOCK_TOLERANCE * clock_mhz:
        print(f"FAIL: tree power in {mode}: the dump clocks the tree at {dump_mhz:.1f} MHz, "
              f"core_clk is {clock_mhz:.1f} MHz")
        failed = True
    if results[mode][0]["propagated"][0] != cells:
        print(f"FAIL: tree power in {mode}: {results[mode][0]['propagated'][0]} cells with propagated activity "
              f"against {cells} with the workload's")
        failed = True

ratio = results["lr"][0]["workload"][1] / results["hr"][0]["workload"][1]
propagated_ratio = results["lr"][0]["propagated"][1] / results["hr"][0]["propagated"][1]
print(f"lr against hr: {ratio:.3f} with the workload activity, limit {RATIO_LIMIT} "
      f"({propagated_ratio:.3f} with propagated activity, not judged)")
if ratio > RATIO_LIMIT:
    print(f"FAIL: tree power in lr is {ratio:.3f} of hr, over {RATIO_LIMIT}")
    failed = True
sys.exit(1 if failed else 0)
