# How the routed wire of each scan flop's SI, SE and D net reaches its pin, by class, on a routed database:
# a via on the pin's M1 shape, a via on its M2 shape, an M2 wire on its M2 shape, and whether any shape of the
# wire lies on the pin's preferred access point. A diagnostic for the router's stops in pin access (DRT-1231)
# in the repair rounds (run record *The layout of RTL e17b9d6 built again on a new machine, and the first repair
# round's router in sessions of its own*); it changes nothing.
#
#   openroad -python -exit scripts/scan_pin_reach.py ROUTED_ODB [INST/PIN ...]
#
# Each named pin (names without escapes) is printed with its class.
import os
import sys
from collections import Counter

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from wire_ops import shapes_of  # noqa: E402

if len(sys.argv) < 2:
    sys.exit("usage: scan_pin_reach.py ROUTED_ODB [INST/PIN ...]")
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
named = set(sys.argv[2:])


def overlaps(box, rect):
    return box[0] < rect[2] and rect[0] < box[2] and box[1] < rect[3] and rect[1] < box[3]


shapes = {}


def net_shapes(net):
    if net.getName() not in shapes:
        shapes[net.getName()] = shapes_of(net.getWire()) if net.getWire() else []
    return shapes[net.getName()]


classes = Counter()
example = {}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDF"):
        continue
    transform = inst.getTransform()
    for pin in ("SI", "SE", "D"):
        iterm = inst.findITerm(pin)
        net = iterm.getNet() if iterm else None
        if net is None or net.getWire() is None:
            continue
        rects = {"M1": [], "M2": []}
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer().getName()
                if layer in rects:
                    low = odb.Point(box.xMin(), box.yMin())
                    high = odb.Point(box.xMax(), box.yMax())
                    transform.apply(low)
                    transform.apply(high)
                    rects[layer].append((min(low.x(), high.x()), min(low.y(), high.y()),
                                         max(low.x(), high.x()), max(low.y(), high.y())))
        via1 = via2 = m2 = False
        for shape in net_shapes(net):
            box = shape[-1]
            if shape[0] == "via":
                bottom = shape[1].getBottomLayer().getName()
                if bottom == "M1" and any(overlaps(box, r) for r in rects["M1"]):
                    via1 = True
                if bottom == "M2" and any(overlaps(box, r) for r in rects["M2"]):
                    via2 = True
            elif shape[1].getName() == "M2" and any(overlaps(box, r) for r in rects["M2"]):
                m2 = True
        points = []
        for ap in iterm.getPrefAccessPoints():
            point = odb.Point(*tuple(ap.getPoint())[:2])
            transform.apply(point)
            points.append((point.x(), point.y()))
        on_ap = any(s[-1][0] <= x <= s[-1][2] and s[-1][1] <= y <= s[-1][3]
                    for x, y in points for s in net_shapes(net))
        key = (pin, "via on M1 shape" if via1 else "-", "via on M2 shape" if via2 else "-",
               "M2 wire on M2 shape" if m2 else "-", "on preferred access point" if on_ap else "off it")
        classes[key] += 1
        name = f"{inst.getName()}/{pin}"
        example.setdefault(key, name)
        if name.replace("\\", "") in named:
            print(f"named {name.replace(chr(92), '')}: {' | '.join(key)}")
for key, count in sorted(classes.items()):
    print(f"{count:6d}  {' | '.join(key)}  (e.g. {example[key]})")
print(f"{sum(classes.values())} pins; reached only through an M2 wire on the M2 shape and off the preferred access "
      f"point: {sum(n for k, n in classes.items() if k[1:] == ('-', '-', 'M2 wire on M2 shape', 'off it'))}")
