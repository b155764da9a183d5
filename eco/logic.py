"""Flat gate-level netlists, their cell functions, signatures under random stimulus and Yosys proofs"""

import gzip
import os
import random
import re
import subprocess
from collections import defaultdict

PATTERN_BITS = 4096
MASK = (1 << PATTERN_BITS) - 1


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False
        self.compiled = None

    def combinational(self):
        return not self.sequential and bool(self.outputs) and all(pin in self.functions for pin in self.outputs)


def liberty_cells(paths):
    """Pins and output functions of every cell in the Liberty files"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line) or \
                        line.startswith("clock_gating_integrated_cell"):
                    cell.sequential = True
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match and pin:
                    pins = cell.inputs if match.group(1) == "input" else cell.outputs
                    if pin not in pins:
                        pins.append(pin)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cell.functions[pin] = match.group(1)
    return cells


def parse_function(text):
    """A Liberty function as a tree of ('or'|'xor'|'and', a, b), ('not', a), ('pin', name) and ('const', 0|1)"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, parse_not())
        return left

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        token = take()
        if token == "(":
            value = parse_or()
            take()
        elif token in ("0", "1"):
            value = ("const", int(token))
        else:
            value = ("pin", token)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return tree


def python_expression(tree):
    kind = tree[0]
    if kind == "pin":
        return f"pins[{tree[1]!r}]"
    if kind == "const":
        return "MASK" if tree[1] else "0"
    if kind == "not":
        return f"(MASK ^ {python_expression(tree[1])})"
    operator = {"or": "|", "xor": "^", "and": "&"}[kind]
    return f"({python_expression(tree[1])} {operator} {python_expression(tree[2])})"


def verilog_expression(tree):
    kind = tree[0]
    if kind == "pin":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_expression(tree[1])}"
    operator = {"or": "|", "xor": "^", "and": "&"}[kind]
    return f"({verilog_expression(tree[1])} {operator} {verilog_expression(tree[2])})"


class Netlist:
    """Instances with their pin connections, and the block's ports by bit"""

    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.port_nets = {}
        self.raw_names = {}


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[\[\]():;,.{}=]", text)


def constant_net(token):
    width, value = token.split("'")
    return "1'b1" if int(value[1:], {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]) else "1'b0"


def read_verilog(path):
    """A flat structural netlist as Yosys writes it"""
    with open(path) as handle:
        tokens = verilog_tokens(handle.read())
    netlist = Netlist()

    def name_at(index):
        token = tokens[index]
        return token[1:] if token.startswith("\\") else token

    def net_reference(index):
        if re.match(r"\d+'", tokens[index]):
            return constant_net(tokens[index]), index + 1
        name = name_at(index)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            return f"{name}[{tokens[index + 2]}]", index + 4
        return name, index + 1

    position = tokens.index("module") + 1
    position = tokens.index(";", position) + 1
    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "wire", "inout"):
            position += 1
            bits = None
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                bits = range(min(high, low), max(high, low) + 1)
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = name_at(position)
                    names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                    if keyword == "input":
                        netlist.inputs += names
                    elif keyword == "output":
                        netlist.outputs += names
                position += 1
            position += 1
        elif keyword == "assign":
            raise ValueError(f"{path}: assign statements are not read")
        else:
            master = name_at(position)
            instance = name_at(position + 1)
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] != ".":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == "{":
                    # A bus pin, most significant bit first
                    bits = []
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        net, position = net_reference(position)
                        bits.append(net)
                    position += 1
                    for bit, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{bit}]"] = net
                elif tokens[position] != ")":
                    net, position = net_reference(position)
                    pins[pin] = net
                position += 1
            position += 2
            netlist.instances[instance] = (master, pins)
    for bit in netlist.inputs + netlist.outputs:
        netlist.port_nets[bit] = bit
    return netlist


def plain(name):
    return name.replace("\\", "")


def read_block(block):
    """The netlist of an OpenDB block, with the escapes taken out of its names"""
    netlist = Netlist()
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(bterm.getName())
        (netlist.inputs if bterm.getIoType() == "INPUT" else netlist.outputs).append(name)
        netlist.port_nets[name] = plain(net.getName())
        netlist.raw_names[plain(net.getName())] = net.getName()
        netlist.raw_names[f"port:{name}"] = bterm.getName()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getType().startswith("ENDCAP"):
            continue
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            pins[iterm.getMTerm().getName()] = plain(net.getName())
            netlist.raw_names[plain(net.getName())] = net.getName()
        netlist.raw_names[plain(inst.getName())] = inst.getName()
        netlist.instances[plain(inst.getName())] = (master.getName(), pins)
    return netlist


# Bits above these come from SAT witnesses, so that rare conditions also take both values
RANDOM_BITS = 3840
witnesses = defaultdict(dict)


def pattern(key):
    # One word in eight is all zeros and one in eight all ones, at random for each source, so that wide
    # compares and long conjunctions see both values
    generator = random.Random(key)
    value = generator.getrandbits(PATTERN_BITS)
    for word in range(0, RANDOM_BITS, 64):
        choice = generator.randrange(8)
        if choice == 0:
            value &= ~(((1 << 64) - 1) << word)
        elif choice == 1:
            value |= ((1 << 64) - 1) << word
    for bit, level in witnesses[key].items():
        value = value | (1 << bit) if level else value & ~(1 << bit)
    return value


class Logic:
    """The combinational part of a netlist. Its sources are the block's inputs and the outputs of registers,
    clock gates and macros; its endpoints are the block's outputs and every input of those cells."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.endpoints = {}
        for bit in netlist.inputs:
            self.driver[netlist.port_nets[bit]] = ("source", f"port:{bit}")
        for bit in netlist.outputs:
            self.endpoints[f"port:{bit}"] = netlist.port_nets[bit]
        for name, (master, pins) in netlist.instances.items():
            if master not in cells:
                raise KeyError(f"no Liberty view of {master} ({name})")
            cell = cells[master]
            combinational = cell.combinational()
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.outputs:
                    if net in self.driver:
                        raise ValueError(f"{net} has two drivers")
                    self.driver[net] = ("cell", name, pin) if combinational else ("source", f"{name}/{pin}")
                elif base in cell.inputs:
                    self.loads[net].append((name, pin))
                    if not combinational:
                        self.endpoints[f"{name}/{pin}"] = net
        self.values = {}

    def function(self, master, pin):
        cell = self.cells[master]
        if cell.compiled is None:
            cell.compiled = {output: eval(f"lambda pins: {python_expression(parse_function(text))}", {"MASK": MASK})
                             for output, text in cell.functions.items()}
        return cell.compiled[pin]

    def inputs_of(self, name):
        master, pins = self.netlist.instances[name]
        return [pins[pin] for pin in self.cells[master].inputs if pin in pins]

    def evaluate(self, nets=None):
        """Signatures of the given nets, or of every driven net"""
        for start in (nets if nets is not None else list(self.driver)):
            stack = [start]
            expanded = set()
            while stack:
                net = stack[-1]
                if net in self.values:
                    stack.pop()
                    continue
                driver = self.driver.get(net)
                if net in ("1'b0", "1'b1") or driver is None or driver[0] == "source":
                    self.values[net] = MASK if net == "1'b1" else pattern(driver[1]) if driver else 0
                    stack.pop()
                    continue
                waiting = [input_net for input_net in self.inputs_of(driver[1]) if input_net not in self.values]
                if waiting:
                    if net in expanded:
                        raise ValueError(f"combinational loop through {net}")
                    expanded.add(net)
                    stack += waiting
                    continue
                stack.pop()
                master, pins = self.netlist.instances[driver[1]]
                operands = {pin: self.values[pins[pin]] if pin in pins else 0 for pin in self.cells[master].inputs}
                self.values[net] = self.function(master, driver[2])(operands)
        return self.values

    def cone(self, nets):
        """Combinational cells behind the nets, up to their sources"""
        cells = set()
        stack = list(nets)
        while stack:
            driver = self.driver.get(stack.pop())
            if driver and driver[0] == "cell" and driver[1] not in cells:
                cells.add(driver[1])
                stack += self.inputs_of(driver[1])
        return cells

    def sources(self, nets):
        found = set()
        for name in self.cone(nets):
            for net in self.inputs_of(name):
                driver = self.driver.get(net)
                if driver and driver[0] == "source":
                    found.add(driver[1])
        for net in nets:
            driver = self.driver.get(net)
            if driver and driver[0] == "source":
                found.add(driver[1])
        return found


def escaped(name):
    return f"\\{name} "


def write_cones(path, module, logic, outputs, extra=()):
    """A combinational module whose inputs are the named sources and whose outputs are the given nets, by key.
    extra holds added cells as (name, master, pins)."""
    instances = dict(logic.netlist.instances)
    driver = dict(logic.driver)
    for name, master, pins in extra:
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in logic.cells[master].outputs:
                driver[net] = ("cell", name, pin)
    cells = set()
    stack = list(outputs.values())
    while stack:
        net = stack.pop()
        source = driver.get(net)
        if source and source[0] == "cell" and source[1] not in cells:
            cells.add(source[1])
            master, pins = instances[source[1]]
            stack += [pins[pin] for pin in logic.cells[master].inputs if pin in pins]
    nets = set(outputs.values())
    for name in cells:
        nets.update(instances[name][1].values())
    inputs = sorted({driver[net][1] for net in nets if net in driver and driver[net][0] == "source"})

    def reference(net):
        if net in ("1'b0", "1'b1"):
            return net
        source = driver.get(net)
        if source and source[0] == "source":
            return escaped(source[1])
        if source is None:
            return "1'b0"
        return escaped(f"{module}.{net}")

    lines = [f"module {module} ("]
    lines.append(",\n".join([f"  input {escaped(key)}" for key in inputs] +
                            [f"  output {escaped(key)}" for key in sorted(outputs)]))
    lines.append(");")
    for net in sorted(nets):
        if net not in ("1'b0", "1'b1") and driver.get(net, ("",))[0] == "cell":
            lines.append(f"  wire {reference(net)};")
    for name in sorted(cells):
        master, pins = instances[name]
        cell = logic.cells[master]
        connections = [f".{pin}({reference(pins[pin])})" for pin in cell.inputs + cell.outputs if pin in pins]
        lines.append(f"  {master} {escaped(name)} ({', '.join(connections)});")
    for key, net in sorted(outputs.items()):
        lines.append(f"  assign {escaped(key)} = {reference(net)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return inputs, {instances[name][0] for name in cells}


def write_models(path, cells, masters):
    lines = []
    for master in sorted(masters):
        cell = cells[master]
        ports = ", ".join([f"input {pin}" for pin in cell.inputs] + [f"output {pin}" for pin in cell.outputs])
        lines.append(f"module {master} ({ports});")
        for pin in cell.outputs:
            lines.append(f"  assign {pin} = {verilog_expression(parse_function(cell.functions[pin]))};")
        lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prove(folder, name, cells, gold, gate, outputs, extra_gate=()):
    """Proves with Yosys and ABC that two netlists give each output the same function of the shared sources.
    outputs maps a key to (gold net, gate net). Returns the keys whose functions differ."""
    os.makedirs(folder, exist_ok=True)
    keys = sorted(outputs)
    gold_inputs, gold_masters = write_cones(f"{folder}/{name}.gold.v", "gold", gold,
                                            {key: outputs[key][0] for key in keys})
    gate_inputs, gate_masters = write_cones(f"{folder}/{name}.gate.v", "gate", gate,
                                            {key: outputs[key][1] for key in keys}, extra_gate)
    write_models(f"{folder}/{name}.cells.v", cells, gold_masters | gate_masters)

    # Miter: one output for each key, high where the two differ
    inputs = sorted(set(gold_inputs) | set(gate_inputs))
    lines = ["module miter ("]
    lines.append(",\n".join([f"  input {escaped(key)}" for key in inputs] +
                            [f"  output {escaped('difference:' + key)}" for key in keys]))
    lines.append(");")
    for side, own in (("gold", gold_inputs), ("gate", gate_inputs)):
        for key in keys:
            lines.append(f"  wire {escaped(side + ':' + key)};")
        connections = [f".{escaped(key)}({escaped(key)})" for key in own] + \
                      [f".{escaped(key)}({escaped(side + ':' + key)})" for key in keys]
        lines.append(f"  {side} {side}_copy ({', '.join(connections)});")
    for key in keys:
        lines.append(f"  assign {escaped('difference:' + key)} = {escaped('gold:' + key)} ^ {escaped('gate:' + key)};")
    lines.append("endmodule")
    with open(f"{folder}/{name}.miter.v", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    log = f"{folder}/{name}.log"
    sources = " ".join(f"{folder}/{name}.{part}.v" for part in ("cells", "gold", "gate", "miter"))
    script = (f"read_verilog {sources}; hierarchy -check -top miter; flatten; techmap; opt_clean; aigmap; "
              f"write_aiger -map {folder}/{name}.map {folder}/{name}.aig")
    abc = os.environ.get("YOSYS_ABC", "yosys-abc")
    with open(log, "w") as sink:
        subprocess.run([os.environ.get("YOSYS", "yosys"), "-q", "-p", script], stdout=sink, stderr=subprocess.STDOUT,
                       check=True)
        # Fraiging settles most outputs at once, each one left gets a SAT proof of its own
        subprocess.run([abc, "-c", f"read_aiger {folder}/{name}.aig; strash; fraig -C 100000; "
                                   f"write_aiger {folder}/{name}.fraig.aig"],
                       stdout=sink, stderr=subprocess.STDOUT, check=True)
    order = [line.split(maxsplit=3)[3].strip() for line in open(f"{folder}/{name}.map") if line.startswith("output")]
    positions = [int(line.split()[1]) for line in open(f"{folder}/{name}.map") if line.startswith("output")]
    with open(f"{folder}/{name}.fraig.aig", "rb") as handle:
        header = handle.readline().split()
        latches, count = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        literals = [int(handle.readline()) for _ in range(count)]
    open_outputs = [(position, order[index]) for index, position in enumerate(positions) if literals[position] != 0]
    differing = set()
    if open_outputs:
        commands = "; ".join(f"read_aiger {folder}/{name}.aig; strash; cone -O {position}; iprove"
                             for position, _ in open_outputs)
        result = subprocess.run([abc, "-c", commands], capture_output=True, text=True, check=True)
        with open(log, "a") as sink:
            sink.write(result.stdout)
        verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", result.stdout, flags=re.M)
        if len(verdicts) != len(open_outputs) or "UNDECIDED" in verdicts:
            raise RuntimeError(f"{log}: {len(open_outputs)} outputs left after fraiging, verdicts {verdicts}")
        for (position, key), verdict in zip(open_outputs, verdicts):
            if verdict == "SATISFIABLE":
                differing.add(key.removeprefix("difference:"))
    with open(log, "a") as sink:
        sink.write(f"{len(keys)} outputs, {len(open_outputs)} left after fraiging, {len(differing)} differ\n")
    return differing


def find_witnesses(folder, name, cells, logic, nets):
    """Asks ABC for an assignment of the sources that turns each net away from the value that random stimulus
    gave it throughout, and keeps it as a pattern bit. Returns the nets that are constant."""
    os.makedirs(folder, exist_ok=True)
    keys = {f"net:{net}": net for net in nets}
    inputs, masters = write_cones(f"{folder}/{name}.gold.v", "gold", logic, keys)
    write_models(f"{folder}/{name}.cells.v", cells, masters)
    lines = ["module probe ("]
    lines.append(",\n".join([f"  input {escaped(key)}" for key in inputs] +
                            [f"  output {escaped('flip:' + key)}" for key in sorted(keys)]))
    lines.append(");")
    for key in sorted(keys):
        lines.append(f"  wire {escaped('value:' + key)};")
    connections = [f".{escaped(key)}({escaped(key)})" for key in inputs] + \
                  [f".{escaped(key)}({escaped('value:' + key)})" for key in sorted(keys)]
    lines.append(f"  gold copy ({', '.join(connections)});")
    for key, net in sorted(keys.items()):
        invert = "~" if logic.values[net] == MASK else ""
        lines.append(f"  assign {escaped('flip:' + key)} = {invert}{escaped('value:' + key)};")
    lines.append("endmodule")
    with open(f"{folder}/{name}.probe.v", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    script = (f"read_verilog {folder}/{name}.cells.v {folder}/{name}.gold.v {folder}/{name}.probe.v; "
              f"hierarchy -check -top probe; flatten; techmap; opt_clean; aigmap; "
              f"write_aiger -map {folder}/{name}.map {folder}/{name}.aig")
    log = f"{folder}/{name}.log"
    with open(log, "w") as sink:
        subprocess.run([os.environ.get("YOSYS", "yosys"), "-q", "-p", script], stdout=sink, stderr=subprocess.STDOUT,
                       check=True)
    map_lines = [line.split(maxsplit=3) for line in open(f"{folder}/{name}.map")]
    sources = {int(fields[1]): fields[3].strip() for fields in map_lines if fields[0] == "input"}
    outputs = [(int(fields[1]), fields[3].strip()) for fields in map_lines if fields[0] == "output"]
    commands = "; ".join(f"read_aiger {folder}/{name}.aig; strash; cone -a -O {position}; iprove; "
                         f"write_cex -n {folder}/{name}.{position}.cex" for position, _ in outputs)
    result = subprocess.run([os.environ.get("YOSYS_ABC", "yosys-abc"), "-c", commands], capture_output=True, text=True,
                            check=True)
    with open(log, "a") as sink:
        sink.write(result.stdout)
    verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", result.stdout, flags=re.M)
    if len(verdicts) != len(outputs) or "UNDECIDED" in verdicts:
        raise RuntimeError(f"{log}: {len(outputs)} probes, verdicts {verdicts}")
    constant = set()
    used = max((bit for assignment in witnesses.values() for bit in assignment), default=RANDOM_BITS - 1)
    for (position, key), verdict in zip(outputs, verdicts):
        net = keys[key.removeprefix("flip:")]
        if verdict == "UNSATISFIABLE":
            constant.add(net)
            continue
        used += 1
        if used >= PATTERN_BITS:
            break
        for line in open(f"{folder}/{name}.{position}.cex"):
            found = re.match(r"pi(\d+)@0=([01])", line.strip())
            if found and int(found.group(1)) in sources:
                witnesses[sources[int(found.group(1))]][used] = int(found.group(2))
    return constant
