#!/usr/bin/env python3
import argparse
import collections
import glob
import hashlib
import os
import random
import re
import shlex
import subprocess
import sys
import time

DOMAIN_MUXES = {
    "u_clock_reset.u_core_mux": "core",
    "u_clock_reset.u_link_mux": "link",
    "u_clock_reset.u_bus_mux": "bus",
}
DOMAIN_CLOCKS = {
    "core": "u_clock_reset.u_switch.u_output",
    "link": "port lnk_clk",
    "bus": "port hclk",
}
DOMAIN_NAMES = {"core": "core", "link": "link", "bus": "bus", "fabric": "bus"}
CHAINS_PER_DOMAIN = {"core": 6, "link": 1, "bus": 1}
CLOCK_REPEATERS = re.compile(r"(BUF|INV|CKINV|HB)")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_TAGS = ("RVT", "LVT", "SLVT")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains")
parser.add_argument("--out", required=True)
parser.add_argument("--simulator", help="command that compiles and runs Verilog files with plusargs")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
parser.add_argument("--corner", default="SS")
parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--structure-only", action="store_true", help="check the list against the netlist, no simulation")
parser.add_argument("--models-only", action="store_true", help="write the netlist's cell models and stop")
arguments = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}", flush=True)


def passed(text):
    print(f"pass {text}", flush=True)


def stop(text):
    print(f"scan_shift.py: {text}")
    print("SCAN SHIFT FAIL: could not run")
    sys.exit(1)


def finish():
    print(f"SCAN SHIFT {'FAIL' if failures else 'PASS'}: {len(failures)} failures")
    sys.exit(1 if failures else 0)


# CELL MODELS
# Functional models come from the kit's Liberty, one file for the three flavours. The clock
# gate has no function there, so its model is written below.
if not arguments.platform or not os.path.isdir(arguments.platform):
    stop(f"no platform folder '{arguments.platform}' (set PLATFORM_DIR)")
os.makedirs(arguments.out, exist_ok=True)
libraries = []
for group in LIBRARY_GROUPS:
    for vt in VT_TAGS:
        found = sorted(glob.glob(os.path.join(arguments.platform, "lib", "NLDM",
                                              f"asap7sc7p5t_{group}_{vt}_{arguments.corner}_nldm_*.lib*")))
        if not found:
            stop(f"no {group} {vt} Liberty at corner {arguments.corner} under {arguments.platform}/lib/NLDM")
        libraries.append(found[-1])
cell_models = os.path.join(arguments.out, "cells.v")
stamp = hashlib.sha256("\n".join(libraries).encode()).hexdigest()
stamp_file = cell_models + ".sum"
if not (os.path.isfile(cell_models) and os.path.isfile(stamp_file) and open(stamp_file).read() == stamp):
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += f"write_verilog -noattr {cell_models}\n"
    result = subprocess.run(["yosys", "-q", "-p", script.replace("\n", "; ")], capture_output=True, text=True,
                            timeout=arguments.timeout)
    if result.returncode != 0 or not os.path.isfile(cell_models):
        print(result.stdout[-2000:], result.stderr[-2000:])
        stop("cell models from Liberty failed")
    open(stamp_file, "w").write(stamp)

directions = {}
module = None
for line in open(cell_models):
    found = re.match(r"module (\S+)\(", line)
    if found:
        module = found.group(1)
        directions[module] = {}
    found = re.match(r"\s*(input|output) (\w+);", line)
    if found and module:
        directions[module][found.group(2)] = found.group(1)

# NETLIST
if not os.path.isfile(arguments.netlist):
    stop(f"no netlist {arguments.netlist}")
text = re.sub(r"//[^\n]*", "", open(arguments.netlist).read())
top = re.search(r"^module (\w+)", text, re.MULTILINE)
if not top:
    stop(f"no module in {arguments.netlist}")
instances = {}
drivers = {}
declarations = []
statements = {}
identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
for statement in text.split(";"):
    statement = statement.strip()
    keyword = statement.split(None, 1)[0] if statement else ""
    if keyword in ("module", "input", "output", "wire", "assign", "inout"):
        declarations.append(statement)
        continue
    found = re.fullmatch(rf"([A-Za-z_]\w*)\s+({identifier})\s*\((.*)\)", statement, re.DOTALL)
    if not found:
        if keyword not in ("", "endmodule"):
            stop(f"unparsed netlist statement {statement[:80]!r}")
        continue
    master, name, body = found.groups()
    name = name.lstrip("\\")
    statements[name] = statement
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
        pins[pin] = net.strip().lstrip("\\")
    instances[name] = (master, pins)
    for pin, net in pins.items():
        if directions.get(master, {}).get(pin) == "output" or (master.startswith("ICG") and pin == "GCLK"):
            drivers[net] = (name, pin)
if not instances:
    stop(f"no cell instances read from {arguments.netlist}")
unknown = sorted({master for master, _ in instances.values() if master not in directions and
                  not master.startswith(("ICG", "fakeram"))})
if unknown:
    stop(f"no model for {', '.join(unknown[:10])}")
for statement in re.findall(r"^\s*assign\s+(.*?);", text, re.MULTILINE | re.DOTALL):
    left, right = [side.strip().lstrip("\\").strip() for side in statement.split("=", 1)]
    drivers.setdefault(left, ("assign", right))


def clock_root(net):
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return f"port {net}"
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        master = instances[name][0]
        if master.startswith("ICG"):
            net = instances[name][1].get("CLK")
        elif CLOCK_REPEATERS.match(master):
            net = instances[name][1].get("A")
        else:
            return name
    return "a loop"


# The tree builder may copy a test mux next to its registers. A copy counts for its domain only
# if it is the same mux function on the domain's clock and scan_clk.
def mux_domain(name):
    if name in DOMAIN_MUXES:
        return DOMAIN_MUXES[name]
    found = re.fullmatch(r"clone_\d+_(.+)", name)
    if not found or name not in instances:
        return "other"
    for mux, domain in DOMAIN_MUXES.items():
        if found.group(1) != mux.replace(".", "_"):
            continue
        master, pins = instances[name]
        inputs = {clock_root(net) for pin, net in pins.items() if pin != "Y"}
        if master.startswith("AO22") and {DOMAIN_CLOCKS[domain], "port scan_clk"} <= inputs:
            return domain
    return "other"


# A flop fed straight from a flop of another clock, through repeaters at most, is a
# synchronizer's first stage whatever its name.
def data_source(net):
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        master = instances[name][0]
        if master.startswith(("SDF", "DFF")):
            return name
        if not CLOCK_REPEATERS.match(master):
            return None
        net = instances[name][1].get("A")
    return None


# SCAN CONE
# Only the cells that reach a scan flop's clock, scan enable or scan input, or a scan output,
# are simulated. With SE high a scan flop ignores D, and with its test enable high a clock
# gate ignores ENA, so those pins are left open. Were SE or the test enable wrong, the open
# pins would show as wrong bits, so the cut can make the check fail but never pass.
def scan_cone():
    kept = {name for name, (master, _) in instances.items() if master.startswith("SDF") and not name.startswith("spare_")}
    nets = [net for name in kept for pin, net in instances[name][1].items() if pin in ("CLK", "SE", "SI")]
    nets += [net for net in drivers if re.fullmatch(r"scan_out\[\d+\]", net)]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        name, pin = driver
        if name == "assign":
            nets.append(pin)
            continue
        if name in kept:
            continue
        kept.add(name)
        master, pins = instances[name]
        if master.startswith("fakeram"):
            stop(f"macro {name} drives the scan path")
        opened = ("ENA",) if master.startswith("ICG") else ()
        nets += [net for pin, net in pins.items() if pin not in opened and
                 directions.get(master, {}).get(pin) != "output" and pin != "GCLK"]
    return kept


def write_cone(path):
    kept = scan_cone()
    with open(path, "w") as out:
        for statement in declarations:
            out.write(statement + ";\n")
        for name in sorted(kept):
            statement = statements[name]
            master = instances[name][0]
            if master.startswith("SDF"):
                statement = re.sub(r"\.D\s*\((\\\S+\s|[^()]*?)\s*\)", ".D()", statement)
            elif master.startswith("ICG"):
                statement = re.sub(r"\.ENA\s*\((\\\S+\s|[^()]*?)\s*\)", ".ENA()", statement)
            out.write(statement + ";\n")
        out.write("endmodule\n")
    return len(kept)


# The clock gate latches its enable while CLK is low.
gate_models = os.path.join(arguments.out, "clock_gates.v")
with open(gate_models, "w") as out:
    for gate in sorted({master for master, _ in instances.values() if master.startswith("ICG")}):
        out.write(f"module {gate} (input CLK, input ENA, input SE, output GCLK);\n"
                  "  reg enable;\n"
                  "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                  "  assign GCLK = CLK & enable;\n"
                  "endmodule\n")
if arguments.models_only:
    print(f"cell models of {arguments.netlist} in {cell_models} and {gate_models}")
    sys.exit(0)

# CHAIN LIST
if not arguments.chains or not os.path.isfile(arguments.chains):
    stop(f"no chain list {arguments.chains}")
chains = []
for number, line in enumerate(open(arguments.chains), 1):
    header = re.fullmatch(r"chain (\d+) (\w+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", line.strip())
    if header:
        index, domain, port_in, port_out, length = header.groups()
        if int(index) != len(chains) or int(port_in) != len(chains) or int(port_out) != len(chains):
            stop(f"{arguments.chains}:{number}: chain {index} out of order or on other ports")
        if domain not in DOMAIN_NAMES:
            stop(f"{arguments.chains}:{number}: unknown domain {domain}")
        chains.append({"domain": DOMAIN_NAMES[domain], "length": int(length), "flops": []})
    elif re.fullmatch(r"  \S+\n?", line) and chains:
        chains[-1]["flops"].append(line.strip().replace("\\", ""))
    else:
        stop(f"{arguments.chains}:{number}: unparsed line {line.rstrip()!r}")
if len(chains) != 8:
    fail(f"{len(chains)} chains in the list, not 8")
for index, chain in enumerate(chains):
    if chain["length"] < 1:
        stop(f"chain {index} is empty")
    if chain["length"] != len(chain["flops"]):
        fail(f"chain {index} header says {chain['length']} flops, the list holds {len(chain['flops'])}")
domains = collections.Counter(chain["domain"] for chain in chains)
(passed if dict(domains) == CHAINS_PER_DOMAIN else fail)(f"chains by domain {dict(domains)}")

# STRUCTURE
# Spare flops (spare_*) stay out of the chains, because a metal-only change that uses one
# rewires its D and SI and would cut the chain through it.
spare_flops = {name for name, (master, _) in instances.items() if master.startswith("SDF") and name.startswith("spare_")}
scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDF")} - spare_flops
listed = collections.Counter(flop for chain in chains for flop in chain["flops"])
chained_spares = sorted(spare_flops & set(listed))
if chained_spares:
    fail(f"{len(chained_spares)} spare flops in a chain ({', '.join(chained_spares[:3])})")
elif spare_flops:
    passed(f"{len(spare_flops)} spare flops, none in a chain")
twice = sorted(name for name, count in listed.items() if count > 1)
missing = sorted(scan_flops - set(listed))
foreign = sorted(set(listed) - scan_flops)
if missing or foreign or twice:
    fail(f"{len(missing)} scan flops of the netlist in no chain ({', '.join(missing[:3])}), "
         f"{len(foreign)} listed names that are no scan flop ({', '.join(foreign[:3])}), "
         f"{len(twice)} listed twice")
else:
    passed(f"chain lengths add up to the {len(scan_flops)} scan flops of the netlist")

for index, chain in enumerate(chains):
    roots = collections.Counter()
    for flop in chain["flops"]:
        if flop in instances:
            roots[mux_domain(clock_root(instances[flop][1].get("CLK")))] += 1
    if len(roots) != 1 or chain["domain"] not in roots:
        fail(f"chain {index} ({chain['domain']}) has flops clocked from {dict(roots)}")
    else:
        passed(f"chain {index} ({chain['domain']}): {len(chain['flops'])} flops, every one clocked from its "
               f"domain's test mux")
    flops = chain["flops"]
    if flops and ".stage1" in flops[-1]:
        fail(f"chain {index} ends on a synchronizer's first stage {flops[-1]}")
    elif flops and flops[-1] in instances:
        source = data_source(instances[flops[-1]][1].get("D"))
        if source and clock_root(instances[source][1].get("CLK")) != clock_root(instances[flops[-1]][1].get("CLK")):
            fail(f"chain {index} ends on {flops[-1]}, whose D comes from {source} of another clock")
    for first, second in zip(flops, flops[1:]):
        if ".stage1" in first and second != first.replace(".stage1", ".stage2"):
            fail(f"chain {index}: {first} is followed by {second}, not by its second stage")

if arguments.structure_only:
    finish()
if not arguments.simulator:
    stop("no --simulator command")

# MODEL
bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
cone = os.path.join(arguments.out, "scan_cone.v")
print(f"scan cone: {write_cone(cone)} of {len(instances)} cells", flush=True)

# STIMULUS
# Random bits on every scan input, long enough to flush the longest chain twice: the resets
# are held asserted for the first half and released for the second.
longest = max(chain["length"] for chain in chains)
cycles = 2 * longest + 256
release = longest + 128
generator = random.Random(arguments.seed)
stimulus = [generator.getrandbits(8) for _ in range(cycles)]
stimulus_file = os.path.join(arguments.out, "stimulus.hex")
trace_file = os.path.join(arguments.out, "trace.hex")
open(stimulus_file, "w").write("".join(f"{value:02x}\n" for value in stimulus))
if os.path.exists(trace_file):
    os.remove(trace_file)

# RUN
command = shlex.split(arguments.simulator) + [cell_models, gate_models, cone, bench, f"+cycles={cycles}",
                                              f"+release={release}", f"+stimulus={stimulus_file}",
                                              f"+trace={trace_file}"]
start = time.monotonic()
try:
    result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    stop(f"simulation took over {arguments.timeout} s")
run_seconds = time.monotonic() - start
open(os.path.join(arguments.out, "simulation.log"), "w").write(result.stdout + result.stderr)
if result.returncode != 0 or "cycles done" not in result.stdout:
    print(result.stdout[-2000:], result.stderr[-2000:])
    stop("simulation failed")
trace = []
for number, line in enumerate(open(trace_file), 1):
    if not re.fullmatch(r"[01xzXZ]{8}\n?", line):
        stop(f"{trace_file}:{number}: unparsed line {line.rstrip()!r}")
    trace.append(line.strip().lower()[::-1])
if len(trace) != cycles:
    stop(f"trace holds {len(trace)} of {cycles} cycles")

# COMPARE
# A bit taken at rising edge c leaves scan_out after edge c + N - 1, inverted N times, because
# every SDFH stage passes on QN. The chains start unknown, so the first known bit on scan_out
# also shows the length.
for index, chain in enumerate(chains):
    length = chain["length"]
    inputs = [(value >> index) & 1 for value in stimulus]
    outputs = [int(bits[index]) if bits[index] in "01" else None for bits in trace]
    known = next((cycle for cycle, bit in enumerate(outputs) if bit is not None), None)
    late = [cycle for cycle in range(known or 0, cycles) if outputs[cycle] is None]

    def mismatches(delay, invert):
        return sum(outputs[cycle] != inputs[cycle - delay + 1] ^ invert for cycle in range(delay - 1, cycles))

    wrong = mismatches(length, length & 1)
    if wrong == 0:
        passed(f"chain {index} ({chain['domain']}): {cycles - length + 1} bits through {length} flops, "
               f"{'inverted' if length & 1 else 'not inverted'}, known from cycle {known}")
        continue
    candidates = {delay for delay in range(length - 2, length + 3)} | {(known or 0) + 1}
    best = min((mismatches(delay, invert), delay, invert) for delay in candidates if delay >= 1 for invert in (0, 1))
    seen = (f"it shifts as {best[1]} stages {'inverted' if best[2] else 'not inverted'}" if best[0] == 0
            else "no length fits its output")
    fail(f"chain {index} ({chain['domain']}): {wrong} of {cycles - length + 1} bits wrong for the listed "
         f"{length} flops; {seen}; first known at cycle {known}, {len(late)} unknown bits after it")

print(f"simulation {run_seconds:.1f} s, {cycles} scan_clk cycles, resets released at cycle {release}")
finish()
