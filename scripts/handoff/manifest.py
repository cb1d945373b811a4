# Hand-off manifest

import os
import sys

root = sys.argv[1]
build = sys.argv[2] if len(sys.argv) > 2 else os.path.dirname(os.path.normpath(root))
corners = ("slow", "typical", "fast")
modes = ("func", "shift")


# List the files of a level, each with its source database
def views(level, extra=()):
    database = f"build/{level}/final.odb"
    files = [(f"{level}.gds", f"build/{level}/final.gds"),
             (f"{level}.lef", database),
             (f"{level}.v", database),
             (f"{level}.lvs.v", database),
             (f"{level}.spef", database)]
    files += [(f"{level}_{corner}.spef", database) for corner in corners]
    files += [(f"{level}_{corner}.lib", database) for corner in corners]
    files += [(f"{level}.{mode}.sdc", database) for mode in modes]
    files += list(extra)
    return [(os.path.join(level, name), source) for name, source in files]


expected = views("wl_port", [("wl_port_clock_insertion.csv", "build/wl_port/final.odb")]) + views("wl_top")


# Read the stamp of the stage that wrote a source, which names its version
def stamp(source):
    stage = {"final.odb": "final.hash", "final.gds": "gds.hash"}[os.path.basename(source)]
    path = os.path.join(build, os.path.basename(os.path.dirname(source)), stage)
    if not os.path.isfile(path):
        return "no stamp"
    return open(path).read().strip()[:16]


misses = 0
lines = []
for name, source in expected:
    path = os.path.join(root, name)
    if not os.path.exists(path):
        print(f"MISS {name} is missing", flush=True)
        misses += 1
        continue
    size = os.path.getsize(path)
    if size == 0:
        print(f"MISS {name} is empty", flush=True)
        misses += 1
        continue
    shown = f"{name} -> {os.readlink(path)}" if os.path.islink(path) else name
    lines.append(f"{shown:<46} {size:>12}  {source} ({stamp(source)})")

if misses:
    print(f"manifest: {misses} of {len(expected)} files missing or empty in {root}", flush=True)
    sys.exit(1)

target = os.path.join(root, "manifest.txt")
with open(target, "w") as manifest:
    manifest.write("Wavellite-NIR hand-off views, written by scripts/handoff/manifest.py\n")
    manifest.write("Source stamps are the first 16 digits of the stage's content hash.\n\n")
    manifest.write(f"{'file':<46} {'bytes':>12}  source (stamp)\n")
    for line in lines:
        manifest.write(line + "\n")
print(f"manifest: {len(expected)} files in {target}", flush=True)
