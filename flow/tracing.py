# Netlist queries shared by the scan scripts and the floorplan check
import re

FLOP = re.compile(r"^(DFFHQN|DFFHQ|DFFLQN|SDFH|SDFL)x\d")
PASS = re.compile(r"^(BUF|INV|HB\dx|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx")


def is_flop(inst):
    return FLOP.match(inst.getMaster().getName()) is not None


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def source(net, gates=False):
    """Follow a net back through buffers and inverters (and clock gates when asked) to a port or another cell."""
    inverted = False
    for _ in range(64):
        if net is None:
            return None, inverted
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
        if bterms:
            return bterms[0], inverted
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None, inverted
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if PASS.match(name):
            if name.startswith(("INV", "CKINV")):
                inverted = not inverted
            net = input_iterms(inst)[0].getNet()
        elif gates and CLOCK_GATE.match(name):
            net = inst.findITerm("CLK").getNet()
        else:
            return inst, inverted
    return None, inverted


def clock_domain(inst):
    """Name of the clock port that reaches a register."""
    root, _ = source(inst.findITerm("CLK").getNet(), gates=True)
    if root is None or not hasattr(root, "getIoType"):
        return None
    return root.getName()


def data_source(inst):
    root, _ = source(inst.findITerm("D").getNet())
    return root


def reset_synchronizers(flops, reset_ports):
    """Registers of the reset synchronizers: the stage that samples a reset pin and the stage behind it."""
    first = set()
    for inst in flops:
        root = data_source(inst)
        if root is not None and hasattr(root, "getIoType") and root.getName() in reset_ports:
            first.add(inst.getName())
    second = set()
    for inst in flops:
        root = data_source(inst)
        if root is not None and not hasattr(root, "getIoType") and root.getName() in first:
            second.add(inst.getName())
    return first | second


def synchronizer_stages(flops, domains):
    """First stage of each synchronizer (a register fed straight from another clock domain) mapped to the stage behind it."""
    by_name = {inst.getName(): inst for inst in flops}
    first = {}
    for inst in flops:
        root = data_source(inst)
        if root is None or hasattr(root, "getIoType") or root.getName() not in by_name:
            continue
        if domains.get(root.getName()) != domains.get(inst.getName()):
            first[inst.getName()] = None
    for inst in flops:
        root = data_source(inst)
        if root is not None and not hasattr(root, "getIoType") and root.getName() in first:
            first[root.getName()] = inst.getName()
    return first
