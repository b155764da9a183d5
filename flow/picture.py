# Picture of the placed design from its DEF
import os
import sys

import klayout.db as db
import klayout.lay as lay

env = os.environ
definition, picture = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{env['LEF_DIR']}/asap7_tech_1x_201209.lef"] + \
    [f"{env['LEF_DIR']}/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in env["VT_FLAVORS"].split()] + \
    [f"{env['LEF_DIR']}/{macro}.lef" for macro in env["MACRO_NAMES"].split()]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.cell_outline_layer = "OUTLINE"

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# A flat picture: merged cell area, macro footprints, then the port pins and M9 straps of the top level
macros = set(env["MACRO_NAMES"].split())
macro_area = db.Region()
cell_area = db.Region()
for instance in top.each_inst():
    (macro_area if instance.cell.name in macros else cell_area).insert(instance.bbox())
picture_layout = db.Layout()
picture_layout.dbu = layout.dbu
canvas = picture_layout.create_cell(top.name)
canvas.shapes(picture_layout.layer(db.LayerInfo(1, 0, "CELLS"))).insert(cell_area.merged())
canvas.shapes(picture_layout.layer(db.LayerInfo(2, 0, "MACRO"))).insert(macro_area.merged())
for number, name in enumerate(("M9", "M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN"), 3):
    source = layout.find_layer(db.LayerInfo(name))
    if source is not None:
        canvas.shapes(picture_layout.layer(db.LayerInfo(number, 0, name))).insert(top.shapes(source))
layout = picture_layout

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, True)
view.max_hier()

# Cells faint, macros solid, port pins and the M9 straps on top
style = {"CELLS": (0xaab6c2, 0xaab6c2, 0), "MACRO": (0x3d5f91, 0x1f3a60, 0),
         "M9": (0xf0c890, 0xe0a860, 2), "M4.PIN": (0xd03030, 0xd03030, 0), "M5.PIN": (0xd03030, 0xd03030, 0),
         "M6.PIN": (0xd03030, 0xd03030, 0), "M7.PIN": (0xd03030, 0xd03030, 0)}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = layout.get_info(node.layer_index()).name
    node.visible = name in style
    if name in style:
        node.fill_color, node.frame_color, node.dither_pattern = style[name]
        node.width = 1
    iterator.next()

view.zoom_fit()
view.save_image(picture, 1600, 1000)
print(f"picture: {picture}")
