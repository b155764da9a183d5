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
# HELD_RELEASE, if it exists, the cells that an earlier try could not reach, one a line.
import os
import sys

import odb
import openroad
from openroad import Design, Tech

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


def patch_offsets(wire, index):
    """A patch's offsets from its point: the four words of the wire's data at its operation
    (the decoder's getRect takes output arguments that the Python binding cannot pass)"""
    return tuple(wire.getData(index + k) for k in range(4))


def patches(wire):
    """The wire's patches (RECT operations) as (layer, box), which the path iterator leaves out"""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    found = []
    layer = point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return found
        if op == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
        elif op in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            point = points[decoder.getJunctionValue()]
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2])
            points[decoder.getJunctionId()] = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            points[decoder.getJunctionId()] = point
        elif op == odb.dbWireDecoder.RECT:
            dx1, dy1, dx2, dy2 = patch_offsets(wire, decoder.getJunctionId())
            found.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))


def shapes_of(wire):
    """The wire's shapes: ("via", via, x, y, box) or ("box", layer, box), boxes absolute"""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                found.append(("via", via, shape.point.getX(), shape.point.getY(), corners))
            else:
                found.append(("box", box.getTechLayer(), corners))
    for layer, corners in patches(wire):
        found.append(("box", layer, corners))
    return found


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

# The changed nets' wires as encoder operations: layers, vias and rules by name, junctions by
# the number of the operation that made them. (The platform's layers have no masks, so the
# router colours no shape and no colour is written.)
decoder = odb.dbWireDecoder()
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
    out.write(f"net {{{name}}}{' released' if name in released else ''}\n")
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            kind = {odb.dbWireDecoder.PATH: "path", odb.dbWireDecoder.JUNCTION: "junction",
                    odb.dbWireDecoder.SHORT: "short", odb.dbWireDecoder.VWIRE: "vwire"}[op]
            start = "" if op == odb.dbWireDecoder.PATH else f" {decoder.getJunctionValue()}"
            rule = "-"
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = decoder.getRule().getNonDefaultRule().getName()
            out.write(f"{kind}{start} {decoder.getLayer().getName()} {decoder.getWireType()} {rule}\n")
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            out.write(f"point {x} {y} {decoder.getJunctionId()}\n")
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            out.write(f"point_ext {x} {y} {ext} {decoder.getJunctionId()}\n")
        elif op == odb.dbWireDecoder.TECH_VIA:
            out.write(f"tech_via {decoder.getTechVia().getName()} {decoder.getJunctionId()}\n")
        elif op == odb.dbWireDecoder.VIA:
            out.write(f"via {decoder.getVia().getName()} {decoder.getJunctionId()}\n")
        elif op == odb.dbWireDecoder.RECT:
            out.write("rect {} {} {} {}\n".format(*patch_offsets(wire, decoder.getJunctionId())))
        elif op in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            continue
        else:
            sys.exit(f"{prefix}: net {name}: wire operation {op} is not handled")
    # the replay compares its wire's shape and operation counts with these
    out.write(f"check {wire.count()} {wire.length()}\n")
out.write("end\n")
out.close()
print(f"{prefix}: wires of {routed} nets written to {env['HELD_WIRES']}")
