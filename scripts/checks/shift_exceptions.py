# Shift-mode hold exception

import fnmatch
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow"))
from netlist import driver, is_buffer  # noqa: E402

PATTERN = "*_sync.first_stage*"
SCAN_FAMILY = "SDFH"
ENABLE = "scan_en"


def fail(message):
    print(f"FAIL shift exceptions: {message}", flush=True)
    sys.exit(1)


def enable_source(iterm):
    """The port that drives a pin through buffers, or None."""
    net = iterm.getNet()
    for _ in range(1000):
        source = driver(net) if net else None
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inst = source.getInst()
        if not is_buffer(inst) or inst.getMaster().getName().startswith("INV"):
            return None
        net = inst.findITerm("A").getNet()
    return None


failed = False
for path in sys.argv[1:]:
    print(f"shift exceptions: reading {path}", flush=True)
    database = odb.dbDatabase.create()
    if not os.path.exists(path) or odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    block = database.getChip().getBlock()

    # Check each flop that the exception names
    matched = 0
    misses = 0
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if not fnmatch.fnmatchcase(name, PATTERN):
            continue
        matched += 1
        master = inst.getMaster().getName()
        enable = inst.findITerm("SE")
        if not master.startswith(SCAN_FAMILY) or enable is None:
            misses += 1
            print(f"MISS {block.getName()}: {name} is a {master}, not a scan flop", flush=True)
            continue
        source = enable_source(enable)
        if source != ENABLE:
            misses += 1
            print(f"MISS {block.getName()}: SE of {name} comes from {source or 'no port'}, not {ENABLE}",
                  flush=True)
    if matched == 0:
        fail(f"{path} has no flop that matches {PATTERN}")
    failed |= misses > 0
    print(f"{'ok  ' if misses == 0 else 'MISS'} {block.getName()}: {matched - misses} of {matched} first stages "
          f"are scan flops enabled from {ENABLE}", flush=True)

if failed:
    fail("a first stage under the shift-mode exception can capture its D pin")
print("shift exceptions: pass", flush=True)
