# Clock insertion of a partition from its timing models

import csv
import os
import re
import sys

target = sys.argv[1]
libraries = sys.argv[2:]
if not libraries:
    sys.exit("usage: insertion.py TABLE LIBERTY...")


# Read each clock pin's insertion, min and max, rise and fall (ps)
def clock_insertion(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"MISS no model {path}")
    text = open(path).read()
    corner = re.search(r"library\s*\(\s*\"?(\w+)\"?\s*\)", text)
    unit = re.search(r"time_unit\s*:\s*\"1ps\"", text)
    if corner is None or unit is None:
        sys.exit(f"MISS {path} names no library or has another time unit than 1ps")
    found = {}
    for pin in re.finditer(r"pin\(\"?([\w\[\]]+)\"?\)\s*\{\s*direction\s*:\s*input;\s*clock\s*:\s*true;", text):
        name = pin.group(1)
        body_start = pin.end()
        next_pin = re.search(r"\n\s*(pin|bus)\(", text[body_start:])
        body = text[body_start:body_start + next_pin.start()] if next_pin else text[body_start:]
        figures = {}
        for side in ("min", "max"):
            arc = re.search(side + r"_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-\d.]+)\"\);\s*\}"
                            r"\s*cell_fall\(scalar\)\s*\{\s*values\(\"([-\d.]+)\"\);", body)
            if arc is None:
                sys.exit(f"MISS {path}: clock pin {name} has no {side}_clock_tree_path arc")
            figures[side] = (float(arc.group(1)), float(arc.group(2)))
        found[name] = figures
    if not found:
        sys.exit(f"MISS {path} has no clock pin")
    return corner.group(1), found


rows = []
for path in libraries:
    library, pins = clock_insertion(path)
    for name, figures in sorted(pins.items()):
        rows.append([library, name, *figures["min"], *figures["max"]])
        print(f"insertion: {library} {name} min {figures['min'][0]:.1f} ps, max {figures['max'][0]:.1f} ps (rise)",
              flush=True)

with open(target, "w", newline="") as table:
    writer = csv.writer(table)
    writer.writerow(["model", "clock_pin", "min_rise_ps", "min_fall_ps", "max_rise_ps", "max_fall_ps"])
    for row in rows:
        writer.writerow([row[0], row[1]] + [f"{value:.1f}" for value in row[2:]])
print(f"insertion: wrote {target}", flush=True)
