#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

# FLOORPLAN TARGETS
UTILIZATION = (0.50, 0.56)          # 53% at the start, before the tree and timing repair
ASPECT = (1.39, 1.41)
HALO_UM = 2.0
SOFT_BELOW_UM = 20.0
LINE_CHANNEL_UM = 10.0
ORIENTATIONS = {"N", "FN"}          # DEF's FN is MY
MACROS = {"fakeram7_256x256": 7, "fakeram_256x128": 1}
BAND_START_UM = 0.0
BAND_WIDTH_UM = 4.096
BAND_PERIOD_UM = 12.288
M7_PITCH_UM = 0.064
SIGNAL_LAYERS = ("M2", "M7")
CHAINS = {"core": 6, "link": 1, "bus": 1}
SCAN_ENABLE_FANOUT = 64            # largest net of the scan_en tree
SIDES = {
    "west": r"lnk_clk|lnk_rst_n|in_.*",
    "east": r"ck_out|out_.*",
    "north": r"ck_hr|ck_lp|scan_clk|hclk|hresetn|h.*|irq",
    "south": r"core_rst_n|scan_.*",
}

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--chains", required=True)
parser.add_argument("--flow", default="flow")
parser.add_argument("--exclude", default="u_clock_reset.", help="prefix of flops that stay out of the chains")
arguments = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def passed(text):
    print(f"pass {text}")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# LEF SIZES
sizes = {}
inputs = collections.defaultdict(set)
lef_dir = os.path.join(os.environ["PLATFORM_DIR"], "lef")
for name in os.listdir(lef_dir):
    if name.endswith(".lef"):
        master = None
        pin = None
        for line in open(os.path.join(lef_dir, name)):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s*PIN\s+(\S+)", line)
            if found:
                pin = found.group(1)
            if pin and master and re.match(r"\s*DIRECTION\s+INPUT", line):
                inputs[master].add(pin)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))

# DEF
text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]


def section(name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
    if not found:
        sys.exit(f"check_floorplan.py: no {name} section in {arguments.def_file}")
    return [item.strip() for item in found.group(1).split(";") if item.strip()]


components = {}
for item in section("COMPONENTS"):
    found = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item, re.DOTALL)
    if not found:
        fail(f"component not placed: {item.split()[1]}")
        continue
    name, master, _, x, y, orient = found.groups()
    halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", item)
    if master not in sizes:
        sys.exit(f"check_floorplan.py: no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = float(x) / units, float(y) / units
    components[name.replace("\\", "")] = {
        "master": master, "orient": orient, "box": (x0, y0, x0 + width, y0 + height),
        "halo": [float(v) / units for v in halo.groups()] if halo else None}

# The core is the die less the floorplan's margin.
settings = dict(re.findall(r"^(\w+) := (\S+)", open(os.path.join(arguments.flow, "flow.mk")).read(), re.MULTILINE))
margin = float(re.search(r"set margin ([\d.]+)", open(os.path.join(arguments.flow, "floorplan.tcl")).read()).group(1))
core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
core_width, core_height = core[2] - core[0], core[3] - core[1]

# OUTLINE
aspect = core_width / core_height
(passed if ASPECT[0] <= aspect <= ASPECT[1] else fail)(f"aspect ratio {aspect:.3f} (core {core_width:.2f} x {core_height:.2f} um)")
for key, value in (("CORE_WIDTH", core_width), ("CORE_HEIGHT", core_height)):
    if key not in settings or abs(float(settings[key]) - value) > 0.3:
        fail(f"flow setting {key} {settings.get(key)} does not give the core's {value:.2f} um")

area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in components.values()
           if not c["master"].startswith(("FILLER", "DECAP")))
utilization = area / (core_width * core_height)
(passed if UTILIZATION[0] <= utilization <= UTILIZATION[1] else fail)(
    f"utilization {100 * utilization:.1f}% (cells, taps and macros over the core)")

# MACROS
macros = {name: c for name, c in components.items() if c["master"] in MACROS}
counts = collections.Counter(c["master"] for c in macros.values())
for master, count in MACROS.items():
    (passed if counts[master] == count else fail)(f"{counts[master]} of {count} {master}")
for name, macro in sorted(macros.items()):
    box = macro["box"]
    if macro["orient"] not in ORIENTATIONS:
        fail(f"{name} has orientation {macro['orient']}, not N or MY")
    if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
        fail(f"{name} lies outside the core")
    if not macro["halo"] or min(macro["halo"]) < HALO_UM:
        fail(f"{name} has no {HALO_UM} um halo")
names = sorted(macros)
for index, first in enumerate(names):
    for second in names[index + 1:]:
        if overlap(macros[first]["box"], macros[second]["box"]):
            fail(f"{first} overlaps {second}")
keep_outs = [(m["box"][0] - HALO_UM, m["box"][1] - HALO_UM, m["box"][2] + HALO_UM, m["box"][3] + HALO_UM)
             for m in macros.values()]
intruders = [name for name, c in components.items() if c["master"] not in MACROS
             and any(overlap(c["box"], keep) for keep in keep_outs)]
(passed if not intruders else fail)(f"{len(intruders)} cells inside a macro's keep-out{': ' + ', '.join(intruders[:5]) if intruders else ''}")

line_store = sorted((m["box"] for n, m in macros.items() if ".u_linestore." in f".{n}"), key=lambda box: box[0])
if len(line_store) == 5:
    if any(abs(box[1] - core[1]) > 1e-3 for box in line_store):
        fail("the line store is not a row on the south edge")
    channels = [b[0] - a[2] for a, b in zip(line_store, line_store[1:])] + [core[2] - line_store[-1][2]]
    (passed if min(channels) >= LINE_CHANNEL_UM else fail)(f"line-store channels {min(channels):.2f} um and wider")
    if any(m["orient"] != "FN" for n, m in macros.items() if ".u_linestore." in f".{n}"):
        fail("line-store pins do not all face east")
else:
    fail(f"{len(line_store)} line-store macros found")
buffer = [m for n, m in macros.items() if ".u_cbuf." in f".{n}"]
if len(buffer) != 2 or any(m["orient"] != "FN" for m in buffer) or \
        max(m["box"][2] for m in buffer) > core[0] + 0.35 * core_width:
    fail("the compressed buffer is not a column on the west side with its pins facing east")
context = [m for m in macros.values() if m["master"] == "fakeram_256x128"]
if context and abs(context[0]["box"][3] - core[3]) > 1e-3:
    fail("the context store is not on the north edge")

soft = []
blocked = []
for item in section("BLOCKAGES"):
    found = re.match(r"- (LAYER (\S+)|PLACEMENT)(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
    if not found:
        fail(f"unread blockage: {item}")
        continue
    box = tuple(float(v) / units for v in found.groups()[3:])
    if found.group(2):
        blocked.append((found.group(2), box))
    elif "SOFT" in found.group(3):
        soft.append(box)
gaps = 0
for first in names:
    for second in names:
        a, b = macros[first]["box"], macros[second]["box"]
        if 0 < b[0] - a[2] < SOFT_BELOW_UM and min(a[3], b[3]) > max(a[1], b[1]):
            gap = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
        elif 0 < b[1] - a[3] < SOFT_BELOW_UM and min(a[2], b[2]) > max(a[0], b[0]):
            gap = (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
        else:
            continue
        gaps += 1
        if not any(s[0] <= gap[0] + 1e-3 and s[1] <= gap[1] + 1e-3 and s[2] >= gap[2] - 1e-3 and s[3] >= gap[3] - 1e-3
                   for s in soft):
            fail(f"the channel between {first} and {second} is under {SOFT_BELOW_UM} um and has no soft blockage")
passed(f"{gaps} channels under {SOFT_BELOW_UM:.0f} um between macros, {len(soft)} soft blockages")

# PINS
pins = {}
for item in section("PINS"):
    name = item.split()[1]
    layers = re.findall(r"\+ LAYER (\S+)", item)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
    if not place:
        fail(f"pin {name} is not placed")
        continue
    pins[name] = (layers, float(place.group(1)) / units, float(place.group(2)) / units)
for name, (layers, x, y) in sorted(pins.items()):
    if name in ("VDD", "VSS"):
        if set(layers) != {"M7"}:
            fail(f"supply pin {name} is not on M7")
        continue
    side = {abs(x - die[0]): "west", abs(x - die[2]): "east", abs(y - die[1]): "south", abs(y - die[3]): "north"}
    edge = side[min(side)]
    wanted = next((s for s, pattern in SIDES.items() if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
    if edge != wanted:
        fail(f"pin {name} is on the {edge} edge, not the {wanted}")
    if any(not re.fullmatch(r"M[2-7]", layer) for layer in layers):
        fail(f"pin {name} is on {layers}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
passed(f"{len(pins)} pins checked for side and layer")

# CORE CLOCK PINS
# On the north edge in one gap between M7 bands, within a band period of the switch box's
# centre, and with no AHB-Lite pin between them.
region = re.search(r"- clock_switch \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
clock_pins = [name for name in ("ck_hr", "ck_lp", "scan_clk") if name in pins]
if not region or len(clock_pins) != 3:
    fail("the clock switch box or a core clock pin is missing")
else:
    switch_x = (float(region.group(1)) + float(region.group(3))) / 2 / units
    xs = [pins[name][1] for name in clock_pins]
    gaps = {int((x - BAND_START_UM) // BAND_PERIOD_UM) for x in xs}
    in_band = [name for name in clock_pins
               if (pins[name][1] - BAND_START_UM) % BAND_PERIOD_UM < BAND_WIDTH_UM]
    far = [name for name in clock_pins if abs(pins[name][1] - switch_x) > BAND_PERIOD_UM]
    between = [name for name, (layers, x, y) in pins.items()
               if re.fullmatch(SIDES["north"], re.sub(r"\[\d+\]$", "", name)) and name not in clock_pins
               and min(xs) - 1.0 <= x <= max(xs) + 1.0]
    problems = []
    if len(gaps) != 1 or in_band:
        problems.append(f"not in one M7 gap ({', '.join(in_band) or 'different gaps'})")
    if far:
        problems.append(f"{', '.join(far)} over {BAND_PERIOD_UM} um from the switch box at x = {switch_x:.1f} um")
    if between:
        problems.append(f"AHB-Lite pins among them: {', '.join(sorted(between)[:5])}")
    (fail if problems else passed)(f"core clock pins at x = {', '.join(f'{x:.2f}' for x in xs)} um, "
                                   f"switch box at {switch_x:.1f} um{': ' + '; '.join(problems) if problems else ''}")

# ROUTING LAYERS
scripts = "".join(open(os.path.join(arguments.flow, name)).read() for name in os.listdir(arguments.flow)
                  if name.endswith(".tcl"))
layer_settings = set(re.findall(r"set_routing_layers -signal (\S+)", scripts))
(passed if layer_settings == {"-".join(SIGNAL_LAYERS)} else fail)(f"signal routing layers {sorted(layer_settings)}")
special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+|V\d+)", text))
high = [layer for layer in special_layers if int(layer[1:]) > 7]
(passed if not high else fail)(f"no wire or via above M7 ({sorted(special_layers)})")

# M7 RESERVATION
bands = []
start = die[0] + BAND_START_UM
while start < die[2]:
    bands.append((start, die[1], min(start + BAND_WIDTH_UM, die[2]), die[3]))
    start += BAND_PERIOD_UM
m7_blocks = [box for layer, box in blocked if layer == "M7"]
missing = [band for band in bands if not any(abs(b[0] - band[0]) < 1e-3 and abs(b[2] - band[2]) < 1e-3 and
                                             b[1] <= band[1] + 1e-3 and b[3] >= band[3] - 1e-3 for b in m7_blocks)]
(passed if not missing else fail)(f"{len(bands) - len(missing)} of {len(bands)} M7 bands blocked")
tracks = int((die[2] - die[0] - 0.016) / M7_PITCH_UM) + 1
reserved = sum(1 for i in range(tracks) if any(b[0] <= die[0] + 0.016 + i * M7_PITCH_UM <= b[2] for b in bands))
share = reserved / tracks
(passed if 1 / 3 <= share <= 0.35 else fail)(f"{reserved} of {tracks} M7 tracks reserved ({100 * share:.1f}%)")

shapes = []
for found in re.finditer(r"(?:ROUTED|NEW) M7 (\d+) (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", text):
    width = float(found.group(1)) / units
    x1, y1 = float(found.group(2)) / units, float(found.group(3)) / units
    x2 = x1 if found.group(4) == "*" else float(found.group(4)) / units
    y2 = y1 if found.group(5) == "*" else float(found.group(5)) / units
    shapes.append((min(x1, x2) - width / 2, min(y1, y2), max(x1, x2) + width / 2, max(y1, y2)))
for name, (layers, x, y) in pins.items():
    if "M7" in layers and name not in ("VDD", "VSS"):
        shapes.append((x - 0.1, y - 0.1, x + 0.1, y + 0.1))
inside = [shape for shape in shapes if any(overlap(shape, band) for band in bands)]
(passed if not inside else fail)(f"{len(shapes)} M7 shapes, {len(inside)} inside a reserved band")

# SCAN CHAINS
if not os.path.isfile(arguments.chains):
    sys.exit(f"check_floorplan.py: no chain list {arguments.chains}")
chains = []
for line in open(arguments.chains):
    found = re.match(r"chain (\d+) (\w+) (\S+) (\S+) (\d+)", line)
    if found:
        chains.append({"domain": found.group(2), "in": found.group(3), "out": found.group(4), "flops": []})
    elif line.strip():
        chains[-1]["flops"].append(line.strip())
domains = collections.Counter(chain["domain"] for chain in chains)
(passed if dict(domains) == CHAINS else fail)(f"chains by domain {dict(domains)}")
chained = collections.Counter(flop for chain in chains for flop in chain["flops"])
scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF") and not name.startswith("spare_")}
if any(flop.startswith("spare_") for flop in chained):
    fail(f"spare flops in a chain: {', '.join(sorted(f for f in chained if f.startswith('spare_'))[:5])}")
if set(chained) != scan_flops or max(chained.values(), default=0) > 1:
    fail(f"{len(scan_flops - set(chained))} scan flops outside the chains, "
         f"{len(set(chained) - scan_flops)} chained names that are no scan flop")
for index, chain in enumerate(chains):
    flops = chain["flops"]
    if any(flop.startswith(arguments.exclude) for flop in flops):
        fail(f"chain {index} holds a flop of the clock and reset unit")
    if flops and ".stage1" in flops[-1]:
        fail(f"chain {index} ends on a synchronizer's first stage")
    for first, second in zip(flops, flops[1:]):
        if ".stage1" in first and second != first.replace(".stage1", ".stage2"):
            fail(f"chain {index}: {first} is not followed by its second stage")

# Chain wiring: each scan input's net is driven by the previous flop's QN, through buffers and
# inverter pairs that repair may have added.
nets = collections.defaultdict(set)
for item in section("NETS"):
    name = item.split()[1]
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", item.split(" + ")[0]):
        nets[name].add((instance.replace("\\", ""), pin))
net_of = {}
for name, members in nets.items():
    for member in members:
        net_of[member] = name


def reaches(net, source):
    for _ in range(32):
        if net is None:
            return False
        if source in nets[net]:
            return True
        repeaters = [inst for inst, pin in nets[net] if pin == "Y" and inst in components and
                     re.match(r"(BUF|INV|CKINV|HB)", components[inst]["master"])]
        if len(repeaters) != 1:
            return False
        net = net_of.get((repeaters[0], "A"))
    return False


broken = 0
for chain in chains:
    source = ("PIN", chain["in"])
    for flop in chain["flops"]:
        if not reaches(net_of.get((flop, "SI")), source):
            broken += 1
        source = (flop, "QN")
    if not reaches(net_of.get(("PIN", chain["out"])), source):
        broken += 1
(passed if not broken else fail)(f"{sum(len(c['flops']) for c in chains)} chained flops, {broken} links broken")

# The scan enable reaches every SE pin through a tree of buffers and inverters.
tree = [net_of.get(("PIN", "scan_en"))]
widest, enables, seen = 0, 0, set()
while tree:
    net = tree.pop()
    if net is None or net in seen:
        continue
    seen.add(net)
    loads = [(inst, pin) for inst, pin in nets[net] if inst != "PIN" and pin not in ("Y",)]
    widest = max(widest, len(loads))
    for inst, pin in loads:
        if pin == "SE":
            enables += 1
        elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", components.get(inst, {}).get("master", "")):
            tree.append(net_of.get((inst, "Y")))
(passed if widest <= SCAN_ENABLE_FANOUT else fail)(
    f"scan_en tree of {len(seen)} nets reaches {enables} SE pins, widest net {widest} loads")
if enables < len(scan_flops):
    fail(f"scan_en reaches {enables} of {len(scan_flops)} scan flops through buffers")

# SPARE CELLS
# Clusters are named spare_c<N>_<kind>_<index>. Each register must have a cluster centre within
# SPARE_DISTANCE, every spare input except a flop's clock must sit on its cluster's tie nets, and
# no tie net may carry more than SPARE_TIE_FANOUT inputs.
spare_distance = float(settings["SPARE_DISTANCE"])
tie_fanout = int(settings["SPARE_TIE_FANOUT"])
physical = ("TAPCELL", "FILLER", "DECAP")
spares = {name: c for name, c in components.items() if name.startswith("spare_")}
logic = [name for name, c in components.items()
         if name not in spares and c["master"] not in MACROS and not c["master"].startswith(physical)]
clusters = collections.defaultdict(list)
unnamed = []
for name, cell in spares.items():
    found = re.fullmatch(r"spare_c(\d+)_([a-z0-9]+)_\d+", name)
    if not found:
        unnamed.append(name)
        continue
    clusters[int(found.group(1))].append((found.group(2), cell))
if unnamed:
    fail(f"spare names outside the pattern spare_c<N>_<kind>_<index>: {', '.join(sorted(unnamed)[:5])}")
mix = collections.Counter(kind for cells in clusters.values() for kind, _ in cells)
print(f"cells: {len(logic)} logic cells and {len(spares)} spares ({100 * len(spares) / max(1, len(logic) + len(spares)):.2f}%), "
      f"taps, fill and macros apart")
if not clusters:
    fail("the layout has no spare cells")
else:
    passed(f"{len(spares)} spares in {len(clusters)} clusters: "
           + ", ".join(f"{kind} {count}" for kind, count in sorted(mix.items())))

centres = {}
for number, cells in clusters.items():
    boxes = [cell["box"] for _, cell in cells]
    centres[number] = (sum(b[0] + b[2] for b in boxes) / 2 / len(boxes), sum(b[1] + b[3] for b in boxes) / 2 / len(boxes))
registers = [(name, ((c["box"][0] + c["box"][2]) / 2, (c["box"][1] + c["box"][3]) / 2)) for name, c in components.items()
             if name not in spares and c["master"].startswith(("SDF", "DFF"))]
if centres and registers:
    points = list(centres.items())
    farthest = max(((min(((x - cx) ** 2 + (y - cy) ** 2, number) for number, (cx, cy) in points), name)
                    for name, (x, y) in registers))
    (distance_squared, number), name = farthest
    distance = distance_squared ** 0.5
    (passed if distance <= spare_distance else fail)(
        f"farthest register {name} is {distance:.1f} um from spare cluster {number} (at most {spare_distance:.0f} um), "
        f"{len(registers)} registers")

ties = {}
tied = set()
for name, members in nets.items():
    if not any(inst in spares and pin == "L" for inst, pin in members):
        continue
    loads = [(inst, pin) for inst, pin in members if pin != "L"]
    ties[name] = len(loads)
    tied.update(loads)
    if any(inst not in spares for inst, pin in loads):
        fail(f"tie net {name} reaches cells that are no spares")
loose = [f"{name}/{pin}" for name, cell in spares.items() for pin in sorted(inputs[cell["master"]] - {"CLK"})
         if (name, pin) not in tied]
if loose:
    fail(f"{len(loose)} spare inputs not on a tie net: {', '.join(sorted(loose)[:5])}")
unclocked = [name for name, cell in spares.items() if "CLK" in inputs[cell["master"]] and
             (net_of.get((name, "CLK")) is None or net_of.get((name, "CLK")) in ties)]
if unclocked:
    fail(f"{len(unclocked)} spare flops without a clock: {', '.join(sorted(unclocked)[:5])}")
if spares:
    widest = max(ties.values(), default=0)
    (passed if widest <= tie_fanout else fail)(
        f"{len(ties)} tie nets, widest {widest} inputs (at most {tie_fanout})")

print(f"{'FLOORPLAN CHECK FAIL' if failures else 'FLOORPLAN CHECK PASS'}: {len(failures)} failures")
sys.exit(1 if failures else 0)
