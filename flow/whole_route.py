# The detailed router on the whole database, in a session of its own, for a repair round whose
# held route left new markers (flow/eco_route.tcl).
#
# Run again in the stage's own session after a stop in pin access (DRT-1231), the router kept the
# markers of the round that stopped and counted them again in the next: 0, 675 and 1,350 markers
# at the start of three rounds of one stage (run record *A list written between the passes of a
# beat, and the clock through the gates in shift mode*). Here each round reads the database that
# the stage wrote, routes it, and writes every net whose wire the router changed as the encoder's
# operations (flow/wire_ops.py), which the stage replays into its own database. A net that had a
# wire before is tagged "released", so that the replay takes its old wire first.
#
# Inputs (environment): WHOLE_ODB, the stage's database; WHOLE_WIRES, the file of wire operations
# to write; WHOLE_PREFIX, the name for reports; BUILD, DRT_THREADS, DRT_END_ITERATION,
# ROUTING_LAYERS and ROUTING_LAYERS_CLOCK as for the flow's router.
import io
import os
import sys

import openroad
from openroad import Design, Tech

from wire_ops import write_wire

env = os.environ
build = env["BUILD"]
prefix = env["WHOLE_PREFIX"]
openroad.set_thread_count(int(env["DRT_THREADS"]))

tech = Tech()
design = Design(tech)
design.readDb(env["WHOLE_ODB"])
block = design.getBlock()


def wires():
    """Each signal net's wire as its operations' text, or None for a net without a wire"""
    found = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            found[net.getName()] = None
            continue
        text = io.StringIO()
        try:
            write_wire(text, net.getName(), wire)
        except ValueError as error:
            sys.exit(f"{prefix}: {error}")
        found[net.getName()] = text.getvalue()
    return found


before = wires()
print(f"{prefix}: {len(before)} signal nets, {sum(1 for text in before.values() if text is None)} without a wire")

layers = "-".join(env["ROUTING_LAYERS"].split())
clock_layers = "-".join(env["ROUTING_LAYERS_CLOCK"].split())
for command in (
        f"set_thread_count {env['DRT_THREADS']}",
        f"set_routing_layers -signal {layers} -clock {clock_layers}",
        f"detailed_route -droute_end_iter {env['DRT_END_ITERATION']} "
        f"-output_drc {build}/{prefix}.drc.rpt -verbose 1"):
    print(f"{prefix}: {command}", flush=True)
    # evalTclString prints a command's error and returns, so the error ends the session here
    design.evalTclString(f"if {{[catch {{{command}}} message]}} {{puts \"{prefix}: $message\"; exit 1}}")

after = wires()
if set(after) != set(before):
    sys.exit(f"{prefix}: the router changed the set of signal nets")
lost = [name for name in before if before[name] is not None and after[name] is None]
if lost:
    sys.exit(f"{prefix}: {len(lost)} nets lost their wires in the route: {lost[:10]}")
changed = sorted(name for name in before if after[name] != before[name])
unrouted = [name for name, text in after.items() if text is None
            and block.findNet(name).getITermCount() + block.findNet(name).getBTermCount() > 1]
if unrouted:
    sys.exit(f"{prefix}: nets left without a wire: {unrouted[:10]}")

with open(env["WHOLE_WIRES"], "w") as out:
    for name in changed:
        net = block.findNet(name)
        try:
            write_wire(out, name, net.getWire(), "released" if before[name] is not None else "")
        except ValueError as error:
            sys.exit(f"{prefix}: {error}")
    out.write("end\n")
released = sum(1 for name in changed if before[name] is not None)
print(f"{prefix}: wires of {len(changed)} nets written to {env['WHOLE_WIRES']}, {released} of them in place of an old wire")
