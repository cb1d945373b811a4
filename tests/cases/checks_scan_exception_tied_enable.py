# Bad input for the scan exception check: SE of a chain's first flop on its own net

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow"))
from netlist import loads_through_buffers  # noqa: E402

source, target = sys.argv[1:]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
for load in loads_through_buffers(block.findBTerm("scan_in[0]").getNet()):
    if isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SI":
        enable = load.getInst().findITerm("SE")
        enable.disconnect()
        enable.connect(odb.dbNet_create(block, "selftest_tied_enable"))
        print(f"selftest: SE of {load.getInst().getName()} moved off scan_en", flush=True)
        break
odb.write_db(database, target)
