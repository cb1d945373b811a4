# Synchronizer placement at the partitions' outputs
#
# The partitions' status outputs (settings: anchor_partition_outputs) cross
# to the register block through two-register synchronizers, on a path bound
# from the partition pin to the first stage. With the synchronizers left to
# global placement they sit with the register block at the east edge, up to
# about 600 um from the west partitions, and in top back end 9 the last wire
# to u_regs.u_port_ready_sync.first_stage[0] took 368 ps of the bound. This
# stage puts each first stage at its partition pin, pulled the given
# fraction toward the center of the band, and the second stage beside it;
# the synchronized value then has a whole period of the capturing clock to
# reach the register block. The cells are FIRM through global placement, as
# those of the anchor stage.

import fnmatch
import re

from settings import Settings, fail, open_design, save_design

design = open_design()
settings = Settings(design)
block = design.getBlock()


def is_flop(inst):
    return inst.findITerm("CLK") is not None and inst.findITerm("D") is not None


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def capture_flops(net, depth):
    """Flops whose data input the net reaches within the given logic depth."""
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or inst.getMaster().isBlock():
            continue
        if is_flop(inst):
            if iterm.getMTerm().getName() == "D":
                found.append(inst)
        elif depth > 0:
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet():
                    found.extend(capture_flops(output.getNet(), depth - 1))
    return found


def flop_output(inst):
    for name in ("QN", "Q"):
        iterm = inst.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def center_of(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Free spans of every row: the macros, the cells placed so far and the
# placement blockages are in the way
obstacles = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
             for box in [inst.getBBox() for inst in block.getInsts() if inst.isPlaced()]
             + [blockage.getBBox() for blockage in block.getBlockages()]]
rows = []
for row in block.getRows():
    box = row.getBBox()
    taken = [(x_low, x_high) for x_low, y_low, x_high, y_high in obstacles
             if y_low < box.yMax() and box.yMin() < y_high]
    rows.append({"row": row, "box": box, "site": row.getSite().getWidth(), "taken": sorted(taken)})
rows.sort(key=lambda entry: entry["box"].yMin())


def nearest_x(entry, x, width):
    """The free site-aligned position in the row nearest to x, or None."""
    box = entry["box"]
    site = entry["site"]
    best = None
    start = box.xMin()
    for low, high in entry["taken"] + [(box.xMax(), box.xMax())]:
        gap_low = box.xMin() + -(-(max(start, box.xMin()) - box.xMin()) // site) * site
        gap_high = min(low, box.xMax()) - width
        if gap_high >= gap_low:
            position = min(max(x, gap_low), gap_high)
            position = box.xMin() + (position - box.xMin()) // site * site
            if position < gap_low:
                position += site
            if position <= gap_high and (best is None or abs(position - x) < abs(best - x)):
                best = position
        start = max(start, high)
    return best


def place_near(inst, x, y):
    width = inst.getMaster().getWidth()
    best = None
    for entry in sorted(rows, key=lambda entry: abs(center_of(entry["box"])[1] - y)):
        distance_y = abs(center_of(entry["box"])[1] - y)
        if best is not None and distance_y >= best[0]:
            break
        position = nearest_x(entry, x, width)
        if position is not None:
            cost = abs(position - x) + distance_y
            if best is None or cost < best[0]:
                best = (cost, entry, position)
    if best is None:
        fail(f"no free site for {inst.getName()}")
    cost, entry, position = best
    inst.setOrient(entry["row"].getOrient())
    inst.setLocation(position, entry["box"].yMin())
    inst.setPlacementStatus("FIRM")
    entry["taken"] = sorted(entry["taken"] + [(position, position + width)])
    return cost


rules = settings.items("$anchor_partition_outputs")
if not rules:
    fail("anchor_partition_outputs names no partition output")
north = [block.findInst(name).getBBox() for name in settings.items("$north_row")]
south = [block.findInst(name).getBBox() for name in settings.items("$south_row")]
die = block.getDieArea()
center_x = (die.xMin() + die.xMax()) // 2
center_y = (north[0].yMin() + south[0].yMax()) // 2
partition_master = settings.value("$partition_master")

placed = set()
for rule in rules:
    pattern, fraction = settings.items(f"{{{rule}}}")
    fraction = float(fraction)
    firsts = 0
    seconds = 0
    worst = 0
    for inst in block.getInsts():
        if inst.getMaster().getName() != partition_master:
            continue
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            if not fnmatch.fnmatchcase(base_name(iterm.getMTerm().getName()), pattern):
                continue
            x, y = center_of(iterm.getBBox())
            x += int(fraction * (center_x - x))
            y += int(fraction * (center_y - y))
            stages = capture_flops(iterm.getNet(), 0)
            if not stages:
                fail(f"{inst.getName()}/{iterm.getMTerm().getName()} reaches no register")
            for first in stages:
                if first in placed:
                    continue
                placed.add(first)
                worst = max(worst, place_near(first, x, y))
                firsts += 1
                output = flop_output(first)
                nexts = capture_flops(output, 1) if output is not None else []
                if len(nexts) != 1:
                    fail(f"{first.getName()} drives {len(nexts)} registers, not one second stage")
                if nexts[0] not in placed:
                    placed.add(nexts[0])
                    worst = max(worst, place_near(nexts[0], x, y))
                    seconds += 1
    if firsts == 0:
        fail(f"no register captures the partition outputs {pattern}")
    print(f"anchors: {firsts} first and {seconds} second stages at the partition outputs {pattern}, "
          f"pulled {fraction:.2f} to the center, farthest {worst / 1000:.2f} um from the target", flush=True)

save_design(design)
