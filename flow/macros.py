# Macro placement: north band, staging pair on the south edge, completion pair under the band
import math
import os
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

core = block.getCoreArea()
left, bottom, right, top = (value / dbu for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
row = block.getRows()[0]
site_width = row.getSite().getWidth() / dbu
channel = float(env["MACRO_CHANNEL"])
band_gap = float(env["MACRO_BAND_GAP"])
stack_gap = float(env["MACRO_STACK_GAP"])

# Pins sit on the M4 grid when the macro's y is a multiple of 0.048 um
pin_grid = 0.048


def on_site(x, up):
    steps = (x - left) / site_width
    return left + (math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)) * site_width


def on_pin_grid(y):
    return math.floor(y / pin_grid + 1e-6) * pin_grid


def by_master(name):
    found = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == name), key=lambda inst: inst.getName())
    if not found:
        sys.exit(f"macros: no instance of {name}")
    return found


def size(inst):
    master = inst.getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


placed = []


def place(inst, x, y, orientation):
    inst.setOrient(orientation)
    inst.setLocation(round(x * dbu), round(y * dbu))
    inst.setPlacementStatus("FIRM")
    placed.append(inst)


context = by_master("fakeram_256x64")
lists = by_master("fakeram_256x128")
staging = by_master("fakeram7_64x256")
counts = by_master("fakeregfile_128x64")
if (len(context), len(lists), len(staging), len(counts)) != (3, 8, 2, 2):
    sys.exit("macros: expected 3 context, 8 list, 2 staging and 2 count macros")

# North band, west to east: the context pair with its third macro under the mirrored one,
# then the list banks as facing pairs, back to back. Mirrored macros face east. Stacked flush,
# the upper macro's lowest pin had no room on M4 beside the lower macro's edge.
context_width, context_height = size(context[0])
list_width, list_height = size(lists[0])
x = left
place(context[0], x, on_pin_grid(top - context_height), "MY")
place(context[2], x, on_pin_grid(top - context_height) - context_height - stack_gap, "MY")
x += context_width + channel
place(context[1], x, on_pin_grid(top - context_height), "R0")
x += context_width
band_bottom = on_pin_grid(top - list_height)
for pair in range(4):
    place(lists[2 * pair], x, band_bottom, "MY")
    x += list_width + channel
    place(lists[2 * pair + 1], x, band_bottom, "R0")
    x += list_width
band_end = x
print(f"macros: north band {band_end - left:.3f} um long, east strip {right - band_end:.3f} um")
if right - band_end < channel:
    sys.exit(f"macros: the east strip is {right - band_end:.3f} um, under {channel} um")

# Completion counts: a facing pair at the east end of the band, below it
count_width, count_height = size(counts[0])
count_y = on_pin_grid(band_bottom - band_gap - count_height)
count_x = on_site(band_end - count_width, False)
place(counts[1], count_x, count_y, "R0")
place(counts[0], on_site(count_x - channel - count_width, False), count_y, "MY")

# Staging: a facing pair flush with the south edge, ending at the middle of the core
staging_width, _ = size(staging[0])
staging_x = on_site((left + right) / 2 - staging_width, False)
place(staging[1], staging_x, bottom, "R0")
place(staging[0], on_site(staging_x - channel - staging_width, False), bottom, "MY")

# Legality
boxes = []
for inst in placed:
    box = inst.getBBox()
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        sys.exit(f"macros: {inst.getName()} lies outside the core")
    for other, other_box in boxes:
        if box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
            sys.exit(f"macros: {inst.getName()} overlaps {other}")
    boxes.append((inst.getName(), box))
    print(f"macros: {inst.getName():50s} {inst.getMaster().getName():20s} {inst.getOrient():3s}"
          f" ({box.xMin() / dbu:8.3f} {box.yMin() / dbu:8.3f}) ({box.xMax() / dbu:8.3f} {box.yMax() / dbu:8.3f})")

design.writeDb(sys.argv[2])
