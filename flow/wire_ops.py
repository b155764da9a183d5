# A net's routed wire as shapes, and as the encoder's operations in the text form that
# eco_replay_wires (flow/eco_route.tcl) replays: layers, vias and rules by name, junctions by the
# number of the operation that made them. (The platform's layers have no masks, so the router
# colours no shape and no colour is written.) Used by flow/held_route.py and flow/wire_restore.py.
import odb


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


def write_wire(out, name, wire, tag=""):
    """The wire's operations, after a line naming its net (with the tag, if any), and a closing line
    with its shape and operation counts, which the replay compares"""
    out.write(f"net {{{name}}}{' ' + tag if tag else ''}\n")
    decoder = odb.dbWireDecoder()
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
            raise ValueError(f"net {name}: wire operation {op} is not handled")
    out.write(f"check {wire.count()} {wire.length()}\n")
