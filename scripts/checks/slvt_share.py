# SLVT share of a level

import os
import sys

import odb

LIMIT = 28.0
PHYSICAL = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

failed = False
for path in sys.argv[1:]:
    print(f"slvt: reading {path}", flush=True)
    database = odb.dbDatabase.create()
    if not os.path.exists(path) or odb.read_db(database, path) is None:
        print(f"FAIL slvt: cannot read {path}")
        sys.exit(1)
    block = database.getChip().getBlock()

    # Count the standard cells by threshold voltage
    flavors = {"SL": 0, "L": 0, "R": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL:
            continue
        flavor = master.getName().rsplit("_", 1)[-1]
        flavors[flavor] = flavors.get(flavor, 0) + 1
    cells = sum(flavors.values())
    if cells == 0:
        print(f"FAIL slvt: {path} holds no standard cells")
        sys.exit(1)
    share = 100.0 * flavors["SL"] / cells
    good = share <= LIMIT
    failed |= not good
    counts = ", ".join(f"{flavor} {count}" for flavor, count in sorted(flavors.items()))
    print(f"{'ok  ' if good else 'MISS'} {block.getName()}: SLVT {share:.1f}% of {cells} cells "
          f"(limit {LIMIT:.0f}%; {counts})", flush=True)

if failed:
    print("FAIL slvt: a level is over its SLVT share")
    sys.exit(1)
print("PASS slvt")
