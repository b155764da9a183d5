#!/usr/bin/env python3
"""Trace every scan chain of a gate netlist and write its clock domain, length and inversions."""

import re
import sys

CHAINS = 16
PASS = re.compile(r"^(BUF|INV|HB\dx|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;", re.M)

netlist_path, table_path = sys.argv[1:3]
text = open(netlist_path).read()

# Ports, bit by bit
inputs, outputs = set(), set()
for direction, msb, lsb, name in PORT.findall(text):
    bits = [name] if not msb else [f"{name}[{i}]" for i in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
    (inputs if direction == "input" else outputs).update(bits)

# Cells, their pins, the driver of each net and the loads we follow
cells = {}
drivers = {}
loads = {}
for master, name, body in INSTANCE.findall(text):
    if master == "module":
        continue
    pins = {pin: net.strip() for pin, net in CONNECTION.findall(body) if not net.strip().startswith("{")}
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = name
        elif (pin == "A" and PASS.match(master)) or (pin == "SI" and master.startswith("SDFH")):
            loads.setdefault(net, []).append(name)


def clock_root(net):
    """Clock port behind a net, through buffers, inverters and clock gates."""
    for _ in range(64):
        if net in inputs:
            return net
        master, pins = cells.get(drivers.get(net), ("", {}))
        if PASS.match(master):
            net = pins.get("A")
        elif master.startswith("ICGx"):
            net = pins.get("CLK")
        else:
            return None
    return None


def fanout(net, inversions):
    """Scan inputs and output ports reached from a net, each with the inversions on the way."""
    scan_inputs, ports, pending = [], [], [(net, inversions)]
    while pending:
        current, count = pending.pop()
        if current in outputs:
            ports.append((current, count))
        for name in loads.get(current, []):
            master, pins = cells[name]
            if master.startswith("SDFH"):
                scan_inputs.append((name, count))
            elif "Y" in pins:
                pending.append((pins["Y"], count + bool(INVERTING.match(master))))
    return scan_inputs, ports


# Walk each chain from its scan input
scan = {name for name, (master, _) in cells.items() if master.startswith("SDFH")}
seen = set()
faults = 0
rows = []
for index in range(CHAINS):
    members, fault, inversions = [], None, 0
    following, ports = fanout(f"scan_in[{index}]", 0)
    while len(following) == 1:
        name, inversions = following[0]
        if name in seen:
            fault = f"reaches {name} a second time"
            break
        seen.add(name)
        members.append(name)
        following, ports = fanout(cells[name][1].get("QN"), inversions + 1)
    ends = [count for port, count in ports if port == f"scan_out[{index}]"]
    domains = sorted({str(clock_root(cells[name][1].get("CLK"))) for name in members})
    if fault is None and len(following) > 1:
        fault = f"forks after {members[-1] if members else 'the port'}"
    elif fault is None and not members:
        fault = "reaches no scan register"
    elif fault is None and len(ends) != 1:
        fault = f"does not end at scan_out[{index}] (last register {members[-1]})"
    elif fault is None and (len(domains) != 1 or domains[0] == "None"):
        fault = f"has clock domains {' '.join(domains)}"
    if fault:
        faults += 1
        print(f"chain {index:2d}  untraced: scan_in[{index}] {fault}")
        continue
    rows.append(f"{index} {domains[0]} {len(members)} {ends[0]}\n")

if seen != scan:
    faults += 1
    print(f"chains cover {len(seen & scan)} of {len(scan)} scan registers, for example {sorted(scan - seen)[:3]}")
with open(table_path, "w") as table:
    table.writelines(rows)
sys.exit(1 if faults else 0)
