# Bad floorplan for the check's self-test

import odb

from settings import open_design, save_design

design = open_design()
block = design.getBlock()
die = block.getDieArea()

# Move one cluster pin to the log edge
bterm = block.findBTerm("ev_push[0]")
pin = bterm.getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
x_min, x_max = box.xMin(), box.xMax()
odb.dbBPin_destroy(pin)
pin = odb.dbBPin_create(bterm)
odb.dbBox_create(pin, layer, x_min, die.yMin(), x_max, die.yMin() + (box.yMax() - box.yMin()))
pin.setPlacementStatus("FIRM")
print(f"moved {bterm.getName()} to the south edge")

# Take one flop off its chain
flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
flop.findITerm("SI").disconnect()
print(f"took {flop.getName()} off its scan chain")

save_design(design)
