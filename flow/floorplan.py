# Outline from the synthesized netlist, rows and tracks
import json
import math
import os
import sys

from openroad import Design, Tech
import openroad

env = os.environ
build = env["BUILD"]
openroad.set_thread_count(int(env["FLOW_THREADS"]))

tech = Tech()
tech.readLef(f"{env['LEF_DIR']}/asap7_tech_1x_201209.lef")
for flavor in env["VT_FLAVORS"].split():
    tech.readLef(f"{env['LEF_DIR']}/asap7sc7p5t_28_{flavor}_1x_220121a.lef")
for macro in env["MACRO_NAMES"].split():
    tech.readLef(f"{env['LEF_DIR']}/{macro}.lef")

design = Design(tech)
design.readVerilog(f"{build}/rde.synth.v")
design.link(env["SYNTH_TOP"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def area_um2(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# Areas
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cell_area = sum(area_um2(inst.getMaster()) for inst in cells)
macro_area = sum(area_um2(inst.getMaster()) for inst in macros)

# Core size: the north band needs its minimum width, otherwise 3:2
utilization = float(env["FLOORPLAN_UTILIZATION"])
aspect = float(env["FLOORPLAN_ASPECT"])
min_width = float(env["FLOORPLAN_MIN_WIDTH"])
core_area = (cell_area + macro_area) / utilization
square_width = math.sqrt(aspect * core_area)
width = max(square_width, min_width)

# Width on the site grid, height in whole rows
site = next(site for lib in tech.getDB().getLibs() for site in lib.getSites() if site.getName() == env["FLOORPLAN_SITE"])
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu
width = math.ceil(width / site_width) * site_width
height = round(core_area / width / row_height) * row_height
margin = float(env["FLOORPLAN_MARGIN"])

print(f"floorplan: {len(cells)} cells of {cell_area:.1f} um2 and {len(macros)} macros of {macro_area:.1f} um2")
print(f"floorplan: core area ({cell_area:.1f} + {macro_area:.1f}) / {utilization} = {core_area:.1f} um2")
print(f"floorplan: width max(sqrt({aspect} x {core_area:.1f}) = {square_width:.1f}, {min_width}) = {width:.3f} um on the {site_width} um site grid")
print(f"floorplan: height {core_area:.1f} / {width:.3f} in {row_height} um rows = {height:.2f} um")

# Once the outline is frozen, the settings give it and the derivation above is only reported
if env.get("FLOORPLAN_CORE_SIZE"):
    width, height = (float(value) for value in env["FLOORPLAN_CORE_SIZE"].split())
    print(f"floorplan: core held at {width:.3f} x {height:.3f} um by FLOORPLAN_CORE_SIZE")
print(f"floorplan: starting utilization {(cell_area + macro_area) / (width * height):.4f}, aspect {width / height:.3f}")

die = (0, 0, width + 2 * margin, height + 2 * margin)
core = (margin, margin, margin + width, margin + height)
design.evalTclString(
    f"initialize_floorplan -die_area {{{' '.join(f'{v:.3f}' for v in die)}}}"
    f" -core_area {{{' '.join(f'{v:.3f}' for v in core)}}} -site {env['FLOORPLAN_SITE']}"
)
design.evalTclString(f"source {env['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

with open(f"{build}/floorplan.json", "w") as sink:
    json.dump(
        {
            "cells": len(cells),
            "cell_area_um2": round(cell_area, 3),
            "macros": len(macros),
            "macro_area_um2": round(macro_area, 3),
            "core_width_um": round(width, 3),
            "core_height_um": round(height, 3),
            "utilization": round((cell_area + macro_area) / (width * height), 4),
        },
        sink,
        indent=2,
    )

design.writeDb(sys.argv[1])
