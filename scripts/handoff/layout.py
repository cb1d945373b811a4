# Routed layout check and copy

import argparse
import fnmatch
import os
import shutil
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("top")
parser.add_argument("source", help="routed GDS of the level")
parser.add_argument("target", help="hand-off copy")
parser.add_argument("--partition", help="hardened partition that the top must hold")
parser.add_argument("--partition-gds", help="partition's own GDS, to compare its cell with")
parser.add_argument("--instances", type=int, default=1, help="placements of the partition in the top")
parser.add_argument("--empty", nargs="*", default=[], help="cell patterns that may stay without layout")
arguments = parser.parse_args()
misses = []


def miss(message):
    print(f"MISS {message}", flush=True)
    misses.append(message)


# Count the shapes of a cell and every cell below it, one instance each
def tree_shapes(layout, cell):
    counts = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        for layer in layout.layer_indexes():
            size = child.shapes(layer).size()
            if size:
                info = layout.get_info(layer)
                key = (info.layer, info.datatype)
                counts[key] = counts.get(key, 0) + size
    return counts


def read(path):
    if not os.path.isfile(path):
        print(f"MISS no layout {path}", flush=True)
        sys.exit(1)
    layout = db.Layout()
    layout.read(path)
    print(f"layout: read {path}, {layout.cells()} cells", flush=True)
    return layout


# Read the routed layout
layout = read(arguments.source)
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    miss(f"top cells are {tops}, not {arguments.top} alone")
top = layout.cell(arguments.top)
if top is None:
    print(f"MISS no cell {arguments.top} in {arguments.source}", flush=True)
    sys.exit(1)
print(f"layout: {arguments.top} is {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um", flush=True)

# Check the cells for layout
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.empty)]
if empty:
    miss(f"{len(empty)} cells have no layout, first {empty[:5]}")
for pattern in arguments.empty:
    stubs = [cell.name for cell in layout.each_cell() if fnmatch.fnmatch(cell.name, pattern)]
    print(f"layout: {len(stubs)} cells without layout allowed as {pattern}", flush=True)

# Check the partition inside the top
if arguments.partition:
    partition = layout.cell(arguments.partition)
    if partition is None:
        miss(f"no cell {arguments.partition} in {arguments.source}")
    else:
        placed = sum(1 for inst in top.each_inst() if inst.cell_index == partition.cell_index()
                     for _ in range(inst.size()))
        shapes = tree_shapes(layout, partition)
        total = sum(shapes.values())
        print(f"layout: {arguments.partition} placed {placed} times, {total} shapes on {len(shapes)} layers "
              f"in its tree, {partition.dbbox().width():.3f} x {partition.dbbox().height():.3f} um", flush=True)
        if placed != arguments.instances:
            miss(f"{arguments.partition} is placed {placed} times in {arguments.top}, not {arguments.instances}")
        if total == 0:
            miss(f"{arguments.partition} holds no shapes")
        elif arguments.partition_gds:
            own = read(arguments.partition_gds)
            own_cell = own.cell(arguments.partition)
            if own_cell is None:
                miss(f"no cell {arguments.partition} in {arguments.partition_gds}")
            else:
                own_shapes = tree_shapes(own, own_cell)
                if own_shapes != shapes:
                    differ = sorted(key for key in set(own_shapes) | set(shapes)
                                    if own_shapes.get(key) != shapes.get(key))
                    miss(f"{arguments.partition} in the top differs from {arguments.partition_gds} "
                         f"on layers {differ[:5]}")
                elif own_cell.dbbox() != partition.dbbox():
                    miss(f"{arguments.partition} in the top has another extent than in {arguments.partition_gds}")
                else:
                    print(f"layout: {arguments.partition} matches {arguments.partition_gds} shape for shape count "
                          "on every layer", flush=True)

if misses:
    print(f"layout: {len(misses)} misses in {arguments.source}, nothing copied", flush=True)
    sys.exit(1)

# Copy the layout
os.makedirs(os.path.dirname(arguments.target), exist_ok=True)
shutil.copyfile(arguments.source, arguments.target)
if os.path.getsize(arguments.target) != os.path.getsize(arguments.source):
    print(f"MISS {arguments.target} is not a whole copy", flush=True)
    sys.exit(1)
print(f"layout: copied {arguments.source} to {arguments.target}, {os.path.getsize(arguments.target) // 1024} kB",
      flush=True)
