# Pin placement by interface and edge
import math
import os
import re
import sys

from openroad import Design, Tech
import odb
import openroad

env = os.environ
openroad.set_thread_count(int(env["FLOW_THREADS"]))
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
layers = {name: block.getTech().findLayer(name) for name in env["PINS_EAST_WEST_LAYERS"].split() + env["PINS_NORTH_SOUTH_LAYERS"].split()}


def plain(bterm):
    return bterm.getName().replace("\\", "")


def bit_key(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def ports(*patterns):
    found = [bterm for bterm in block.getBTerms() if any(re.fullmatch(pattern, plain(bterm)) for pattern in patterns)]
    if not found:
        sys.exit(f"pins: nothing matches {patterns}")
    return found


def in_order(bterms, *prefixes):
    """Ports grouped by prefix in the order given, each bus in bit order."""
    ordered = []
    for prefix in prefixes:
        ordered += sorted((b for b in bterms if bit_key(plain(b))[0] == prefix), key=lambda b: bit_key(plain(b))[1])
    if len(ordered) != len(bterms):
        left_out = sorted(set(map(plain, bterms)) - set(map(plain, ordered)))
        sys.exit(f"pins: no order given for {left_out[:8]}")
    return ordered


def track_positions(layer):
    """Centre lines of the layer's preferred-direction tracks."""
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "HORIZONTAL":
        return sorted(grid.getGridY())
    return sorted(grid.getGridX())


used = {}


def place_group(bterms, edge, low_um, high_um):
    """Spread the ports evenly along one edge between two coordinates, alternating layers, each on a free track."""
    names = env["PINS_EAST_WEST_LAYERS" if edge in ("west", "east") else "PINS_NORTH_SOUTH_LAYERS"].split()
    low, high = round(low_um * dbu), round(high_um * dbu)
    step = (high - low) / len(bterms)
    for index, bterm in enumerate(bterms):
        layer = layers[names[index % len(names)]]
        tracks = track_positions(layer)
        target = low + (index + 0.5) * step
        taken = used.setdefault((edge, layer.getName()), set())
        candidates = sorted((t for t in tracks if low <= t <= high and t not in taken), key=lambda t: abs(t - target))
        if not candidates:
            sys.exit(f"pins: no free {layer.getName()} track for {plain(bterm)} on the {edge} edge")
        centre = candidates[0]
        # Keep the neighbouring tracks free for the wire that leaves the pin
        taken.update({centre, *[t for t in tracks if abs(t - centre) <= layer.getPitch()]})
        width = layer.getWidth()
        length = max(4 * width, math.ceil(layer.getArea() * dbu * dbu / width / 2) * 2)
        half = width // 2
        if edge == "west":
            box = (die.xMin(), centre - half, die.xMin() + length, centre + half)
        elif edge == "east":
            box = (die.xMax() - length, centre - half, die.xMax(), centre + half)
        elif edge == "south":
            box = (centre - half, die.yMin(), centre + half, die.yMin() + length)
        else:
            box = (centre - half, die.yMax() - length, centre + half, die.yMax())
        for old in bterm.getBPins():
            odb.dbBPin.destroy(old)
        pin = odb.dbBPin.create(bterm)
        odb.dbBox.create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")


def macro_x(name, side):
    boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == name]
    return (min(b.xMin() for b in boxes) if side == "west" else max(b.xMax() for b in boxes)) / dbu


left, bottom, right, top = (v / dbu for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
middle_y = (bottom + top) / 2
middle_x = (left + right) / 2

# West: flash data in the southern half, its tags and handshake in the northern half
place_group(in_order(ports(r"fd_data\[\d+\]"), "fd_data"), "west", bottom, middle_y)
place_group(in_order(ports(r"fd_(valid|ready|slot.*|offset.*)"), "fd_valid", "fd_ready", "fd_slot", "fd_offset"), "west", middle_y, top)

# East: the egress in bit order with tl_ready at the middle of the edge
egress = in_order(ports(r"tl_(?!ready).*"), "tl_valid", "tl_sop", "tl_eop", "tl_hdr", "tl_strb", "tl_data")
half = (len(egress) + 1) // 2
pitch = (top - bottom) / (len(egress) + 1)
place_group(egress[:half], "east", bottom, bottom + half * pitch)
place_group(ports(r"tl_ready"), "east", bottom + half * pitch, bottom + (half + 1) * pitch)
place_group(egress[half:], "east", bottom + (half + 1) * pitch, top)

# North: list fetch over the context store and list cache, completion records at the north-east
count_west = macro_x("fakeregfile_128x64", "west")
place_group(in_order(ports(r"lf_.*"), "lf_valid", "lf_ready", "lf_slot", "lf_index", "lf_data"), "north", left, count_west)
place_group(in_order(ports(r"cr_.*"), "cr_valid", "cr_ready", "cr_slot", "cr_status", "cr_bytes"), "north", count_west, right)

# South: APB at the south-west with the scan ports of its chain, clock and reset at the middle,
# the other test ports east of them
apb = in_order(ports(r"p(clk|resetn|addr.*|sel|enable|write|wdata.*|rdata.*|ready|slverr)"),
               "presetn", "pclk", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr")
place_group(apb, "south", left, left + 0.3 * (right - left))
place_group(ports(r"scan_in\[0\]", r"scan_out\[0\]"), "south", left + 0.3 * (right - left), left + 0.32 * (right - left))
place_group(in_order(ports(r"clk|rst_n"), "rst_n", "clk"), "south", middle_x - 2, middle_x + 2)
test = in_order(ports(r"scan_enable|test_mode"), "scan_enable", "test_mode")
for index in range(1, 16):
    test += ports(rf"scan_in\[{index}\]", rf"scan_out\[{index}\]")
place_group(test, "south", middle_x + 4, right)

unplaced = [plain(bterm) for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    sys.exit(f"pins: left without a place: {unplaced[:10]}")
print(f"pins: {len(list(block.getBTerms()))} ports placed")
design.writeDb(sys.argv[2])
