# Wire files for the bad inputs of the wire restore (bad_inputs.sh): the wires of two nets written
# under each other's names, so that a replay gives each the other's wire. Run by openroad -python.
# Environment: INPUT_DB, the routed database; SWAP_FIRST and SWAP_SECOND, the nets; SWAP_WIRES, the
# file written (flow/wire_ops.py's operations, each net tagged 'released' so the replay replaces it).
import os
import sys

import odb

sys.path.insert(0, "flow")
from wire_ops import write_wire  # noqa: E402

env = os.environ
db = odb.dbDatabase.create()
odb.read_db(db, env["INPUT_DB"])
block = db.getChip().getBlock()
first, second = (block.findNet(env[key]) for key in ("SWAP_FIRST", "SWAP_SECOND"))
for name, net in ((env["SWAP_FIRST"], first), (env["SWAP_SECOND"], second)):
    if net is None or net.getWire() is None:
        sys.exit(f"inputs: net {name} is missing or has no wire")
with open(env["SWAP_WIRES"], "w") as out:
    write_wire(out, first.getName(), second.getWire(), "released")
    write_wire(out, second.getName(), first.getWire(), "released")
    out.write("end\n")
