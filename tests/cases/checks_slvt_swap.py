# Partition with a third of its cells in SLVT

import os
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef")
odb.read_lef(database, lef)

# Swap every third standard cell to its SLVT twin
swapped = 0
for index, inst in enumerate(database.getChip().getBlock().getInsts()):
    name = inst.getMaster().getName()
    twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
    if index % 3 == 0 and twin is not None and not name.endswith("_SL"):
        inst.swapMaster(twin)
        swapped += 1

odb.write_db(database, target)
print(f"case: {swapped} cells swapped to SLVT in {target}")
