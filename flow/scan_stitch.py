# Scan chain stitching

import os

import odb

from netlist import clock_source, read_sync_prefixes, sync_first_stages
from settings import Settings, fail, open_design, save_design

design = open_design()
settings = Settings(design)
block = design.getBlock()
scan_family = settings.value("$scan_flop").split("x")[0]

# Find the first stages of the synchronizers
sync_prefixes = read_sync_prefixes(os.path.join(os.environ["BUILD_DIR"], "sync_instances.txt"))
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(scan_family)]
first_stages = sync_first_stages(block, sync_prefixes, scan_family)
print(f"scan: {len(flops)} scan flops, {len(first_stages)} synchronizer first stages", flush=True)

# Sort the flops by clock
domains = {}
for flop in flops:
    clock = clock_source(flop)
    if clock is None:
        fail(f"{flop.getName()} has no clock port behind its clock pin")
    domains.setdefault(clock, []).append(flop)
chains = {}
for entry in settings.items("$scan_chains"):
    index, clock = entry.split()
    chains.setdefault(clock, []).append(int(index))
for clock in domains:
    if clock not in chains:
        fail(f"{len(domains[clock])} flops on {clock}, which has no scan chain")

# Order each domain along rows of stripes, alternating direction
stripe = design.micronToDBU(settings.number("scan_stripe_height"))


def serpentine_key(inst):
    x, y = inst.getLocation()
    row = y // stripe
    return (row, x if row % 2 == 0 else -x)


scan_enable = block.findBTerm("scan_en")
for clock, indices in sorted(chains.items()):
    members = sorted(domains.get(clock, []), key=serpentine_key)
    for position, index in enumerate(indices):
        chain = members[position * len(members) // len(indices):(position + 1) * len(members) // len(indices)]
        if not chain:
            fail(f"chain {index} on {clock} is empty")

        # End the chain on a flop that is no synchronizer first stage.
        for tail in range(len(chain) - 1, -1, -1):
            if chain[tail].getName() not in first_stages:
                chain.append(chain.pop(tail))
                break
        else:
            fail(f"chain {index} holds only synchronizer first stages")

        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None:
            fail(f"scan_in[{index}] or scan_out[{index}] is missing")
        previous_net = scan_in.getNet()
        for flop in chain:
            flop.findITerm("SI").connect(previous_net)
            output = flop.findITerm("QN")
            if output.getNet() is None:
                net = odb.dbNet_create(block, f"scan_chain_{index}_{flop.getName()}")
                output.connect(net)
            previous_net = output.getNet()

        # Hand the scan output over from its tie cell to the chain.
        old_net = scan_out.getNet()
        scan_out.connect(previous_net)
        if old_net is not None and not old_net.getBTerms():
            loads = [iterm for iterm in old_net.getITerms() if iterm.isInputSignal()]
            if not loads:
                for iterm in list(old_net.getITerms()):
                    odb.dbInst_destroy(iterm.getInst())
                odb.dbNet_destroy(old_net)
        print(f"scan: chain {index} on {clock} holds {len(chain)} flops, ends on {chain[-1].getName()}", flush=True)

save_design(design)
