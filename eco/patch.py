# Logic patch of the ECO on the start database, from the frozen and the patched synthesis
import fnmatch
import glob
import os
import sys
import tomllib
from collections import defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import logic

env = os.environ
frozen_path, patched_path, start_path, configuration, folder = sys.argv[1:6]
os.makedirs(folder, exist_ok=True)
report = open(f"{folder}/patch.rpt", "w")


def note(line):
    print(line)
    report.write(line + "\n")


# Cell functions at the corner that synthesis used
paths = []
for flavor in env["VT_FLAVORS"].split():
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        paths.append(sorted(glob.glob(f"{env['LIB_DIR']}/asap7sc7p5t_{group}_{flavor}VT_SS_nldm_*.lib*"))[0])
paths += [f"{env['LIB_DIR']}/{macro}.lib" for macro in env["MACRO_NAMES"].split()]
cells = logic.liberty_cells(paths)

frozen = logic.Logic(logic.read_verilog(frozen_path), cells)
patched = logic.Logic(logic.read_verilog(patched_path), cells)
db = odb.dbDatabase.create()
odb.read_db(db, start_path)
block = db.getChip().getBlock()
start = logic.Logic(logic.read_block(block), cells)

# Registers and outputs whose next state changed, proved on both syntheses
missing = sorted(set(patched.endpoints) ^ set(frozen.endpoints))
if missing:
    sys.exit(f"patch: the syntheses differ in their registers, macros or ports: {' '.join(missing[:10])}")
changed = sorted(logic.prove(f"{folder}/proofs", "changed", cells, frozen, patched,
                             {key: (frozen.endpoints[key], patched.endpoints[key]) for key in patched.endpoints}))
note(f"patch: {len(changed)} of {len(patched.endpoints)} register, macro and output inputs changed")
for key in changed:
    note(f"  changed {key}")
if not changed:
    sys.exit("patch: no change to bring in")

# The start database has the frozen synthesis's logic, with buffers and other sizes, and with scan, whose
# outputs the synthesis ties low
with open(configuration, "rb") as handle:
    inserted = [pattern for entry in tomllib.load(handle).get("inserted", []) for pattern in entry["ports"]]
compared = [key for key in patched.endpoints
            if not (key.startswith("port:") and any(fnmatch.fnmatchcase(key[5:], pattern) for pattern in inserted))]
missing = sorted(set(compared) - set(start.endpoints))
if missing:
    sys.exit(f"patch: the start database lacks {len(missing)} endpoints of the synthesis: {' '.join(missing[:10])}")
patched.evaluate()
start.evaluate()
differing = [key for key in compared if key not in changed and
             patched.values[patched.endpoints[key]] != start.values[start.endpoints[key]]]
if differing:
    sys.exit(f"patch: the start database differs from the synthesis at {len(differing)} endpoints: "
             f"{' '.join(differing[:10])}")

# Candidate cut points: nets of the start database by signature. Of several nets with the same function, the
# patch takes a leaf of its buffer tree, the one whose driver is nearest to the register it changes. The root of
# a buffered net is often on a critical path, and a new load there cost 50 ps of setup on the placed design.
places = {}
for inst in block.getInsts():
    box = inst.getBBox()
    places[logic.plain(inst.getName())] = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
for bterm in block.getBTerms():
    box = bterm.getBBox()
    places[f"port:{logic.plain(bterm.getName())}"] = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def driver_place(net):
    driver = start.driver[net]
    name = driver[1] if driver[0] == "cell" or driver[1].startswith("port:") else driver[1].rsplit("/", 1)[0]
    return places[name]


def distance(net, anchor):
    x, y = driver_place(net)
    return abs(x - anchor[0]) + abs(y - anchor[1])


def constant(net):
    driver = start.driver[net]
    if driver[0] != "cell":
        return False
    return cells[start.netlist.instances[driver[1]][0]].functions[driver[2]].strip("() ") in ("0", "1")


trunks = set()


def signatures():
    # A net that stays at 0 or 1 throughout the stimulus is matched only to a tie cell
    patched.values.clear()
    start.values.clear()
    patched.evaluate()
    start.evaluate()
    found = defaultdict(list)
    for net, value in start.values.items():
        if net in start.driver and (value not in (0, logic.MASK) or constant(net)):
            found[value].append(net)
    trunks.clear()
    for net, value in start.values.items():
        for name, _ in start.loads.get(net, []):
            master, pins = start.netlist.instances[name]
            if any(start.values.get(pins[pin]) == value for pin in cells[master].outputs if pin in pins):
                trunks.add(net)
    return found


def cone_cut(refused):
    """Copies each changed cone from the patched synthesis, and cuts it where the start database has a net of
    the same signature"""
    cut = {}
    choices = {}
    copied = []
    visited = set()
    stack = [(patched.endpoints[key], places[key.rsplit("/", 1)[0]]) for key in changed]
    while stack:
        net, anchor = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        choices[net] = sorted((candidate for candidate in candidates.get(patched.values.get(net), [])
                               if (net, candidate) not in refused),
                              key=lambda candidate: (candidate in trunks, distance(candidate, anchor), candidate))[:16]
        if choices[net]:
            cut[net] = choices[net][0]
            continue
        driver = patched.driver.get(net)
        if driver is None or driver[0] != "cell":
            sys.exit(f"patch: {net} of the patched synthesis has no counterpart in the start database")
        copied.append((driver[1], net))
        stack += [(input_net, anchor) for input_net in patched.inputs_of(driver[1])]
    return cut, choices, copied


# Conditions too rare for random stimulus get a pattern from a SAT witness, so that their signatures find them in
# the start database
candidates = signatures()
probed = set()
for step in range(1, 4):
    cut, choices, copied = cone_cut(set())
    visited = set(cut) | {output for _, output in copied}
    rare = sorted(net for net in visited if patched.values[net] in (0, logic.MASK) and net not in probed)
    if not rare:
        break
    probed.update(rare)
    constant_nets = logic.find_witnesses(f"{folder}/proofs", f"witness{step}", cells, patched, rare)
    note(f"patch: {len(rare)} conditions of the copied logic never changed under random stimulus, "
         f"{len(rare) - len(constant_nets)} of them get a witness")
    candidates = signatures()

# Equal signatures only suggest a cut point, so every candidate is proved, and one that fails is refused
refused = set()
for attempt in range(1, 6):
    cut, choices, copied = cone_cut(refused)

    # Names and connections of the new cells
    names = {}
    new_nets = {}
    for index, (name, output) in enumerate(sorted(copied)):
        names[name] = f"eco_cell_{index}"
        new_nets[output] = f"eco_net_{index}"

    def database_net(net):
        return cut[net] if net in cut else new_nets[net]

    extra = []
    for name, output in copied:
        master, pins = patched.netlist.instances[name]
        extra.append((names[name], master, {pin: database_net(net) for pin, net in pins.items()}))

    outputs = {f"cut:{index}:{net}": (net, candidate) for net in cut for index, candidate in enumerate(choices[net])}
    outputs.update({key: (patched.endpoints[key], database_net(patched.endpoints[key])) for key in changed})
    wrong = logic.prove(f"{folder}/proofs", "patch", cells, patched, start, outputs, extra)
    for key in wrong:
        if key.startswith("cut:"):
            index, net = key[4:].split(":", 1)
            refused.add((net, choices[net][int(index)]))
            # A net that is not constant after all is copied
            if patched.values[net] in (0, logic.MASK):
                refused.update((net, candidate) for candidate in candidates[patched.values[net]])
    if not any((net, target) in refused for net, target in cut.items()):
        if wrong & set(changed):
            sys.exit(f"patch: the patch misses {' '.join(sorted(wrong & set(changed)))} with every cut point proved")
        break
    note(f"patch: attempt {attempt}, {len(wrong)} candidate cut points differ in function and are refused")
else:
    sys.exit("patch: no proved patch after 5 attempts")

# The whole patched database against the patched synthesis
reconnected = {key: database_net(patched.endpoints[key]) for key in changed}
outputs = {key: (patched.endpoints[key], reconnected.get(key, start.endpoints[key])) for key in compared}
wrong = logic.prove(f"{folder}/proofs", "whole", cells, patched, start, outputs, extra)
if wrong:
    sys.exit(f"patch: the patched database differs from the patched synthesis at {' '.join(sorted(wrong)[:10])}")
note(f"patch: the patched database equals the patched synthesis at all {len(outputs)} endpoints")

# Gates of the start database that drive nothing once the endpoints are reconnected
loads = {net: set(load) for net, load in start.loads.items()}
for key in changed:
    instance, pin = key.rsplit("/", 1)
    loads[start.endpoints[key]].discard((instance, pin))
for name, master, pins in extra:
    for pin, net in pins.items():
        if pin in cells[master].inputs:
            loads.setdefault(net, set()).add((name, pin))
port_nets = set(start.netlist.port_nets.values())
removed = set()
stack = [start.endpoints[key] for key in changed]
while stack:
    net = stack.pop()
    driver = start.driver.get(net)
    if loads.get(net) or net in port_nets or driver is None or driver[0] != "cell" or driver[1] in removed:
        continue
    master, pins = start.netlist.instances[driver[1]]
    if any(loads.get(pins[pin]) for pin in cells[master].outputs if pin in pins):
        continue
    removed.add(driver[1])
    for pin in cells[master].inputs:
        if pin in pins:
            loads[pins[pin]].discard((driver[1], pin))
            stack.append(pins[pin])

# Each new cell goes to the mean place of the drivers of its inputs, the registers it feeds and the new cells
# it connects to
units = block.getDbUnitsPerMicron()


def center(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


anchors = defaultdict(list)
for net in cut.values():
    driver = start.driver[net]
    if driver[1].startswith("port:"):
        anchors[net].append(center(block.findBTerm(start.netlist.raw_names[driver[1]]).getBBox()))
    else:
        instance = driver[1].split("/")[0] if driver[0] == "source" else driver[1]
        anchors[net].append(center(block.findInst(start.netlist.raw_names[instance]).getBBox()))
for key in changed:
    instance = key.rsplit("/", 1)[0]
    anchors[reconnected[key]].append(center(block.findInst(start.netlist.raw_names[instance]).getBBox()))
members = defaultdict(list)
for name, master, pins in extra:
    for net in pins.values():
        members[net].append(name)
place = {}
for _ in range(30):
    for name, master, pins in extra:
        points = [point for net in pins.values() for point in anchors.get(net, [])]
        points += [place[other] for net in pins.values() for other in members[net] if other != name and other in place]
        if points:
            place[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

# The patch for the stage that edits the database
raw = start.netlist.raw_names
with open(f"{folder}/patch.txt", "w") as handle:
    for name, master, pins in extra:
        x, y = place[name]
        handle.write(f"cell {name} {master} {int(x)} {int(y)}\n")
    for name, output in copied:
        handle.write(f"net {new_nets[output]}\n")
    for name, master, pins in extra:
        for pin, net in sorted(pins.items()):
            handle.write(f"connect {name} {pin} {raw.get(net, net)}\n")
    for key in changed:
        instance, pin = key.rsplit("/", 1)
        handle.write(f"connect {raw[instance]} {pin} {raw.get(reconnected[key], reconnected[key])}\n")
    for name in sorted(removed):
        handle.write(f"remove {raw[name]}\n")

note(f"patch: {len(extra)} cells added, {len(removed)} removed, {len(cut)} cut points in the start database")
for name, master, pins in sorted(extra):
    x, y = place[name]
    connections = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
    note(f"  add {name} {master} at {x / units:.2f} {y / units:.2f} um: {connections}")
for name in sorted(removed):
    note(f"  remove {name} {start.netlist.instances[name][0]}")
for key in changed:
    note(f"  reconnect {key} from {start.endpoints[key]} to {reconnected[key]}")
report.close()
