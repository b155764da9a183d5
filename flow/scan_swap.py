# Swap every register but the reset synchronizers for its scan twin
import os
import re
import sys

from openroad import Design, Tech
import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tracing

env = os.environ
openroad.set_thread_count(int(env["FLOW_THREADS"]))
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
db = block.getDataBase()

flops = [inst for inst in block.getInsts() if tracing.is_flop(inst)]
excluded = tracing.reset_synchronizers(flops, env["SCAN_RESET_PORTS"].split())
print(f"scan: {len(flops)} registers, {len(excluded)} in reset synchronizers stay plain: {' '.join(sorted(excluded))}")

enable = block.findBTerm(env["SCAN_ENABLE_PORT"])
enable_net = enable.getNet()
if enable_net is None:
    enable_net = odb.dbNet.create(block, env["SCAN_ENABLE_PORT"])
    enable.connect(enable_net)

# DFFHQNxN becomes SDFHxN of the same flavor; both drive QN only
swapped = 0
for inst in flops:
    name = inst.getName()
    if name in excluded:
        continue
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", inst.getMaster().getName())
    if not match:
        sys.exit(f"scan: no scan twin for {name} ({inst.getMaster().getName()})")
    master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    odb.dbInst.destroy(inst)
    twin = odb.dbInst.create(block, master, name)
    for pin, net in nets.items():
        if net is not None:
            twin.findITerm(pin).connect(net)
    twin.findITerm("SE").connect(enable_net)
    swapped += 1

print(f"scan: {swapped} registers swapped to SDFH, scan inputs stitched after placement")
design.writeDb(sys.argv[2])
