# Top with one channel 4 um too wide

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Move u_port1 east by 4 um, which widens its west channel to about 14 um
partition = block.findInst("u_port1")
x, y = partition.getLocation()
partition.setPlacementStatus("PLACED")
partition.setLocation(x + 4 * block.getDbUnitsPerMicron(), y)

odb.write_db(database, target)
print(f"case: u_port1 moved 4 um east in {target}")
