# Floorplan and scan check

import fnmatch
import os
import re
import sys

import odb

from netlist import clock_source, loads_through_buffers, read_sync_prefixes, sync_first_stages
from settings import Settings, open_design

design = open_design(sys.argv[1])
settings = Settings(design)
block = design.getBlock()
tech = design.getTech().getDB().getTech()
level = os.environ["LEVEL"]
die = block.getDieArea()
core = block.getCoreArea()
misses = []


def um(value):
    return value / block.getDbUnitsPerMicron()


def judge(name, figure, good, target):
    print(f"{'ok  ' if good else 'MISS'} {name:34s} {figure:>14s}   target {target}", flush=True)
    if not good:
        misses.append(name)


# Utilization
core_area = um(core.dx()) * um(core.dy())
synth_property = odb.dbDoubleProperty.find(block, "synth_cell_area")
placed_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                  for inst in block.getInsts() if not inst.getMaster().isBlock())
if level == "wl_port":
    floorplan_utilization = 100.0 * synth_property.getValue() / core_area if synth_property else 100.0
    judge("utilization at floorplan", f"{floorplan_utilization:.1f}%", floorplan_utilization <= 58.0, "at most 58%")
    aspect = die.dx() / die.dy()
    judge("outline width to height", f"{aspect:.3f}", abs(aspect - 2.0) < 0.01, "2:1")
print(f"     {'placed cell area':34s} {placed_area:>12.1f} um2   core {core_area:.1f} um2, {100.0 * placed_area / core_area:.1f}%")

# Keep-outs: no standard cell inside a macro's halo
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
halo = design.micronToDBU(settings.number("macro_halo")) if macros else 0
intruders = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock() or inst.getMaster().getType() == "CORE_WELLTAP":
        continue
    box = inst.getBBox()
    for macro in macros:
        keep_out = macro.getBBox()
        if (box.xMax() > keep_out.xMin() - halo and box.xMin() < keep_out.xMax() + halo
                and box.yMax() > keep_out.yMin() - halo and box.yMin() < keep_out.yMax() + halo):
            intruders += 1
            break
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        intruders += 1
judge("cells in keep-outs or off core", str(intruders), intruders == 0, "0")

# Partition rows and channels at the top
if level == "wl_top":
    partitions = sorted((inst for inst in macros if inst.getMaster().getName() == "wl_port"),
                        key=lambda inst: inst.getName())
    for index, inst in enumerate(partitions):
        box = inst.getBBox()
        north = index < 4
        orient_good = inst.getOrient() == ("R0" if north else "MX")
        edge_channel = um(die.yMax() - box.yMax()) if north else um(box.yMin() - die.yMin())
        judge(f"{inst.getName()} orientation", inst.getOrient(), orient_good, "R0 north row, MX south row")
        judge(f"{inst.getName()} edge channel", f"{edge_channel:.2f} um", 9.0 <= edge_channel <= 12.0, "10 to 12 um")
        if index % 4 < 3:
            neighbour = partitions[index + 1].getBBox()
            gap = um(neighbour.xMin() - box.xMax())
            judge(f"{inst.getName()} channel to the east", f"{gap:.2f} um", 9.0 <= gap <= 12.0, "10 to 12 um")

    # Macro orientation
    banks = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"]
    wrong = [inst.getName() for inst in banks if inst.getOrient() not in ("R0", "MY")]
    judge("banks N or FN", f"{len(banks) - len(wrong)} of {len(banks)}", not wrong and len(banks) == 8, "8 of 8")
    facing = 0
    for bank in banks:
        pins_east = bank.getOrient() == "MY"
        center = (bank.getBBox().xMin() + bank.getBBox().xMax()) // 2
        partner = [other for other in banks if other is not bank and other.getBBox().yMin() == bank.getBBox().yMin()
                   and (other.getBBox().xMin() > center) == pins_east and other.getOrient() != bank.getOrient()]
        if partner:
            facing += 1
    judge("banks facing a partner", f"{facing} of {len(banks)}", facing == len(banks), "every bank")

# Pin sides
def pin_place(bterm):
    pins = bterm.getBPins()
    if not pins:
        return None, None, None
    box = pins[0].getBBox()
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    if box.yMax() == die.yMax():
        return "north", box, layer
    if box.yMin() == die.yMin():
        return "south", box, layer
    if box.xMax() == die.xMax():
        return "east", box, layer
    if box.xMin() == die.xMin():
        return "west", box, layer
    return "inside", box, layer


def base_name(bterm):
    return re.sub(r"\[\d+\]$", "", bterm.getName())


if level == "wl_port":
    sides = [("north", ["clk_port", "rst_port_n", "ev_*", "throttle", "rp_*"]),
             ("south", ["clk_log", "lg_*", "timebase_*", "cfg_*", "sts_*"])]
    middle_clocks = {"clk_port": "north", "clk_log": "south"}
    top_layer = "M5"
else:
    sides = [("west", ["mesh_in"]), ("east", ["mesh_out", "axi_*", "apb_*", "clk_apb"]),
             ("north", ["clk_log", "clk_tb", "clk_mesh"])]
    middle_clocks = {}
    top_layer = "M7"
for edge, patterns in sides:
    chosen = [bterm for bterm in block.getBTerms()
              if any(fnmatch.fnmatchcase(base_name(bterm), pattern) for pattern in patterns)]
    wrong = [bterm.getName() for bterm in chosen if pin_place(bterm)[0] != edge]
    judge(f"pins on the {edge} edge", f"{len(chosen) - len(wrong)} of {len(chosen)}", chosen and not wrong,
          " ".join(patterns))
for clock, edge in middle_clocks.items():
    place, box, _ = pin_place(block.findBTerm(clock))
    offset = um((box.xMin() + box.xMax()) // 2 - (die.xMin() + die.xMax()) // 2) if box else 1e9
    judge(f"{clock} at the {edge} middle", f"{offset:+.2f} um", place == edge and abs(offset) < 1.0, "within 1 um")
if level == "wl_top":
    north_row = [block.findInst(f"u_port{index}").getBBox() for index in range(4)]
    middle = (north_row[1].xMax(), north_row[2].xMin())
    for clock in ("clk_log", "clk_tb", "clk_mesh"):
        place, box, _ = pin_place(block.findBTerm(clock))
        good = place == "north" and middle[0] <= box.xMin() and box.xMax() <= middle[1]
        judge(f"{clock} in the middle channel", place or "none", good, "north, between u_port1 and u_port2")
    for index in range(8):
        partition = block.findInst(f"u_port{index}").getBBox()
        edge = "north" if index < 4 else "south"
        chosen = [bterm for bterm in block.getBTerms()
                  if bterm.getName().startswith(f"port{index}_") or bterm.getName() == f"clk_port{index}"]
        wrong = 0
        for bterm in chosen:
            place, box, _ = pin_place(bterm)
            if place != edge or box.xMin() < partition.xMin() or box.xMax() > partition.xMax():
                wrong += 1
        judge(f"port{index} pins facing u_port{index}", f"{len(chosen) - wrong} of {len(chosen)}",
              chosen and not wrong, f"{edge} edge over the partition")

# Routing layers
layer_numbers = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel()}
top_number = layer_numbers[top_layer]
high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"
             and pin_place(bterm)[2] and layer_numbers[pin_place(bterm)[2]] > top_number]
judge("signal pins above the top layer", str(len(high_pins)), not high_pins, f"none above {top_layer}")
setting = settings.value("$max_routing_layer")
judge("routing layer setting", setting, setting == top_layer, top_layer)
supply_layers = set()
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.getTechLayer() and wire.getTechLayer().getRoutingLevel():
                supply_layers.add(wire.getTechLayer().getName())
    if not net.isSpecial() and net.getWire() is not None:
        judge(f"net {net.getName()} routed", "yes", False, "no signal wires before routing")
highest_supply = max((layer_numbers[name] for name in supply_layers), default=0)
expected_supply = {"wl_port": "M5", "wl_top": "M9"}[level]
judge("highest supply layer", f"M{highest_supply}", highest_supply == layer_numbers[expected_supply], expected_supply)

# Scan chains
scan_family = settings.value("$scan_flop").split("x")[0]
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(scan_family)]
sync_prefixes = read_sync_prefixes(os.path.join(os.environ["BUILD_DIR"], "sync_instances.txt"))
first_stages = sync_first_stages(block, sync_prefixes, scan_family)
on_chain = set()
chain_count = len([bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")])
for index in range(chain_count):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    net = scan_in.getNet()
    clocks = set()
    length = 0
    last = None
    ending = "open"
    while net is not None and length <= len(flops):
        loads = loads_through_buffers(net)
        scan_loads = [load for load in loads if isinstance(load, odb.dbITerm)
                      and ((load.getMTerm().getName() == "SI" and load.getInst().getName() not in on_chain)
                           or (load.getInst().getMaster().isBlock() and load.getMTerm().getName().startswith("scan_in")))]
        if any(isinstance(load, odb.dbBTerm) and load.getName() == f"scan_out[{index}]" for load in loads):
            ending = "scan_out"
            break
        if len(scan_loads) != 1:
            ending = f"{len(scan_loads)} scan loads"
            break
        inst = scan_loads[0].getInst()
        if inst.getMaster().isBlock():
            # A partition's chain passes through to the top's scan_out.
            partition_out = inst.findITerm(scan_loads[0].getMTerm().getName().replace("scan_in", "scan_out"))
            net = partition_out.getNet()
            clocks.add(f"{inst.getName()} chain")
            continue
        on_chain.add(inst.getName())
        clocks.add(clock_source(inst))
        last = inst
        length += 1
        net = inst.findITerm("QN").getNet()
    good = ending == "scan_out" and len(clocks) <= 1 and (last is None or last.getName() not in first_stages)
    judge(f"chain {index}", f"{length} flops", good, f"one clock ({' '.join(str(clock) for clock in clocks)}), "
          f"ends on scan_out ({ending}), no synchronizer first stage last")
off_chain = len(flops) - len(on_chain)
judge("scan flops off every chain", str(off_chain), off_chain == 0, "0")
plain = [inst.getName() for inst in block.getInsts() if fnmatch.fnmatchcase(inst.getMaster().getName(), "DFF*")]
judge("flops without scan", str(len(plain)), not plain, "0")

if misses:
    print(f"check_floorplan: {len(misses)} misses: {', '.join(misses)}")
    sys.exit(1)
print("check_floorplan: all targets met")
