# Scan flop swap

import fnmatch

import odb

from settings import Settings, fail, open_design, save_design

design = open_design()
settings = Settings(design)
block = design.getBlock()
db = design.getTech().getDB()
scan_master = db.findMaster(settings.value("$scan_flop"))
scan_enable = block.findBTerm("scan_en")
if scan_master is None or scan_enable is None:
    fail("scan flop master or scan_en port missing")

# Swap every plain flop for its scan twin
swapped = 0
for inst in list(block.getInsts()):
    master_name = inst.getMaster().getName()
    if not fnmatch.fnmatchcase(master_name, "DFFHQN*"):
        if fnmatch.fnmatchcase(master_name, "DFF*") or fnmatch.fnmatchcase(master_name, "D[HL]L*"):
            fail(f"{inst.getName()} is a {master_name}, which has no scan twin")
        continue
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    placed = inst.isPlaced()
    location = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    odb.dbInst_destroy(inst)
    scan_inst = odb.dbInst_create(block, scan_master, name)
    if placed:
        scan_inst.setOrient(orient)
        scan_inst.setLocation(*location)
        scan_inst.setPlacementStatus(status)
    for pin, net in nets.items():
        if net is not None:
            scan_inst.findITerm(pin).connect(net)
    scan_inst.findITerm("SE").connect(scan_enable.getNet())
    swapped += 1

design.evalTclString("global_connect")
print(f"scan: {swapped} flops swapped to {scan_master.getName()}", flush=True)
save_design(design)
