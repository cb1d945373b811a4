# GDS from the final DEF

import argparse
import fnmatch
import os
import subprocess
import sys

import klayout.db as db

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow_home, "platforms", "asap7")
build = os.environ["BUILD_DIR"]
parser = argparse.ArgumentParser()
parser.add_argument("top")
parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF of each macro in the DEF")
parser.add_argument("--macro-gds", nargs="*", default=[], help="layout of each hardened macro")
parser.add_argument("--empty", nargs="*", default=[], help="cell patterns that may stay without layout")
arguments = parser.parse_args()
top = arguments.top


def fail(message):
    print(f"error: {message}", flush=True)
    sys.exit(1)


# Read the DEF with the platform's layer map
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
] + [os.path.abspath(path) for path in arguments.macro_lef]
# Take no geometry from the LEFs, so that every cell is filled from its GDS
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
print(f"gds: read {build}/final.def, {layout.cells()} cells", flush=True)

# Replace the cell abstracts with their layouts
# SLVT cells come only from the swap stage (flow/slvt.tcl)
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name))

# Merge the hardened macros
# Their standard cells are already filled, so only cells that are still
# empty (marked as ghost cells) take content from a macro's file.
for cell in layout.each_cell():
    if cell.is_empty() and cell.name != top:
        cell.ghost_cell = True
for path in arguments.macro_gds:
    if not os.path.isfile(path):
        fail(f"no layout {path}")
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(path, merge)
    print(f"gds: merged {path}", flush=True)
for cell in layout.each_cell():
    cell.ghost_cell = False

# Stop on a cell without layout, other than the stubs allowed
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.name != top
         and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.empty)]
if empty:
    fail(f"{len(empty)} cells have no layout, first {empty[:5]}")

# Keep only the design's tree
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in the DEF")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.delete()

target = os.path.join(build, "final.gds")
layout.write(target)
print(f"gds: wrote {target}, {os.path.getsize(target) // 1024} kB", flush=True)
