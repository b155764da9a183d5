# Layout picture of a placed design with the standard cells coloured by unit
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

env = os.environ
definition, picture = sys.argv[1], sys.argv[2]

# Cell sizes, classes and output pins
lef_files = [f"{env['LEF_DIR']}/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in env["VT_FLAVORS"].split()] + \
    [f"{env['LEF_DIR']}/{macro}.lef" for macro in env["MACRO_NAMES"].split()]
sizes, classes, outputs = {}, {}, collections.defaultdict(set)
for path in lef_files:
    master = pin = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
        elif master and pin is None and words[0] == "CLASS":
            classes[master] = " ".join(words[1:])
        elif master and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
        elif master and words[0] == "PIN":
            pin = words[1]
        elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
            outputs[master].add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] in (pin, master):
            pin = None if words[1] == pin else pin
            master = None if words[1] == master else master

# Components and the pins on each net
die = None
components = {}
nets = []
section = statement = None
with open(definition) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif words[0] in ("COMPONENTS", "NETS"):
            section, statement = words[0], ""
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            statement += line
            if ";" in line:
                match = re.search(r"- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
                components[match[1]] = (match[2], int(match[3]), int(match[4]), match[5])
                statement = ""
        elif section == "NETS":
            if words[0] == "-":
                statement = line
            elif statement is not None:
                statement += line
            if statement is not None and ("+" in line or ";" in line):
                nets.append(re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]))
                statement = None

physical = {name for name, (master, *_) in components.items()
            if classes.get(master, "").startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL"))}
macros = {name for name, (master, *_) in components.items() if classes.get(master) == "BLOCK"}


def plain(name):
    return name.replace("\\", "")


# Units from the names. Synthesis names a register after the wire that it drives, so a register
# on a wire between two units carries the top-level wire name. It counts with the unit that reads
# the wire, like the buffers and gates that the flow and synthesis added.
flow_name = re.compile(r"_\d+_(_\d+)?|(net|hold|fanout|wire|load_slew|input|output|rebuffer|clone|split)\d+"
                       r"|(clkbuf|clkload|delaybuf|gate_delay|macro_clkbuf)_.*")
unit = {name: plain(name.split(".")[0]) for name in components
        if name not in physical and "." in name and not flow_name.fullmatch(name)}

sinks = collections.defaultdict(list)
for pins in nets:
    cells = [(name, pin) for name, pin in pins if name != "PIN" and name not in physical]
    driving = [name for name, pin in cells if pin in outputs[components[name][0]]]
    for driver in driving:
        sinks[driver] += [name for name, pin in cells if name != driver and pin not in outputs[components[name][0]]]

# A cell takes the unit of most of the cells it drives, once all of them have one. When no
# cell is left whose sinks all have a unit, one round takes the sinks that have one.
pending = [name for name in components if name not in physical and name not in unit]
relaxed = False
while pending:
    resolved = {}
    for name in pending:
        known = collections.Counter(unit[sink] for sink in sinks[name] if sink in unit)
        if known and (relaxed or sum(known.values()) == len(sinks[name])):
            resolved[name] = known.most_common(1)[0][0]
    if not resolved and relaxed:
        break
    relaxed = not resolved
    unit.update(resolved)
    pending = [name for name in pending if name not in resolved]
glue = "flow buffers / glue"
for name in pending:
    unit[name] = glue

# Cells per unit
logic = [name for name in components if name not in physical and name not in macros]
cells = collections.Counter(unit[name] for name in logic)
area = collections.Counter()
for name in logic:
    width, height = sizes[components[name][0]]
    area[unit[name]] += width * height
order = sorted((name for name in cells if name != glue), key=lambda name: -cells[name]) + [glue]
print(f"{'unit':<22} {'cells':>7} {'area um2':>9}")
for name in order:
    print(f"{name:<22} {cells[name]:>7} {area[name]:>9.0f}")
print(f"{'total':<22} {len(logic):>7} {sum(area.values()):>9.0f}")
print(f"left out: {len(physical)} fill and tap cells, {len(macros)} macros")

# Colours. The three AGUs take shades of one blue, and units under half a percent of the
# cells share one entry.
palette = [0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0xbcbd22, 0x17becf, 0xe6d800, 0x7f7f7f]
shades = [0x08306b, 0x2171b5, 0x6baed6]
other = "other units"
small = [name for name in order if name != glue and cells[name] < 0.005 * len(logic)]
if small:
    print(f"{other}: {', '.join(small)}")
group = {name: other if name in small else name for name in order}
entries = [name for name in order if name not in small]
if small:
    entries.insert(-1, other)
colours = {glue: 0xc8c8c8, other: 0x000000}
free = iter(palette)
for name in entries:
    if name.startswith("g_agu"):
        colours[name] = shades[int(re.search(r"\d+", name)[0]) % len(shades)]
    elif name not in colours:
        colours[name] = next(free)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {name: layout.layer(db.LayerInfo(number, 0, name)) for number, name in enumerate(entries, 10)}
outline_layer = layout.layer(db.LayerInfo(1, 0, "OUTLINE"))
macro_layer = layout.layer(db.LayerInfo(2, 0, "MACRO"))
label_layer = layout.layer(db.LayerInfo(3, 0, "LABEL"))


def footprint(name):
    master, x, y, orientation = components[name]
    width, height = (round(size * 1000) for size in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


top.shapes(outline_layer).insert(die)
for name in logic:
    top.shapes(layers[group[unit[name]]]).insert(footprint(name))

# Macros by generate block and index, "list 3" for u_map_front.g_list[3].u_list.u_macro. A bank
# takes its unit's name. The names are in a stroke font, which scales and turns.
for name in macros:
    box = footprint(name)
    top.shapes(macro_layer).insert(box)
    block, index = re.findall(r"g_(\w+)\[(\d+)\]", plain(name))[-1]
    if block == "bank":
        block = plain(name).split(".")[0].removeprefix("u_")
    rotation = db.Trans.R90 if box.height() > box.width() else db.Trans.R0
    text = db.Text(f"{block} {index}", db.Trans(rotation, box.center().x, box.center().y))
    text.halign, text.valign, text.font, text.size = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter, 3, 4500
    top.shapes(label_layer).insert(text)

# Legend right of the die
step = die.height() // 16
x = die.right + step // 2
for row, name in enumerate(entries):
    y = die.top - step * row - step // 2
    top.shapes(layers[name]).insert(db.Box(x, y - step * 3 // 10, x + step * 6 // 10, y + step * 3 // 10))
    count = sum(cells[member] for member in order if group[member] == name)
    text = db.Text(f"{name} ({count:,})", db.Trans(x + step, y))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(label_layer).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, True)
view.max_hier()

iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = layout.get_info(node.layer_index()).name
    if name in colours:
        node.fill_color = node.frame_color = colours[name]
        node.dither_pattern = 0
    elif name == "LABEL":
        node.fill_color = node.frame_color = 0xffffff
    else:
        node.fill_color, node.frame_color, node.dither_pattern = 0xffffff, 0x000000, 0 if name == "MACRO" else 1
    iterator.next()

view.zoom_box(db.DBox(-2, -2, die.right / 1000 + 124, die.top / 1000 + 2))
view.save_image(picture, 800, 370)
print(f"picture: {picture}")
