# Stream of the routed design: DEF through the platform's layer map, cell layouts from the platform GDS
import os
import re
import sys

import klayout.db as db

env = os.environ
definition, stream = sys.argv[1], sys.argv[2]
top_name = env["SYNTH_TOP"]
flavors = env["VT_FLAVORS"].split()
macros = env["MACRO_NAMES"].split()

# The .lyt names its LEF relative to the DEF's folder, which would drop every via of a DEF
# read from elsewhere without an error, so we give its reader the LEF files by full path
technology = db.Technology()
technology.load(env["GDS_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{env['LEF_DIR']}/asap7_tech_1x_201209.lef"] + \
    [f"{env['LEF_DIR']}/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in flavors] + \
    [f"{env['LEF_DIR']}/{macro}.lef" for macro in macros]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(definition, options)
top = layout.cell(top_name)

# Cells keep only what the platform GDS gives them; vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavor in flavors:
    layout.read(f"{env['PLATFORM_DIR']}/gds/asap7sc7p5t_28_{flavor}_220121a.gds")

# The top cell and what it uses, nothing else
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

# The SRAMs have a LEF and no layout, so they stay empty cells and are black boxes to the decks
allowed = re.compile(env["GDS_ALLOW_EMPTY"])
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout, black box")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is not used by {top_name}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors")

result.write(stream)
print(f"gds: {stream}, {sum(1 for _ in result.each_cell())} cells")
