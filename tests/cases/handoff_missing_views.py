# Hand-off tree with one empty and one missing view

import os
import sys

root = sys.argv[1]
corners = ("slow", "typical", "fast")
for level in ("wl_port", "wl_top"):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.lvs.v", f"{level}.spef"]
    names += [f"{level}_{corner}.{kind}" for corner in corners for kind in ("spef", "lib")]
    names += [f"{level}.{mode}.sdc" for mode in ("func", "shift")]
    if level == "wl_port":
        names.append("wl_port_clock_insertion.csv")
    os.makedirs(os.path.join(root, level), exist_ok=True)
    for name in names:
        with open(os.path.join(root, level, name), "w") as view:
            view.write("view\n")

# Empty the top's abstract and drop the partition's shift constraints
open(os.path.join(root, "wl_top", "wl_top.lef"), "w").close()
os.remove(os.path.join(root, "wl_port", "wl_port.shift.sdc"))
print(f"handoff case: wrote {root} with an empty wl_top.lef and no wl_port.shift.sdc")
