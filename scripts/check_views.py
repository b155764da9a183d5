# Hand-off views against the routed database they come from, under openroad -python
import argparse
import math
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="folder of the views")
parser.add_argument("--odb", required=True, help="routed database the views come from")
parser.add_argument("--top", default="rde_top")
parser.add_argument("--arrivals", required=True, help="folder of arrivals_CORNER.txt, from check_views.tcl")
parser.add_argument("--load", type=float, default=10.0, help="output load in fF at which arcs are compared")
parser.add_argument("--tolerance", type=float, default=30.0, help="ps between an arc and the late arrival")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"check_views: FAIL {message}")


# Database
tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
supplies = {"POWER", "GROUND"}
database_pins = {}
directions = {}
for bterm in block.getBTerms():
    name = bterm.getName().replace("\\", "")
    boxes = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            rect = tuple(round(v / dbu, 3) for v in (box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                                                   box.xMax() - die.xMin(), box.yMax() - die.yMin()))
            boxes.add((box.getTechLayer().getName(), rect))
    database_pins[name] = boxes
    if bterm.getSigType() not in supplies:
        directions[name] = bterm.getIoType().lower()
signal_ports = set(directions)

# Ports with no arc by design: tied outputs and unread inputs
unconnected = set()
for bterm in block.getBTerms():
    name = bterm.getName().replace("\\", "")
    net = bterm.getNet()
    if name not in signal_ports or net is None:
        continue
    others = list(net.getITerms())
    if bterm.getIoType() == "INPUT" and not others:
        unconnected.add(name)
    if bterm.getIoType() == "OUTPUT" and all(i.getInst().getMaster().getName().startswith("TIE") for i in others):
        unconnected.add(name)

# LEF
lef_text = open(f"{args.views}/{args.top}.lef").read()
size = re.search(rf"MACRO {args.top}\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", lef_text, re.S)
width, height = (die.xMax() - die.xMin()) / dbu, (die.yMax() - die.yMin()) / dbu
print(f"lef: outline {size.group(1)} x {size.group(2)} um, database die {width:.3f} x {height:.3f} um")
if abs(float(size.group(1)) - width) > 0.0005 or abs(float(size.group(2)) - height) > 0.0005:
    fail("LEF outline differs from the die")
lef_pins = {}
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", lef_text, re.S | re.M):
    boxes = set()
    for port in re.finditer(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", match.group(2)):
        for rect in re.finditer(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", port.group(2)):
            boxes.add((port.group(1), tuple(round(float(v), 3) for v in rect.groups())))
    lef_pins[match.group(1)] = boxes
missing = sorted(set(database_pins) - set(lef_pins))
extra = sorted(set(lef_pins) - set(database_pins))
moved = sorted(name for name in set(lef_pins) & set(database_pins) if lef_pins[name] != database_pins[name])
shapes = sum(len(boxes) for boxes in lef_pins.values())
print(f"lef: {len(lef_pins)} pins with {shapes} shapes, database {len(database_pins)} ports; "
      f"{len(missing)} missing, {len(extra)} extra, {len(moved)} with other shapes")
for name in missing[:5] + extra[:5] + moved[:5]:
    print(f"lef:   {name}: LEF {sorted(lef_pins.get(name, []))[:2]} database {sorted(database_pins.get(name, []))[:2]}")
if missing or extra or moved:
    fail("LEF pins differ from the database")
edges = {}
for name, boxes in lef_pins.items():
    for layer, (x0, y0, x1, y1) in boxes:
        edge = "west" if x0 == 0 else "east" if abs(x1 - width) < 0.001 else "south" if y0 == 0 \
            else "north" if abs(y1 - height) < 0.001 else "inside"
        edges.setdefault((edge, layer), set()).add(name)
print("lef: pins by edge and layer " + ", ".join(f"{edge} {layer} {len(names)}" for (edge, layer), names in sorted(edges.items())))

# Netlist
netlist = open(f"{args.views}/{args.top}.v").read()
netlist_ports = set()
for declaration in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+?);", netlist, re.M):
    direction, _, high, low, name = declaration.groups()
    if high is None:
        netlist_ports.add(name)
    else:
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            netlist_ports.add(f"{name}[{bit}]")
print(f"netlist: {len(netlist_ports)} ports, database {len(signal_ports)} signal ports")
if netlist_ports != signal_ports:
    fail(f"netlist ports differ from the database: {sorted(netlist_ports ^ signal_ports)[:6]}")


# Constraints stand alone: no file sourced, no variable or procedure of the flow left
for mode in ("func", "shift"):
    lines = open(f"{args.views}/{args.top}_{mode}.sdc").read().splitlines()
    loose = [line for line in lines if not line.startswith("#")
             and (re.match(r"\s*source\b", line) or "$" in line or "at_mean_arrival" in line)]
    print(f"sdc {mode}: {len(lines)} lines, {len(loose)} that source a file or use a variable")
    if loose:
        fail(f"{mode} SDC does not stand alone: {loose[0].strip()}")


# Liberty
def parse_groups(text):
    """Nested Liberty groups as (kind, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", "")
    tokens = re.finditer(r'([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*);'
                         r'|([A-Za-z_][\w.]*)\s*\(((?:"[^"]*"|[^;])*)\)\s*;', text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1][2][token.group(5)] = token.group(6)
    return root


def numbers(text):
    return [float(v) for v in re.findall(r"-?\d+(?:\.\d*)?(?:e-?\d+)?", text)]


def interpolate(group, load):
    values = numbers(group[2]["values"])
    if "index_1" not in group[2]:
        return values[0]
    index = numbers(group[2]["index_1"])
    for i in range(len(index) - 1):
        if index[i] <= load <= index[i + 1] or i == len(index) - 2:
            share = (load - index[i]) / (index[i + 1] - index[i])
            return values[i] + share * (values[i + 1] - values[i])


def liberty_view(corner):
    root = parse_groups(open(f"{args.views}/{args.top}_{corner}.lib").read())
    library = root[3][0]
    cell = next(g for g in library[3] if g[0] == "cell" and g[1] == args.top)
    pins = {}
    for group in cell[3]:
        members = [group] if group[0] == "pin" else [g for g in group[3] if g[0] == "pin"] if group[0] == "bus" else []
        for pin in members:
            arcs = []
            for timing in (g for g in pin[3] if g[0] == "timing"):
                tables = {g[0]: g for g in timing[3]}
                arcs.append((timing[2].get("related_pin", ""), timing[2].get("timing_type", "combinational"), tables))
            pins[pin[1]] = (pin[2].get("direction"), arcs)
    return library, pins


views = {}
for corner in ("slow", "fast"):
    library, pins = liberty_view(corner)
    views[corner] = pins
    print(f"liberty {corner}: library {library[1]}, {library[2].get('nom_voltage')} V, "
          f"{library[2].get('nom_temperature')} C, {len(pins)} pins")
    signal_pins = {name for name in pins if name not in ("VDD", "VSS")}
    if signal_pins != signal_ports:
        fail(f"{corner} Liberty ports differ from the database: {sorted(signal_pins ^ signal_ports)[:6]}")
    wrong = sorted(name for name in signal_pins & signal_ports if pins[name][0] != directions[name])
    if wrong:
        fail(f"{corner} Liberty directions differ: {wrong[:6]}")

    # Arcs by clock and kind
    kinds = {}
    no_arc = []
    for name in sorted(signal_pins):
        arcs = pins[name][1]
        if not arcs:
            no_arc.append(name)
        for related, kind, _ in arcs:
            kinds.setdefault((related, kind), set()).add(name)
    for (related, kind), names in sorted(kinds.items()):
        print(f"liberty {corner}: {kind} from {related} on {len(names)} pins")
    for clock in ("clk", "pclk"):
        for kind in ("setup_rising", "hold_rising", "rising_edge"):
            if (clock, kind) not in kinds:
                fail(f"{corner} Liberty has no {kind} arc from {clock}")
    # Clocks, the test controls held by case analysis, and tied or unread ports have no arc
    expected = {"clk", "pclk", "scan_enable", "test_mode"} | unconnected
    print(f"liberty {corner}: {len(no_arc)} pins without an arc, {len(set(no_arc) - expected)} of them unexplained "
          f"({len(unconnected)} ports are tied or unread)")
    if set(no_arc) - expected:
        fail(f"{corner} Liberty has no arc on {sorted(set(no_arc) - expected)[:8]}")

# Fast against slow on the clock-to-output and clock tree arcs
figures = {}
for corner, pins in views.items():
    for name, (direction, arcs) in pins.items():
        for related, kind, tables in arcs:
            for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                if table in tables:
                    figures[(corner, name, related, kind, table)] = tables[table]
compared = 0
not_faster = []
for (corner, name, related, kind, table), group in figures.items():
    if corner != "slow" or kind not in ("rising_edge", "min_clock_tree_path", "max_clock_tree_path"):
        continue
    fast = figures.get(("fast", name, related, kind, table))
    if fast is None:
        not_faster.append(f"{name} has no fast {table}")
        continue
    compared += 1
    if interpolate(fast, args.load) >= interpolate(group, args.load):
        not_faster.append(f"{name} {table} {interpolate(fast, args.load):.1f} ps fast, {interpolate(group, args.load):.1f} slow")
print(f"clock-to-output and clock tree: {compared} tables compared at {args.load} fF, {len(not_faster)} not faster at FF")
for line in not_faster[:8]:
    print(f"clock-to-output:   {line}")
if not_faster:
    fail("fast clock-to-output not below slow")
for corner in ("slow", "fast"):
    for clock in ("clk", "pclk"):
        outputs = [interpolate(g, args.load) for (c, n, r, k, t), g in figures.items()
                   if c == corner and r == clock and k == "rising_edge"]
        setup = [max(numbers(g[2]["values"])) for (c, n, r, k, t), g in figures.items()
                 if c == corner and r == clock and k == "setup_rising"]
        hold = [max(numbers(g[2]["values"])) for (c, n, r, k, t), g in figures.items()
                if c == corner and r == clock and k == "hold_rising"]
        tree = {k: interpolate(g, 0) for (c, n, r, k, t), g in figures.items()
                if c == corner and n == clock and k.endswith("clock_tree_path") and t == "cell_rise"}
        print(f"{corner} {clock}: clock tree {tree.get('min_clock_tree_path', 0):.1f} to "
              f"{tree.get('max_clock_tree_path', 0):.1f} ps, clock-to-output {min(outputs, default=0):.1f} to "
              f"{max(outputs, default=0):.1f} ps at {args.load} fF, setup up to {max(setup, default=0):.1f} ps, "
              f"hold up to {max(hold, default=0):.1f} ps")

# Clock-to-output against the late arrival at the same corner, and how far the early arrival lies below it
for corner in ("slow", "fast"):
    arrivals = {}
    for line in open(f"{args.arrivals}/arrivals_{corner}.txt"):
        name, *values = line.split()
        arrivals[name] = [float(v) for v in values]
    off = []
    early = {}
    without = set()
    for (view_corner, name, related, kind, table), group in figures.items():
        if view_corner != corner or kind != "rising_edge" or table not in ("cell_rise", "cell_fall"):
            continue
        late_arrival, early_arrival = arrivals.get(name, [math.nan] * 4)[0:2] if table == "cell_rise" \
            else arrivals.get(name, [math.nan] * 4)[2:4]
        if math.isnan(late_arrival) or math.isnan(early_arrival):
            without.add(name)
            continue
        arc = interpolate(group, args.load)
        off.append((arc - late_arrival, name, table))
        early[related] = max(early.get(related, 0), arc - early_arrival)
    if without:
        fail(f"{len(without)} outputs with a {corner} arc have no arrival, such as {sorted(without)[:3]}")
    if not off:
        continue
    off.sort()
    print(f"{corner}: clock-to-output less late arrival {off[0][0]:.1f} to {off[-1][0]:.1f} ps over {len(off)} tables, "
          + ", ".join(f"early arrival up to {gap:.1f} ps below the view on {clock}" for clock, gap in sorted(early.items())))
    wrong = [entry for entry in off if abs(entry[0]) > args.tolerance]
    for difference, name, table in wrong[:5]:
        print(f"{corner}:   {name} {table} {difference:+.1f} ps")
    if wrong:
        fail(f"{len(wrong)} {corner} clock-to-output arcs more than {args.tolerance} ps from the late arrival")

print(f"check_views: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
sys.exit(1 if failures else 0)
