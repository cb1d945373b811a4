# Crossing register placement

import fnmatch
import re

from settings import Settings, fail, open_design, save_design

design = open_design()
settings = Settings(design)
block = design.getBlock()
die = block.getDieArea()


def is_flop(inst):
    return inst.findITerm("CLK") is not None and inst.findITerm("D") is not None


def is_repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV"))


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def launch_flop(net):
    """The flop that drives the net, through buffers and inverters."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if is_flop(inst):
                return inst
            if is_repeater(inst) and inst.findITerm("A").getNet():
                return launch_flop(inst.findITerm("A").getNet())
    return None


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


def driven_macro_pins(net, seen):
    """Macro pins that the net reaches through buffers and inverters."""
    pins = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or inst in seen:
            continue
        if inst.getMaster().isBlock():
            pins.append(iterm)
        elif is_repeater(inst):
            seen.add(inst)
            output = inst.findITerm("Y")
            if output.getNet():
                pins.extend(driven_macro_pins(output.getNet(), seen))
    return pins


def center_of(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Collect the free spans of every row
# Only the fixed cells, the macros and the placement blockages are in the
# way before global placement.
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


placed = set()


def anchor(inst, x, y):
    if inst in placed:
        return 0
    placed.add(inst)
    return place_near(inst, x, y)


# Put the crossing registers of the ports at their pins
for pattern in settings.items("$anchor_ports"):
    count = 0
    worst = 0
    for bterm in block.getBTerms():
        if not fnmatch.fnmatchcase(base_name(bterm.getName()), pattern) or bterm.getNet() is None:
            continue
        x, y = center_of(bterm.getBPins()[0].getBoxes()[0])
        if bterm.getIoType() == "OUTPUT":
            flops = [launch_flop(bterm.getNet())]
        else:
            flops = capture_flops(bterm.getNet(), 3)
        for flop in flops:
            if flop is None:
                fail(f"{bterm.getName()} has no register behind it")
            worst = max(worst, anchor(flop, x, y))
            count += 1
    if count == 0:
        fail(f"no register found for the ports {pattern}")
    print(f"anchors: {count} registers at the pins {pattern}, farthest {worst / 1000:.2f} um", flush=True)

# Put the launch registers of the partitions' inputs between pins and band
# Each register goes to the middle of the partition pins that it drives,
# pulled toward the center of the band by the given fraction.
if settings.items("$anchor_partition_pins"):
    north = [block.findInst(name).getBBox() for name in settings.items("$north_row")]
    south = [block.findInst(name).getBBox() for name in settings.items("$south_row")]
    center_x = (die.xMin() + die.xMax()) // 2
    center_y = (north[0].yMin() + south[0].yMax()) // 2
for rule in settings.items("$anchor_partition_pins"):
    pattern, fraction = settings.items(f"{{{rule}}}")
    fraction = float(fraction)
    targets = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() and fnmatch.fnmatchcase(base_name(iterm.getMTerm().getName()), pattern):
                flop = launch_flop(iterm.getNet())
                if flop is not None:
                    targets.setdefault(flop, driven_macro_pins(flop.findITerm("QN").getNet(), set()))
    if not targets:
        fail(f"no register drives the partition pins {pattern}")
    worst = 0
    for flop, pins in targets.items():
        points = [center_of(pin.getBBox()) for pin in pins if fnmatch.fnmatchcase(base_name(pin.getMTerm().getName()), pattern)]
        x = sum(point[0] for point in points) // len(points)
        y = sum(point[1] for point in points) // len(points)
        x += int(fraction * (center_x - x))
        y += int(fraction * (center_y - y))
        worst = max(worst, anchor(flop, x, y))
    print(f"anchors: {len(targets)} registers for the partition pins {pattern}, pulled {fraction:.2f} to the center, "
          f"farthest {worst / 1000:.2f} um from the target", flush=True)

save_design(design)
