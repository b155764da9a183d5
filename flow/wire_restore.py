# Wires given back to the nets that the router on the whole database changed without need.
#
# After an ECO's held route, the router on the whole database mends the markers that the held
# wires made, and on the way it also reworks markers that the start database already had and moves
# the neighbours of both (run record *Mirroring in a session of its own, and wires given back after
# the ECO's route*). This script compares every signal net's wire in the stage's routed database
# with its wire in the start database, operation by operation (so rules too, not only shapes), and
# for each net that differs and is not among the nets that keep their new wires, writes the start
# wire and the routed wire as encoder operations (flow/wire_ops.py); the stage replays the start
# wires and gives the routed ones back to the nets that the router's check then finds in new
# markers (eco/restore.tcl).
#
# Inputs (environment): RESTORE_START, the start database; RESTORE_ROUTED, the stage's database;
# RESTORE_KEEP, the nets that keep their new wires, one a line; RESTORE_PREFIX, the name for
# messages. Outputs: RESTORE_START_WIRES and RESTORE_ROUTED_WIRES, the two files of operations.
import io
import os
import sys

import odb

from wire_ops import write_wire

env = os.environ
prefix = env["RESTORE_PREFIX"]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def signature(wire):
    """The wire's encoder operations as text: its shapes and also each path's rule, since the router
    may leave a shape in place and change only whether a clock net's segment keeps the net's
    non-default rule (TAPER in DEF), which 12 clock nets showed after the first make run"""
    text = io.StringIO()
    write_wire(text, "", wire)
    return text.getvalue()


def routed_nets(block):
    return {net.getName(): net for net in block.getNets()
            if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")}


with open(env["RESTORE_KEEP"]) as names:
    keep = {line.strip() for line in names if line.strip()}
start = routed_nets(load(env["RESTORE_START"]))
routed = routed_nets(load(env["RESTORE_ROUTED"]))

counts = {"new": 0, "kept": 0, "same": 0, "unwired": 0}
changed = []
for name, net in sorted(routed.items()):
    if name not in start:
        counts["new"] += 1
        continue
    if name in keep:
        counts["kept"] += 1
        continue
    before, after = start[name].getWire(), net.getWire()
    if before is None or after is None:
        # a net that gained or lost its only wire is the stage's, not the router's
        if (before is None) != (after is None):
            counts["unwired"] += 1
        continue
    if signature(before) == signature(after):
        counts["same"] += 1
        continue
    changed.append(name)

with open(env["RESTORE_START_WIRES"], "w") as out:
    for name in changed:
        write_wire(out, name, start[name].getWire(), "released")
    out.write("end\n")
with open(env["RESTORE_ROUTED_WIRES"], "w") as out:
    for name in changed:
        write_wire(out, name, routed[name].getWire(), "released")
    out.write("end\n")
print(f"{prefix}: {len(changed)} nets with wires other than the start's and not kept; "
      f"{counts['kept']} kept, {counts['new']} new, {counts['same']} as at the start, "
      f"{counts['unwired']} that gained or lost their wire")
if counts["unwired"]:
    sys.exit(f"{prefix}: {counts['unwired']} nets gained or lost their wire outside the kept nets")
