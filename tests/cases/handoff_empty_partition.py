# Top layout whose partition cell holds no shapes

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wl_top")
partition = layout.create_cell("wl_port")
boundary = layout.layer(235, 0)
top.shapes(boundary).insert(db.Box(0, 0, 700000, 300000))
for index in range(8):
    top.insert(db.CellInstArray(partition.cell_index(), db.Trans(20000 + 170000 * (index % 4), 20000 + 140000 * (index // 4))))
layout.write(sys.argv[1])
print(f"handoff case: wrote {sys.argv[1]} with eight empty wl_port cells")
