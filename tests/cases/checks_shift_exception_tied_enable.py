# Bad input for the shift exception check: one first stage's SE on its own net

import sys

import odb

source, target = sys.argv[1:]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
for inst in block.getInsts():
    if "_sync.first_stage" in inst.getName() and inst.getMaster().getName().startswith("SDFH"):
        enable = inst.findITerm("SE")
        enable.disconnect()
        enable.connect(odb.dbNet_create(block, "selftest_tied_enable"))
        print(f"selftest: SE of {inst.getName()} moved off scan_en", flush=True)
        break
odb.write_db(database, target)
