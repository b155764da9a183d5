# Scan chains stitched by location, each within one clock domain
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
chain_count = int(env["SCAN_CHAINS"])

scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
by_name = {inst.getName(): inst for inst in scan}
domains = {inst.getName(): tracing.clock_domain(inst) for inst in scan}
unclocked = [name for name, domain in domains.items() if domain is None]
if unclocked:
    sys.exit(f"stitch: no clock port reaches {unclocked[:5]}")

# A synchronizer's first stage is always followed by its second, so that no chain ends on it
# and its output feeds nothing but the next stage
first_stages = tracing.synchronizer_stages(scan, domains)
units = []
taken = set()
for name, second in sorted(first_stages.items()):
    if second is None or second in taken or name in taken:
        sys.exit(f"stitch: synchronizer stage {name} has no single stage behind it")
    units.append([name, second])
    taken.update((name, second))
units += [[inst.getName()] for inst in scan if inst.getName() not in taken]
print(f"stitch: {len(scan)} scan registers, {len(first_stages)} synchronizers kept with their second stage")


def location(unit):
    x, y = by_name[unit[0]].getLocation()
    return x, y


# Chains per domain in proportion to its registers, at least one each
counts = {}
for name, domain in domains.items():
    counts[domain] = counts.get(domain, 0) + 1
shares = {domain: max(1, round(chain_count * count / len(scan))) for domain, count in counts.items()}
largest = max(shares, key=lambda domain: counts[domain])
shares[largest] += chain_count - sum(shares.values())
print("stitch: chains per clock domain: " + ", ".join(f"{domain} {shares[domain]} ({counts[domain]} registers)" for domain in sorted(shares)))

# Domain registers cut into vertical strips of equal length; each chain runs up the western
# half of its strip and back down the eastern half, so both ends lie near the south edge
chains = []
for domain in sorted(shares):
    members = sorted((unit for unit in units if domains[unit[0]] == domain), key=location)
    size = sum(len(unit) for unit in members)
    strip, length = [], 0
    for unit in members:
        strip.append(unit)
        length += len(unit)
        if length >= size * (len([c for c in chains if c[0] == domain]) + 1) / shares[domain]:
            chains.append((domain, strip))
            strip = []
    if strip:
        chains.append((domain, strip))
ordered = []
for domain, strip in chains:
    middle = len(strip) // 2
    up = sorted(strip[:middle], key=lambda unit: location(unit)[1])
    down = sorted(strip[middle:], key=lambda unit: -location(unit)[1])
    flops = [name for unit in up + down for name in unit]
    centre = sum(by_name[name].getLocation()[0] for name in flops) / len(flops)
    ordered.append((centre, domain, flops))
if len(ordered) != chain_count:
    sys.exit(f"stitch: made {len(ordered)} chains, not {chain_count}")


def port(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"stitch: no port {name}")
    return bterm


def remove_dead_driver(net):
    """Remove a net that nothing reads any more, with the tie or buffer cells that only fed it."""
    while net is not None and not net.getBTerms() and not any(i.isInputSignal() for i in net.getITerms()):
        drivers = [iterm.getInst() for iterm in net.getITerms()]
        odb.dbNet.destroy(net)
        if len(drivers) != 1:
            return
        inst = drivers[0]
        inputs = tracing.input_iterms(inst)
        upstream = inputs[0].getNet() if inputs else None
        odb.dbInst.destroy(inst)
        net = upstream


# The smaller clock domains take the lowest scan port numbers, so that the constraints can
# name their ports; the chains of the largest domain then take the rest west to east
ports_in = [port(f"scan_in[{i}]") for i in range(chain_count)]
ports_out = [port(f"scan_out[{i}]") for i in range(chain_count)]
ranked = sorted(ordered, key=lambda chain: (chain[1] == largest, counts[chain[1]], chain[1], chain[0]))
enable = port(env["SCAN_ENABLE_PORT"]).getNet()
for (centre, domain, flops), scan_in, scan_out in zip(ranked, ports_in, ports_out):
    net = scan_in.getNet()
    if net is None:
        net = odb.dbNet.create(block, scan_in.getName())
        scan_in.connect(net)
    for name in flops:
        inst = by_name[name]
        inst.findITerm("SI").connect(net)
        net = inst.findITerm("QN").getNet()
        if net is None:
            net = odb.dbNet.create(block, f"{name}_scan")
            inst.findITerm("QN").connect(net)
    old = scan_out.getNet()
    scan_out.disconnect()
    remove_dead_driver(old)
    scan_out.connect(net)
    print(f"stitch: {scan_in.getName()} to {scan_out.getName()}: {len(flops)} registers of {domain}, ending at {flops[-1]}")

loose = [inst.getName() for inst in scan if inst.findITerm("SI").getNet() is None]
if loose:
    sys.exit(f"stitch: {len(loose)} scan inputs left open, such as {loose[:3]}")
design.writeDb(sys.argv[2])
