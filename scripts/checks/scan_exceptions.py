# Functional-mode scan exceptions

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow"))
from netlist import driver, is_buffer, loads_through_buffers  # noqa: E402

SCAN_FAMILY = "SDFH"
ENABLE = "scan_en"


def fail(message):
    print(f"FAIL scan exceptions: {message}", flush=True)
    sys.exit(1)


def enable_source(iterm):
    """The port that drives a pin through non-inverting buffers, or None."""
    net = iterm.getNet()
    for _ in range(1000):
        source = driver(net) if net else None
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inst = source.getInst()
        if not is_buffer(inst) or inst.getMaster().getName().startswith("INV"):
            return None
        net = inst.findITerm("A").getNet()
    return None


def tail_source(net):
    """The instance pin that drives a net, looking back through buffers."""
    for _ in range(1000):
        source = driver(net) if net else None
        if source is None or isinstance(source, odb.dbBTerm):
            return source
        inst = source.getInst()
        if not is_buffer(inst):
            return source
        net = inst.findITerm("A").getNet()
    return None


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}".replace("\\", "")


checked_blocks = set()
failed = False
for path in sys.argv[1:]:
    print(f"scan exceptions: reading {path}", flush=True)
    database = odb.dbDatabase.create()
    if not os.path.exists(path) or odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    block = database.getChip().getBlock()
    name = block.getName()
    misses = []

    # Check the scan enable of each partition
    partitions = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.findITerm(ENABLE)]
    for inst in partitions:
        master = inst.getMaster().getName()
        enable = inst.findITerm(ENABLE)
        if master not in checked_blocks:
            misses.append(f"{inst.getName()} is a {master}, which was not checked before this level")
        elif enable_source(enable) != ENABLE:
            misses.append(f"{ENABLE} of {inst.getName()} does not follow the port {ENABLE}")

    # Follow each scan input to the pins that it reaches
    inputs = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")]
    heads = 0
    partition_heads = 0
    for bterm in inputs:
        reached = loads_through_buffers(bterm.getNet())
        if not reached:
            misses.append(f"{bterm.getName()} reaches no pin")
        for load in reached:
            if isinstance(load, odb.dbBTerm):
                misses.append(f"{bterm.getName()} reaches the output {load.getName()}")
                continue
            inst = load.getInst()
            master = inst.getMaster()
            pin = load.getMTerm().getName()
            if master.isBlock():
                if not pin.startswith("scan_in"):
                    misses.append(f"{bterm.getName()} reaches {pin_name(load)}, not a scan input")
                else:
                    partition_heads += 1
                continue
            if not master.getName().startswith(SCAN_FAMILY) or pin != "SI":
                misses.append(f"{bterm.getName()} reaches {pin_name(load)} of a {master.getName()}, not an SI pin")
                continue
            source = enable_source(inst.findITerm("SE"))
            if source != ENABLE:
                misses.append(f"SE of {inst.getName().replace(chr(92), '')} comes from {source or 'no port'}, not {ENABLE}")
                continue
            heads += 1

    # Trace each scan output back to its driver
    outputs = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_out")]
    tails = 0
    for bterm in outputs:
        source = tail_source(bterm.getNet())
        if source is None or isinstance(source, odb.dbBTerm):
            misses.append(f"{bterm.getName()} is driven by no flop")
            continue
        master = source.getInst().getMaster()
        pin = source.getMTerm().getName()
        if master.isBlock() and pin.startswith("scan_out"):
            tails += 1
        elif master.getName().startswith(SCAN_FAMILY) and pin == "QN":
            tails += 1
        else:
            misses.append(f"{bterm.getName()} is driven by {pin_name(source)} of a {master.getName()}, "
                          "not the last flop of a chain")

    if not inputs or not outputs:
        misses.append(f"{path} has no scan_in or scan_out port")
    for miss in misses:
        print(f"MISS {name}: {miss}", flush=True)
    failed |= bool(misses)
    checked_blocks.add(name)
    print(f"{'ok  ' if not misses else 'MISS'} {name}: {len(inputs)} scan inputs reach {heads} SI pins enabled from "
          f"{ENABLE} and {partition_heads} partition scan inputs, {tails} of {len(outputs)} scan outputs come from "
          f"chain ends", flush=True)

if not checked_blocks:
    fail("no database given")
if failed:
    fail("a scan path set aside in the functional mode can carry a value that is captured")
print("scan exceptions: pass", flush=True)
