# Top channel widths

import os
import sys

import odb

LIMIT = 12.0

path = sys.argv[1]
print(f"channels: reading {path}", flush=True)
database = odb.dbDatabase.create()
if not os.path.exists(path) or odb.read_db(database, path) is None:
    print(f"FAIL channels: cannot read {path}")
    sys.exit(1)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
boxes = {}
for index in range(8):
    inst = block.findInst(f"u_port{index}")
    if inst is None or not inst.isPlaced():
        print(f"FAIL channels: u_port{index} is missing or not placed in {path}")
        sys.exit(1)
    boxes[index] = inst.getBBox()


def um(value):
    return value / micron


# Measure the channels of each row
# The north row u_port0..3 faces the north edge and the south row u_port4..7
# the south edge, each west to east.
channels = []
for row, edge in (((0, 1, 2, 3), "north"), ((4, 5, 6, 7), "south")):
    first, last = boxes[row[0]], boxes[row[-1]]
    channels.append((f"west edge to u_port{row[0]}", um(first.xMin() - die.xMin())))
    for west, east in zip(row, row[1:]):
        channels.append((f"u_port{west} to u_port{east}", um(boxes[east].xMin() - boxes[west].xMax())))
    channels.append((f"u_port{row[-1]} to east edge", um(die.xMax() - last.xMax())))
    for index in row:
        box = boxes[index]
        gap = die.yMax() - box.yMax() if edge == "north" else box.yMin() - die.yMin()
        channels.append((f"u_port{index} to {edge} edge", um(gap)))

# Judge each channel
misses = 0
for name, width in channels:
    good = 0.0 <= width <= LIMIT
    misses += not good
    print(f"{'ok  ' if good else 'MISS'} {name:26s} {width:7.2f} um")
print(f"channels: widest {max(width for _, width in channels):.2f} um (limit {LIMIT:.0f} um)")
if misses:
    print(f"FAIL channels: {misses} channels over {LIMIT:.0f} um or overlapping")
    sys.exit(1)
print("PASS channels")
