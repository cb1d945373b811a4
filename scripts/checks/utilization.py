# Partition utilization

import os
import sys

import odb

LIMIT = 58.0
PHYSICAL = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

path = sys.argv[1]
print(f"utilization: reading {path}", flush=True)
database = odb.dbDatabase.create()
if not os.path.exists(path) or odb.read_db(database, path) is None:
    print(f"FAIL utilization: cannot read {path}")
    sys.exit(1)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / micron**2

# Measure the standard cells now placed
logic_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock() and master.getType() not in PHYSICAL:
        logic_area += master.getWidth() * master.getHeight() / micron**2
placed = 100.0 * logic_area / core_area

# Judge the floorplan's figure, which the outline was sized to
# The flow records the synthesized cell area in the database, so the figure
# can be read back from every later stage. Scan, repair and the clock tree
# add to the cells after that, which the placed figure shows.
recorded = odb.dbDoubleProperty.find(block, "synth_cell_area")
if recorded is None:
    print(f"FAIL utilization: {path} carries no synth_cell_area")
    sys.exit(1)
floorplan = 100.0 * recorded.getValue() / core_area
good = floorplan <= LIMIT
print(f"utilization: core {core_area:.1f} um2, synthesized cells {recorded.getValue():.1f} um2, "
      f"cells now {logic_area:.1f} um2")
print(f"{'ok  ' if good else 'MISS'} utilization at the floorplan {floorplan:.1f}% (limit {LIMIT:.0f}%)")
print(f"     utilization of the cells now placed {placed:.1f}% (growth {placed - floorplan:+.1f} points)")
if not good:
    print("FAIL utilization")
    sys.exit(1)
print("PASS utilization")
