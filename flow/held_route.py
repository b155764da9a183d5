# Route of an ECO's changed nets with every other wire held where it lies.
#
# The detailed router, on the routed database itself, also reroutes the neighbours of what it
# routes, visits the whole die in each pass, and stopped in pin access (DRT-1231) on cells that
# the repair had not touched (run record *Closing run*). Here a scratch session reads the
# stage's DEF, in which the changed nets have no wires, turns every other routed net into a
# special net whose shapes are special wires, so that both routers take them as fixed shapes,
# and routes the changed nets alone. Their wires are then written out as the encoder's
# operations, which the stage replays into its own database (flow/eco_route.tcl), so that no
# other wire of the database changes.
#
# Inputs (environment): HELD_DEF, the stage's DEF; HELD_NETS, the changed nets, one a line;
# HELD_WIRES, the file of wire operations to write; HELD_PREFIX, the name for reports;
# HELD_RELEASE, if it exists, the cells that an earlier try could not reach, one a line;
# HELD_KEEPOUTS, if it exists, the boxes of an earlier try's new markers, one a line (layer and
# corners in um), which become routing obstructions.
import os
import sys

import odb
import openroad
from openroad import Design, Tech

from wire_ops import shapes_of, write_wire

env = os.environ
build = env["BUILD"]
prefix = env["HELD_PREFIX"]
openroad.set_thread_count(int(env["DRT_THREADS"]))

tech = Tech()
tech.readLef(f"{env['LEF_DIR']}/asap7_tech_1x_201209.lef")
for flavor in env["VT_FLAVORS"].split():
    tech.readLef(f"{env['LEF_DIR']}/asap7sc7p5t_28_{flavor}_1x_220121a.lef")
for macro in env["MACRO_NAMES"].split():
    tech.readLef(f"{env['LEF_DIR']}/{macro}.lef")
design = Design(tech)
design.readDef(env["HELD_DEF"])
block = design.getBlock()

with open(env["HELD_NETS"]) as names:
    changed = {line.strip() for line in names if line.strip()}
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"{prefix}: changed nets not in the DEF: {missing[:10]}")
supplies = [name for name in changed if block.findNet(name).isSpecial()]
if supplies:
    sys.exit(f"{prefix}: special or supply nets among the changed nets: {supplies[:10]}")


def hold(net, shapes):
    """Replace a net's wire by special wires of the same shapes"""
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if shape[0] == "via":
            odb.dbSBox_create(swire, shape[1], shape[2], shape[3], "NONE")
        else:
            odb.dbSBox_create(swire, shape[1], *shape[2], "NONE")
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()


# Cells whose pins an earlier try could not reach (DRT-1231): a held net with a shape on M1 to M3
# (or a via from M1 or M2) over the cell, grown by 0.1 um for each time it was named, is routed
# again instead of held. The stage replays such a net's new wire in place of its old one.
LOW_LAYERS = {"M1", "M2", "M3"}
blocked = []
if env.get("HELD_RELEASE") and os.path.exists(env["HELD_RELEASE"]):
    with open(env["HELD_RELEASE"]) as lines:
        counts = {}
        for line in lines:
            if line.strip():
                counts[line.strip()] = counts.get(line.strip(), 0) + 1
    for name, times in counts.items():
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"{prefix}: blocked cell {name} is not in the DEF")
        grow = int(0.1 * times * block.getDbUnitsPerMicron())
        box = inst.getBBox()
        blocked.append((box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))


def over_blocked(shapes):
    for shape in shapes:
        if shape[0] == "via":
            low = shape[1].getBottomLayer().getName() in ("M1", "M2")
        else:
            low = shape[1].getName() in LOW_LAYERS
        if not low:
            continue
        x1, y1, x2, y2 = shape[-1]
        for bx1, by1, bx2, by2 in blocked:
            if x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2:
                return True
    return False


held = shapes = unrouted = 0
released = set()
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    if net.getName() in changed:
        if net.getWire() is not None:
            sys.exit(f"{prefix}: changed net {net.getName()} still has a wire in the DEF")
        continue
    if net.getWire() is None:
        # a net of fewer than two pins has no wire; any other is an error of the stage
        if net.getITermCount() + net.getBTermCount() > 1:
            unrouted += 1
            print(f"{prefix}: held net without a wire: {net.getName()}")
        net.setSpecial()
        continue
    found = shapes_of(net.getWire())
    if blocked and over_blocked(found):
        odb.dbWire_destroy(net.getWire())
        released.add(net.getName())
        continue
    hold(net, found)
    shapes += len(found)
    held += 1
changed |= released
print(f"{prefix}: {held} nets held as {shapes} special shapes, {len(changed)} nets to route, "
      f"{len(released)} of them released over {len(blocked)} blocked cells")
if unrouted:
    sys.exit(f"{prefix}: {unrouted} nets of two or more pins have no wire in the DEF")

# An earlier try's new markers lie where a routed wire met a held one closer than the rules allow
# (corner spacing mostly, which this router does not judge against the held shapes). Each marker's
# box, grown by half its layer's minimum width so that a marker drawn as a line has an area, becomes
# an obstruction, and the routed nets keep their distance from it.
keepouts = 0
if env.get("HELD_KEEPOUTS") and os.path.exists(env["HELD_KEEPOUTS"]):
    dbu = block.getDbUnitsPerMicron()
    with open(env["HELD_KEEPOUTS"]) as lines:
        for line in lines:
            if not line.strip():
                continue
            name, *corners = line.split()
            layer = block.getTech().findLayer(name)
            if layer is None or len(corners) != 4:
                sys.exit(f"{prefix}: keep-out line not understood: {line.strip()}")
            x1, y1, x2, y2 = (round(float(value) * dbu) for value in corners)
            grow = layer.getMinWidth() // 2
            odb.dbObstruction_create(block, layer, min(x1, x2) - grow, min(y1, y2) - grow,
                                     max(x1, x2) + grow, max(y1, y2) + grow)
            keepouts += 1
    print(f"{prefix}: {keepouts} obstructions from the markers of earlier tries")

# The global router sees every held wire as a blockage and may count overflow in gcells that the
# kept wires already fill, so it is allowed to; the detailed router's markers decide.
layers = "-".join(env["ROUTING_LAYERS"].split())
clock_layers = "-".join(env["ROUTING_LAYERS_CLOCK"].split())
for command in (
        f"set_thread_count {env['DRT_THREADS']}",
        f"set_routing_layers -signal {layers} -clock {clock_layers}",
        f"global_route -allow_congestion -congestion_report_file {build}/{prefix}.held.congestion.rpt",
        f"detailed_route -droute_end_iter {env['ECO_HELD_END_ITERATION']} "
        f"-output_drc {build}/{prefix}.held.drc.rpt -verbose 1"):
    print(f"{prefix}: {command}")
    design.evalTclString(command)

# The changed nets' wires as encoder operations (flow/wire_ops.py)
out = open(env["HELD_WIRES"], "w")
routed = 0
for name in sorted(changed):
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        if net.getITermCount() + net.getBTermCount() > 1:
            sys.exit(f"{prefix}: changed net {name} was not routed")
        continue
    routed += 1
    try:
        write_wire(out, name, wire, "released" if name in released else "")
    except ValueError as error:
        sys.exit(f"{prefix}: {error}")
out.write("end\n")
out.close()
print(f"{prefix}: wires of {routed} nets written to {env['HELD_WIRES']}")
