# Output port registers and their distance to the pins
#
# Usage: openroad -python -exit scripts/port_registers.py DATABASE PREFIX...
# For each output port whose name starts with a prefix, the register behind
# it is found through buffers and inverters, and its distance to the pin is
# given per port bus.

import collections
import sys

import odb


def source_register(net):
    passed = 0
    while True:
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None, passed
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith(("BUF", "HB", "INV")):
            net = inst.findITerm("A").getNet()
            passed += 1
            continue
        return inst, passed


def main():
    if len(sys.argv) < 3:
        print("usage: port_registers.py DATABASE PREFIX...")
        return 2
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    prefixes = tuple(sys.argv[2:])

    buses = collections.defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getIoType() != "OUTPUT" or not bterm.getName().startswith(prefixes):
            continue
        found, pin_x, pin_y = bterm.getFirstPinLocation()
        if not found:
            print(f"FAIL {bterm.getName()} has no pin")
            return 1
        inst, passed = source_register(bterm.getNet())
        registered = inst is not None and inst.getMaster().isSequential()
        distance = None
        if registered:
            x, y = inst.getLocation()
            distance = (abs(x - pin_x) + abs(y - pin_y)) / block.getDbUnitsPerMicron()
        buses[bterm.getName().split("[")[0]].append((bterm.getName(), inst, registered, distance, passed))
    if not buses:
        print(f"FAIL no output port starts with {', '.join(prefixes)}")
        return 1

    for bus, bits in sorted(buses.items()):
        distances = [bit[3] for bit in bits if bit[2]]
        unregistered = [bit[0] for bit in bits if not bit[2]]
        farthest = max((bit for bit in bits if bit[2]), key=lambda bit: bit[3], default=None)
        line = f"{bus}: {len(bits)} bits, {len(unregistered)} not from a register"
        if distances:
            line += (f", register to pin {min(distances):.1f} to {max(distances):.1f} um,"
                     f" mean {sum(distances) / len(distances):.1f} um")
        print(line)
        if farthest is not None:
            print(f"  farthest: {farthest[0]} from {farthest[1].getName()}, {farthest[3]:.1f} um,"
                  f" {farthest[4]} buffers or inverters")
        for name in unregistered[:5]:
            print(f"  not from a register: {name}")
    return 0


sys.exit(main())
