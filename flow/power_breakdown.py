#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import math
import re
import sys

HOT_W = 0.5e-6
LANES = 3
FLOP_CELLS = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
GATE_CELLS = re.compile(r"^ICG")
MACRO_CELLS = re.compile(r"^fakeram")
REPAIR_NAMES = re.compile(r"^(rebuffer|hold|load_slew|input|output|clkgate_enable|scan_in_buffer|split|wire)\d+$")
TREE_NAMES = re.compile(r"^(clkbuf_|clkload|clone_\d+_u_clock_reset_|\w+_feed_buffer$)")
LANE_UNITS = ("u_parse", "u_linebuf", "u_recon", "u_ich", "u_output")
TOP_UNITS = ("u_linestore", "u_cbuf", "u_sched", "u_regs", "u_ingress", "u_outrouter", "u_clock_reset")
CLASSES = ("flops", "clock tree", "clock gates", "combinational", "repair buffers", "macros")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# INPUT FILES
def read_instances(path):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: cannot parse {line.strip()!r}")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path} line {number}: total is not the sum of its parts")
            instances[fields[0]] = (fields[1], *values)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_liberty(paths):
    # Pin directions, clock flags and capacitance in pF, per cell.
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        if not unit:
            fail(f"{path}: no capacitive_load_unit")
        scale = float(unit.group(1)) * {"ff": 1e-3, "pf": 1.0}[unit.group(2).lower()]
        depth = 0
        cell = pin = None
        pin_depth = 0
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and depth == 1:
                cell = cells.setdefault(match.group(1), {})
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match and cell is not None and depth == 2:
                pin = cell.setdefault(match.group(1), {"direction": None, "clock": False, "cap": 0.0})
                pin_depth = depth + 1
            if pin is not None and depth == pin_depth:
                match = re.match(r"\s*(direction|clock|capacitance)\s*:\s*\"?([\w.]+)\"?\s*;", line)
                if match and match.group(1) == "direction":
                    pin["direction"] = match.group(2)
                elif match and match.group(1) == "clock":
                    pin["clock"] = match.group(2) == "true"
                elif match:
                    pin["cap"] = float(match.group(2)) * scale
            depth += line.count("{") - line.count("}")
            if pin is not None and depth < pin_depth:
                pin = None
            if depth < 2:
                cell = None
    return cells


def pin_of(library_cell, pin):
    return library_cell.get(pin) or library_cell.get(pin.split("[")[0])


def read_netlist(path):
    # Instances with their pin-to-net map, from a flat Verilog netlist.
    with open(path) as netlist:
        text = netlist.read()
    name = r"(\\\S+\s|[\w$]+)"
    statement = re.compile(r"^\s*(\w+)\s+" + name + r"\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
    instances = {}
    for match in statement.finditer(text):
        cell = match.group(1)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        found = connection.findall(match.group(3))
        if len(found) != match.group(3).count("."):
            fail(f"{path}: cannot parse the pins of {match.group(2).strip()}")
        pins = {}
        for pin, net in found:
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net.strip().lstrip("\\")
        instances[match.group(2).strip().lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_net_caps(path, wanted):
    # Total capacitance of the wanted nets, in pF, from the SPEF's D_NET lines.
    names = {}
    caps = {}
    scale = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"FF": 1e-3, "PF": 1.0}[unit.upper()]
            elif line.startswith("*") and line[1:2].isdigit():
                key, net = line.split(None, 1)
                net = net.strip().replace("\\", "")
                if net in wanted:
                    names[key] = net
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()
                net = names.get(key, key.replace("\\", ""))
                if net in wanted:
                    caps[net] = float(cap)
    if scale is None:
        fail(f"{path}: no *C_UNIT")
    missing = wanted - set(caps)
    if missing:
        fail(f"{path}: no D_NET for {len(missing)} nets, such as {sorted(missing)[0]}")
    return {net: cap * scale for net, cap in caps.items()}


def read_duty(path):
    duty = {}
    pattern = re.compile(r"^DUTY cerknica_dsc_tb\.dut\.(\S+)\.u_load_duty\.\S+ (\S+) (\d+) (\d+)$")
    with open(path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if not line.startswith("DUTY"):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}: cannot parse {line!r}")
        scope, group, loads, cycles = match.groups()
        if int(cycles) == 0:
            fail(f"{path}: no cycles counted for {scope} {group}")
        duty[(scope, group)] = int(loads) / int(cycles)
    if "BENCH PASS" not in lines:
        fail(f"{path}: the testbench run did not pass")
    if not duty:
        fail(f"{path}: no DUTY lines")
    return duty


# CLASSES AND UNITS
def clock_tree(netlist, liberty, clock_ports):
    # A cell belongs to the tree when every load of its output is a clock pin,
    # a clock output port or the input of another tree cell. Flops and clock
    # gates end the walk.
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        lib = liberty.get(cell)
        if lib is None:
            if cell.startswith(("FILLER", "TAPCELL")):
                continue
            fail(f"no Liberty cell {cell} for {name}")
        for pin, net in pins.items():
            if pin_of(lib, pin) is None:
                fail(f"{cell} has no pin {pin} in Liberty")
            if pin_of(lib, pin)["direction"] == "output":
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    tree = set()
    changed = True
    while changed:
        changed = False
        for name, (cell, pins) in netlist.items():
            if name in tree or cell not in liberty or FLOP_CELLS.match(cell) or GATE_CELLS.match(cell):
                continue
            if MACRO_CELLS.match(cell):
                continue
            outputs = [net for pin, net in pins.items() if pin_of(liberty[cell], pin)["direction"] == "output"]
            if len(outputs) != 1 or not (loads[outputs[0]] or outputs[0] in clock_ports):
                continue
            if all(pin_of(liberty[netlist[load][0]], pin)["clock"] or load in tree for load, pin in loads[outputs[0]]):
                tree.add(name)
                changed = True
    return tree, drivers, loads


def unit_of(name):
    match = re.match(r"^g_lane\[(\d+)\]\.u_lane\.(\w+)", name)
    if match:
        part = match.group(2) if match.group(2) in LANE_UNITS else "rest"
        return f"lane {match.group(1)} {part}"
    head = name.split(".")[0]
    return head if head in TOP_UNITS else None


def classify(instances, netlist, tree):
    classes = {}
    for name, (cell, *_) in instances.items():
        if cell.startswith(("FILLER", "TAPCELL")):
            continue
        if MACRO_CELLS.match(cell):
            classes[name] = "macros"
        elif GATE_CELLS.match(cell):
            classes[name] = "clock gates"
        elif FLOP_CELLS.match(cell):
            classes[name] = "flops"
        elif name in tree:
            classes[name] = "clock tree"
        elif REPAIR_NAMES.match(name):
            classes[name] = "repair buffers"
        else:
            classes[name] = "combinational"
    return classes


def assign_units(netlist, liberty, classes, drivers):
    # Unnamed logic takes the unit of the nearest named cell that it drives.
    # Repair buffers keep their own class but pass the walk on.
    units = {}
    frontier = []
    for name, kind in classes.items():
        if kind in ("macros", "clock tree", "clock gates", "repair buffers"):
            units[name] = kind
        unit = unit_of(name)
        if unit:
            units.setdefault(name, unit)
            frontier.append((name, unit))
    passed = set()
    while frontier:
        following = []
        for name, unit in frontier:
            cell, pins = netlist[name]
            for pin, net in pins.items():
                if pin_of(liberty[cell], pin)["direction"] == "output":
                    continue
                driver = drivers.get(net)
                if driver is None or driver not in classes:
                    continue
                if classes[driver] == "repair buffers":
                    if (driver, unit) in passed:
                        continue
                    passed.add((driver, unit))
                elif driver in units:
                    continue
                else:
                    units[driver] = unit
                following.append((driver, unit))
        frontier = following
    for name in classes:
        units.setdefault(name, "top level")
    return units


# TABLES
def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    for row in rows:
        print("  ".join(str(v).rjust(w) if k else str(v).ljust(w) for k, (v, w) in enumerate(zip(row, widths))))


def mw(watts):
    return f"{watts * 1e3:.3f}"


def group_name(instance):
    name = re.sub(r"\$_\w+$", "", instance)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


# GATE CANDIDATES
# Each candidate is one register group with a gate per entry: (label, scope,
# instance pattern, entry of a flop from its name, duty group per entry).
def candidates():
    groups = []
    for lane in range(LANES):
        scope = f"g_lane[{lane}].u_lane"
        groups += [
            (f"lane {lane} prefetch word buffer", f"{scope}.u_parse",
             r"word_buffer\[(\d)\]\[\d+\]", lambda m: int(m.group(1)), "word_buffer[{}]", "word_buffer"),
            (f"lane {lane} line-buffer word buffer", f"{scope}.u_linebuf",
             r"word_buffer\[(\d)\]\[\d+\]", lambda m: int(m.group(1)), "word_buffer[{}]", "word_buffer"),
            (f"lane {lane} output hold", f"{scope}.u_output",
             r"hold_(pixel|tag)\[(\d+)\]", lambda m: int(m.group(2)) // (114 if m.group(1) == "pixel" else 8),
             "hold[{}]", "hold"),
            (f"lane {lane} line-store write data", f"{scope}.u_linebuf",
             r"ls_wr_data\[(\d+)\]", lambda m: "low" if int(m.group(1)) < 114 else "high",
             "ls_wr_data[{}]", "ls_wr_data"),
            (f"lane {lane} previous pixel", f"{scope}.u_linebuf",
             r"left_pixel\[\d+\]", lambda m: 0, "left_pixel", "left_pixel"),
            (f"lane {lane} slice parameters", scope,
             r"(width|height|group_budget|chunk_words|stream|slice_index|base)\[\d+\]",
             lambda m: "base" if m.group(1) == "base" else "params", "{}", None),
        ]
    for macro in range(5):
        groups.append((f"line-store read register {macro}", f"u_linestore.g_macro[{macro}].u_sram",
                       r"rdata\[\d+\]", lambda m: 0, "rdata", "rdata"))
    for macro in range(2):
        groups.append((f"compressed-buffer read register {macro}", f"u_cbuf.g_macro[{macro}].u_sram",
                       r"rdata\[\d+\]", lambda m: 0, "rdata", "rdata"))
    groups += [
        ("context read register", "u_sched.u_ctx.u_sram", r"rdata\[\d+\]", lambda m: 0, "rdata", "rdata"),
        ("stream parameters, core copy", "u_regs.u_core", r"params\[(\d+)\]",
         lambda m: int(m.group(1)) // 61, "params[{}]", None),
        ("line counts", "u_regs.u_core", r"line_count\[(\d+)\]", lambda m: int(m.group(1)) // 16,
         "line_count[{}]", None),
        ("count snapshot", "u_regs.u_core", r"count_hold\[\d+\]", lambda m: 0, "count_hold", "count_hold"),
        ("drop timeout", "u_regs.u_core", r"drop_timeout\[\d+\]", lambda m: 0, "drop_timeout", "drop_timeout"),
        ("credited line limits", "u_sched", r"limit\[(\d+)\]", lambda m: int(m.group(1)) // 16, "limit[{}]", None),
        ("stream cursors", "u_sched", r"(line_seq|cursor_line|cursor_slice)\[(\d+)\]",
         lambda m: int(m.group(2)) // {"line_seq": 16, "cursor_line": 12, "cursor_slice": 3}[m.group(1)],
         "cursor[{}]", None),
        ("slot streams", "u_sched", r"slot_stream\[\d+\]", lambda m: 0, "slot_stream", "slot_stream"),
        ("lane commands", "u_sched", r"cmd_(slot|first_line)\[\d+\]", lambda m: 0, "cmd", "cmd"),
        ("parameter walk", "u_sched.u_ctx", r"pw_(stream|slice|word|base|step)\[\d+\]", lambda m: 0,
         "parameter_walk", "parameter_walk"),
        ("ingress head", "u_ingress", r"head_(data|sof|stream)(\[\d+\])?", lambda m: 0, "head", "head"),
        ("slot write pointers", "u_cbuf", r"(write|chunk)_ptr\[(\d+)\]", lambda m: int(m.group(2)) // 6,
         "write_ptr[{}]", None),
    ]
    return groups


def analyse_gates(instances, netlist, liberty, classes, drivers, loads, duty, spef_path, gate_power, gate_fanout):
    rows = []
    parts = collections.Counter({"flops": 0.0, "stopped leaf buffers": 0.0, "pin load off leaf nets": 0.0,
                                 "new gates": 0.0})
    flop_names = [n for n, kind in classes.items() if kind == "flops"]
    group_of = {}
    entries = {}
    specs = candidates()
    for index, (label, scope, pattern, entry_of, duty_key, union_key) in enumerate(specs):
        compiled = re.compile(re.escape(scope) + r"\." + pattern + r"\$_\w+$")
        members = collections.defaultdict(list)
        for name in flop_names:
            match = compiled.match(name)
            if match:
                members[entry_of(match)].append(name)
                group_of[name] = index
        if not members:
            fail(f"no flop matches the group {label}")
        entries[index] = members

    # Leaf nets of every group flop, for the SPEF read
    leaf_nets = set()
    for name in group_of:
        net = netlist[name][1].get("CLK")
        if net is None:
            fail(f"flop {name} has no CLK pin in the netlist")
        leaf_nets.add(net)
    net_caps = read_net_caps(spef_path, leaf_nets)

    for index, (label, scope, pattern, entry_of, duty_key, union_key) in enumerate(specs):
        members = entries[index]
        flops = sum(len(v) for v in members.values())
        power = 0.0
        saving_flops = 0.0
        gates = 0
        duties = []
        for entry, names in sorted(members.items(), key=lambda kv: str(kv[0])):
            key = (scope, duty_key.format(entry))
            if key not in duty:
                fail(f"no duty for {key[0]} {key[1]}")
            entry_power = sum(instances[n][4] for n in names)
            power += entry_power
            saving_flops += entry_power * (1.0 - duty[key])
            duties.append(duty[key])
            gates += math.ceil(len(names) / gate_fanout)
        union = duty[(scope, union_key)] if union_key else max(duties)
        members_all = {n for names in members.values() for n in names}

        # Leaf buffers and pin load
        stopped = []
        moved_pins = 0
        moved_cap = 0.0
        net_saving = 0.0
        for net in sorted({netlist[n][1]["CLK"] for n in members_all}):
            driver = drivers.get(net)
            if driver is None or classes.get(driver) not in ("clock tree", "clock gates"):
                fail(f"clock net {net} of {label} has no tree driver")
            sinks = [load for load, pin in loads[net]]
            if all(s in members_all for s in sinks) and classes[driver] == "clock tree":
                stopped.append(driver)
                continue
            if classes[driver] == "clock gates":
                continue
            # The SPEF holds wire capacitance only, so the pins are added from Liberty.
            pins = [s for s in sinks if s in members_all]
            cap = sum(pin_of(liberty[netlist[s][0]], "CLK")["cap"] for s in pins)
            load_cap = net_caps[net] + sum(pin_of(liberty[netlist[s][0]], pin)["cap"] for s, pin in loads[net])
            moved_pins += len(pins)
            moved_cap += cap
            net_saving += instances[driver][2] * cap / load_cap * (1.0 - union)
        stopped_power = sum(instances[b][4] for b in stopped)
        saving = saving_flops + stopped_power * (1.0 - union) + net_saving - gates * gate_power
        texts = sorted({f"{d:.3f}" for d in duties})
        duty_text = texts[0] if len(texts) == 1 else f"{texts[0]} to {texts[-1]}"
        rows.append([label, flops, mw(power), duty_text, len(stopped), mw(stopped_power),
                     moved_pins, f"{moved_cap * 1e3:.1f}", gates, mw(saving)])
        parts["flops"] += saving_flops
        parts["stopped leaf buffers"] += stopped_power * (1.0 - union)
        parts["pin load off leaf nets"] += net_saving
        parts["new gates"] -= gates * gate_power
    print("saving by part: " + ", ".join(f"{k} {mw(v)} mW" for k, v in parts.items()))
    return rows


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--duty")
    parser.add_argument("--clock-ports", nargs="*", default=["ck_out"])
    parser.add_argument("--top", type=int, default=40)
    parser.add_argument("--goal", type=float, help="logic power goal in mW")
    args = parser.parse_args()

    instances = read_instances(args.instances)
    with open(args.report) as report_file:
        figures = json.load(report_file).get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{args.report}: no figure {key}")
    liberty = read_liberty(args.liberty)
    netlist = read_netlist(args.netlist)
    missing = [n for n, (cell, *_) in instances.items()
               if n not in netlist and not cell.startswith(("FILLER", "TAPCELL"))]
    if missing:
        fail(f"{len(missing)} instances of the power report are not in the netlist, such as {missing[0]}")

    tree, drivers, loads = clock_tree(netlist, liberty, set(args.clock_ports))
    classes = classify(instances, netlist, tree)
    units = assign_units(netlist, liberty, classes, drivers)

    # Totals
    total = sum(v[4] for v in instances.values())
    macro_view = sum(instances[n][4] for n, kind in classes.items() if kind == "macros")
    added = figures["power_mw"] * 1e-3 - total
    logic = figures["power_mw"] - figures["macro_power_mw"]
    print(f"instances {len(classes)}, report total {mw(total)} mW, power_mw {figures['power_mw']:.3f}, "
          f"macro_power_mw {figures['macro_power_mw']:.3f}, logic {logic:.3f} mW")
    print(f"macros {mw(macro_view)} mW from their views and {mw(added)} mW added by the sign-off run")

    # Tree against names
    named = {n for n in classes if TREE_NAMES.match(n)}
    tree_not_named = sorted(n for n in tree if n not in named)
    named_not_tree = sorted(n for n in named if n not in tree and classes[n] != "clock gates")
    print(f"clock tree by netlist {len(tree)} cells, by name {len(named)}; "
          f"tree cells without a tree name {len(tree_not_named)}"
          + (f" ({', '.join(tree_not_named[:4])})" if tree_not_named else "")
          + f"; tree names outside the tree {len(named_not_tree)}"
          + (f" ({', '.join(named_not_tree[:4])})" if named_not_tree else ""))

    # By class
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, kind in classes.items():
        cell, internal, switching, leakage, power = instances[name]
        entry = sums[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    rows = [[kind, sums[kind][0], mw(sums[kind][1]), mw(sums[kind][2]), mw(sums[kind][1] + sums[kind][2])]
            for kind in CLASSES]
    rows.append(["leakage, all classes", "", "", "", mw(sum(v[3] for v in sums.values()))])
    table("POWER BY CLASS (mW)", ["class", "cells", "internal", "switching", "dynamic"], rows)

    # By unit
    unit_sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, unit in units.items():
        entry = unit_sums[unit]
        entry[0] += 1
        kind = classes[name]
        power = instances[name][4]
        entry[1] += power
        if kind == "flops":
            entry[2] += power
        elif kind == "combinational":
            entry[3] += power
    order = [f"lane {l} {p}" for l in range(LANES) for p in LANE_UNITS + ("rest",)]
    order += list(TOP_UNITS) + ["top level", "clock tree", "clock gates", "repair buffers", "macros"]
    unknown = set(unit_sums) - set(order)
    if unknown:
        fail(f"units outside the table: {sorted(unknown)}")
    rows = []
    for lane in range(LANES):
        parts = [f"lane {lane} {p}" for p in LANE_UNITS + ("rest",)]
        lane_total = [sum(unit_sums[p][k] for p in parts) for k in range(4)]
        rows.append([f"lane {lane}", lane_total[0], mw(lane_total[1]), mw(lane_total[2]), mw(lane_total[3])])
        for part in parts:
            entry = unit_sums[part]
            rows.append(["  " + part.split()[-1], entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3])])
    for unit in order[LANES * 6:]:
        entry = unit_sums[unit]
        rows.append([unit, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3])])
    check = sum(v[1] for v in unit_sums.values())
    if abs(check - total) > 1e-9:
        fail("the units do not add up to the report total")
    table("POWER BY UNIT (mW)", ["unit", "cells", "total", "flops", "combinational"], rows)

    # Hot flops
    groups = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, kind in classes.items():
        if kind != "flops":
            continue
        entry = groups[group_name(name)]
        power = instances[name][4]
        entry[0] += 1
        entry[3] += power
        if power > HOT_W:
            entry[1] += 1
            entry[2] += power
    hot = sorted(groups.items(), key=lambda kv: -kv[1][2])
    hot_count = sum(v[1] for v in groups.values())
    hot_power = sum(v[2] for v in groups.values())
    print(f"\nflops {sum(v[0] for v in groups.values())}, above {HOT_W * 1e6:.1f} uW {hot_count} "
          f"with {mw(hot_power)} mW")
    rows = [[k, v[0], v[1], mw(v[2]), mw(v[3])] for k, v in hot[:args.top]]
    table("HOT FLOPS BY REGISTER GROUP (mW)", ["group", "flops", "hot", "hot power", "all"], rows)

    if not args.duty:
        return
    duty = read_duty(args.duty)
    # New gates are costed as the mean of the present ones, each copy taking
    # as many flops as a present copy does on average.
    gate_cells = [n for n, kind in classes.items() if kind == "clock gates"]
    gate_power = sum(instances[n][4] for n in gate_cells) / len(gate_cells)
    gate_fanout = sum(len(loads[netlist[n][1]["GCLK"]]) for n in gate_cells) / len(gate_cells)
    print(f"\nexisting clock gates {len(gate_cells)}, mean {gate_power * 1e6:.2f} uW, "
          f"mean fanout {gate_fanout:.1f}")
    rows = analyse_gates(instances, netlist, liberty, classes, drivers, loads, duty, args.spef,
                         gate_power, gate_fanout)
    saving = sum(float(row[-1]) for row in rows)
    table("GATE CANDIDATES (mW, pin load in fF)",
          ["group", "flops", "power", "duty", "stopped leaf", "leaf power", "moved pins", "moved load",
           "gates", "saving"], rows)
    print(f"\nestimated saving {saving:.3f} mW, logic {logic:.3f} -> {logic - saving:.3f} mW"
          + (f" against at most {args.goal:.1f} mW" if args.goal else ""))


if __name__ == "__main__":
    main()
