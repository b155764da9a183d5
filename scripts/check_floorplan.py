#!/usr/bin/env python3
"""Hold the placed design and the flow settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    # OpenDB is only importable inside OpenROAD's interpreter
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import tracing

# Targets of the specification and the floorplan plan
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
SLVT_SHARE = 0.35
CHAINS = 16
SIGNAL_LAYERS = ("M2", "M7")
MIN_CHANNEL = 15.0
MIN_EAST_STRIP = 15.0
MIN_CORE_WIDTH = 257.2
PIN_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
PORT_EDGES = [
    (r"fd_.*", "west"),
    (r"tl_.*", "east"),
    (r"(lf|cr)_.*", "north"),
    (r"p(clk|resetn|addr.*|sel|enable|write|wdata.*|rdata.*|ready|slverr)|scan_.*|test_mode|clk|rst_n", "south"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build/flow")
parser.add_argument("--odb", help="placed database; default BUILD/3_place.odb")
parser.add_argument("--settings", default="flow/settings.mk")
parser.add_argument("--set", action="append", default=[], metavar="KEY=VALUE", help="override a flow setting")
args = parser.parse_args()

settings = {}
for line in open(args.settings):
    match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)
for item in args.set:
    key, value = item.split("=", 1)
    settings[key] = value

tech = Tech()
design = Design(tech)
design.readDb(args.odb or os.path.join(args.build, "3_place.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def um(value):
    return value / dbu


# Settings
check("setting utilization", abs(float(settings["FLOORPLAN_UTILIZATION"]) - UTILIZATION) < 1e-9,
      f"FLOORPLAN_UTILIZATION {settings['FLOORPLAN_UTILIZATION']}, target {UTILIZATION}")
check("setting routing layers", tuple(settings["ROUTING_LAYERS"].split()) == SIGNAL_LAYERS,
      f"ROUTING_LAYERS {settings['ROUTING_LAYERS']}, target {' to '.join(SIGNAL_LAYERS)}")
check("setting chains", int(settings["SCAN_CHAINS"]) == CHAINS, f"SCAN_CHAINS {settings['SCAN_CHAINS']}, target {CHAINS}")
check("setting SLVT share", float(settings["SLVT_MAX_SHARE"]) <= SLVT_SHARE, f"SLVT_MAX_SHARE {settings['SLVT_MAX_SHARE']}, at most {SLVT_SHARE}")
check("setting channels", float(settings["MACRO_CHANNEL"]) >= MIN_CHANNEL, f"MACRO_CHANNEL {settings['MACRO_CHANNEL']}, at least {MIN_CHANNEL}")
pin_layers = {"west": set(settings["PINS_EAST_WEST_LAYERS"].split()), "north": set(settings["PINS_NORTH_SOUTH_LAYERS"].split())}
check("setting pin layers", pin_layers["west"] == PIN_LAYERS["west"] and pin_layers["north"] == PIN_LAYERS["north"],
      f"east and west {sorted(pin_layers['west'])}, north and south {sorted(pin_layers['north'])}")

# Starting utilization: synthesized cells and macros over the core
with open(os.path.join(args.build, "floorplan.json")) as source:
    start = json.load(source)
core_area = um(core.dx()) * um(core.dy())
utilization = (start["cell_area_um2"] + start["macro_area_um2"]) / core_area
check("starting utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"({start['cell_area_um2']} + {start['macro_area_um2']}) / {core_area:.1f} = {utilization:.4f}")
check("core width", um(core.dx()) >= MIN_CORE_WIDTH, f"{um(core.dx()):.3f} um, at least {MIN_CORE_WIDTH}")

# Macros: orientation, bands, channels and the east strip
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros.setdefault(inst.getMaster().getName(), []).append(inst)
for insts in macros.values():
    insts.sort(key=lambda inst: inst.getName())
everything = [inst for insts in macros.values() for inst in insts]
bad = [f"{inst.getName()} {inst.getOrient()}" for inst in everything if inst.getOrient() not in ("R0", "MY")]
check("macro orientation", not bad and len(everything) == 15, f"{len(everything)} macros, not R0 or MY: {bad or 'none'}")

top = core.yMax()
grid = round(0.05 * dbu)
band = macros.get("fakeram_256x128", []) + macros.get("fakeram_256x64", [])[:2]
check("north band", len(band) == 10 and all(top - inst.getBBox().yMax() <= grid for inst in band),
      f"{len(band)} macros flush with the north edge")
context = macros.get("fakeram_256x64", [])
lists = sorted(macros.get("fakeram_256x128", []), key=lambda inst: inst.getBBox().xMin())
west_end = len(context) == 3 and all(c.getBBox().xMax() <= min(i.getBBox().xMin() for i in lists) for c in context)
stacked = len(context) == 3 and context[2].getOrient() == "MY" and context[2].getBBox().yMax() <= context[0].getBBox().yMin() + grid \
    and context[2].getBBox().xMin() == context[0].getBBox().xMin()
check("context store", west_end and stacked, "north-west pair with the third macro under the mirrored one")
pairs_ok = len(lists) == 8 and all(lists[k].getOrient() == ("MY" if k % 2 == 0 else "R0") for k in range(8))
channels = [um(lists[k + 1].getBBox().xMin() - lists[k].getBBox().xMax()) for k in range(0, 8, 2)] if len(lists) == 8 else []
if len(context) == 3:
    channels.append(um(context[1].getBBox().xMin() - context[0].getBBox().xMax()))
check("list cache pairs", pairs_ok and channels and min(channels) >= MIN_CHANNEL - 0.001,
      f"facing pairs, channels {', '.join(f'{c:.3f}' for c in channels)} um")
east_strip = um(core.xMax() - max(inst.getBBox().xMax() for inst in band)) if band else 0
check("east strip", east_strip >= MIN_EAST_STRIP, f"{east_strip:.3f} um east of the north band, at least {MIN_EAST_STRIP}")
staging = macros.get("fakeram7_64x256", [])
middle = (core.xMin() + core.xMax()) / 2
check("staging", len(staging) == 2 and all(inst.getBBox().yMin() - core.yMin() <= grid and inst.getBBox().xMax() <= middle for inst in staging),
      "flush with the south edge, west of the middle")
counts = macros.get("fakeregfile_128x64", [])
band_bottom = min((inst.getBBox().yMin() for inst in band), default=0)
check("completion counts", len(counts) == 2 and all(inst.getBBox().yMax() <= band_bottom and inst.getBBox().xMin() >= middle for inst in counts),
      "under the north band at its east end")

# Keep-outs: no standard cell within a macro's halo
halo_x = round(float(settings["MACRO_HALO"]) * dbu)
halo_y = round(float(settings["MACRO_ROW_HALO_Y"]) * dbu)
zones = [(i.getBBox().xMin() - halo_x, i.getBBox().yMin() - halo_y, i.getBBox().xMax() + halo_x, i.getBBox().yMax() + halo_y) for i in everything]
intruders = []
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
for inst in cells:
    box = inst.getBBox()
    for x0, y0, x1, y1 in zones:
        if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
            intruders.append(inst.getName())
            break
check("keep-outs", not intruders, f"{len(intruders)} cells inside a macro halo {intruders[:3] if intruders else ''}")

# Pins: each interface on its edge and layers
misplaced = []
for bterm in block.getBTerms():
    name = bterm.getName().replace("\\", "")
    if bterm.getSigType() in ("POWER", "GROUND"):
        if any(box.getTechLayer().getName() != "M9" for pin in bterm.getBPins() for box in pin.getBoxes()):
            misplaced.append(f"{name} not on M9")
        continue
    edge = next((side for pattern, side in PORT_EDGES if re.fullmatch(pattern, name)), None)
    pins = bterm.getBPins()
    if edge is None or not pins:
        misplaced.append(f"{name} unplaced or unknown")
        continue
    for box in pins[0].getBoxes():
        found = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                 "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        if not found[edge] or box.getTechLayer().getName() not in PIN_LAYERS[edge]:
            misplaced.append(f"{name} not on the {edge} edge on {'/'.join(sorted(PIN_LAYERS[edge]))}")
check("pin sides", not misplaced, f"{len(list(block.getBTerms()))} ports, misplaced: {misplaced[:4] or 'none'}")


def pin_centre(name):
    box = block.findBTerm(name).getBPins()[0].getBBox()
    return box.xCenter(), box.yCenter()


fd_data = [pin_centre(f"fd_data[{i}]")[1] for i in range(256)]
fd_tags = [pin_centre(n)[1] for n in ["fd_valid", "fd_ready"] + [f"fd_slot[{i}]" for i in range(8)]]
middle_y = (core.yMin() + core.yMax()) / 2
ready_y = pin_centre("tl_ready")[1]
check("pin order", max(fd_data) <= middle_y <= min(fd_tags) and abs(ready_y - middle_y) <= 0.05 * core.dy()
      and min(pin_centre(f"cr_bytes[{i}]")[0] for i in range(24)) >= max(pin_centre(f"lf_data[{i}]")[0] for i in range(128)),
      "fd_data south of the fd_ tags, tl_ready at the middle of the east edge, cr_ east of lf_")

# Scan chains: trace each from its scan input, through any buffers that repair added
def fanout(net):
    """Scan inputs and output ports that a net reaches through buffers and inverters."""
    scan_inputs, ports, pending = [], [], [net]
    while pending:
        current = pending.pop()
        ports += [bterm.getName().replace("\\", "") for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                scan_inputs.append(iterm.getInst())
            elif tracing.PASS.match(iterm.getInst().getMaster().getName()):
                following = tracing.output_iterm(iterm.getInst()).getNet()
                if following is not None:
                    pending.append(following)
    return scan_inputs, ports


scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
domains = {inst.getName(): tracing.clock_domain(inst) for inst in scan}
first_stages = tracing.synchronizer_stages(scan, domains)
seen = set()
chain_faults = []
chains = 0
for index in range(CHAINS * 2):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in is None or scan_in.getNet() is None:
        continue
    members = []
    following, ports = fanout(scan_in.getNet())
    while len(following) == 1:
        inst = following[0]
        if inst.getName() in seen:
            chain_faults.append(f"{inst.getName()} twice")
            break
        seen.add(inst.getName())
        members.append(inst)
        following, ports = fanout(inst.findITerm("QN").getNet())
    if len(following) > 1:
        chain_faults.append(f"scan_in[{index}] forks after {members[-1].getName() if members else 'the port'}")
    if not members:
        continue
    chains += 1
    chain_domains = {domains[inst.getName()] for inst in members}
    if len(chain_domains) != 1:
        chain_faults.append(f"scan_in[{index}] mixes {sorted(map(str, chain_domains))}")
    if f"scan_out[{index}]" not in ports:
        chain_faults.append(f"scan_in[{index}] does not end at scan_out[{index}]")
    if members[-1].getName() in first_stages:
        chain_faults.append(f"scan_in[{index}] ends on synchronizer stage {members[-1].getName()}")
missing = len(scan) - len(seen)
check("scan chains", chains == CHAINS and not chain_faults and missing == 0,
      f"{chains} chains over {len(seen)} of {len(scan)} scan registers, faults: {chain_faults[:4] or 'none'}")

# Threshold voltage mix, taps and fillers aside
logic = [inst for inst in cells if not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
check("SLVT share", slvt <= SLVT_SHARE * len(logic), f"{slvt} of {len(logic)} cells ({100.0 * slvt / len(logic):.1f}%), at most {100 * SLVT_SHARE:.0f}%")

passed = sum(results)
print(f"check_floorplan: {passed} passed, {len(results) - passed} failed")
sys.exit(0 if passed == len(results) else 1)
