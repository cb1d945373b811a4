# Netlist tracing on OpenDB

import odb

BUFFER_PREFIXES = ("BUF", "INV", "HB")


def driver(net):
    """The input port or instance pin that drives a net."""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(flop):
    """Follow a clock pin back through clock gates and buffers to its port."""
    iterm = flop.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet()
        source = driver(net) if net else None
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif master.startswith(BUFFER_PREFIXES + ("CKINV",)):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def is_buffer(inst):
    return inst.getMaster().getName().startswith(BUFFER_PREFIXES)


def source_through_buffers(iterm):
    """The instance that drives a pin, looking through buffers and inverters."""
    net = iterm.getNet()
    for _ in range(16):
        source = driver(net) if net else None
        if source is None or isinstance(source, odb.dbBTerm):
            return source
        inst = source.getInst()
        if not is_buffer(inst):
            return inst
        net = inst.findITerm("A").getNet()
    return None


def loads_through_buffers(net):
    """Instance pins and output ports that a net reaches through buffers."""
    reached = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        reached.extend(bterm for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                pending.append(inst.findITerm("Y").getNet())
            else:
                reached.append(iterm)
    return reached


def sync_first_stages(block, sync_prefixes, scan_family):
    """Names of synchronizer flops whose data comes from outside their synchronizer."""
    def group(inst):
        for prefix in sync_prefixes:
            if inst.getName().startswith(prefix):
                return prefix
        return None

    first = set()
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith(scan_family):
            continue
        own_group = group(inst)
        if own_group is None:
            continue
        source = source_through_buffers(inst.findITerm("D"))
        if not isinstance(source, odb.dbInst) or group(source) != own_group:
            first.add(inst.getName())
    return first


def read_sync_prefixes(path):
    with open(path) as sync_file:
        return [line.strip() + "." for line in sync_file if line.strip()]
