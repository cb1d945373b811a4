# Partition with a core ten rows short

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Lower the core's top edge by ten rows, as an outline sized from a smaller
# cell area would
core = block.getCoreArea()
cut = 10 * list(block.getRows())[0].getSite().getHeight()
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - cut))

odb.write_db(database, target)
print(f"case: core lowered by {cut / block.getDbUnitsPerMicron():.2f} um in {target}")
