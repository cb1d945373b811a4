# Macro placement

import odb

from settings import Settings, fail, open_design, save_design

design = open_design()
settings = Settings(design)
block = design.getBlock()
die = block.getDieArea()


def dbu(microns):
    return design.micronToDBU(microns)


def snap(value, step):
    return (value // dbu(step)) * dbu(step)


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"macros: {inst.getName():12s} {orient:3s} at ({box.xMin() / 1000:8.3f}, {box.yMin() / 1000:8.3f})"
          f" to ({box.xMax() / 1000:8.3f}, {box.yMax() / 1000:8.3f})", flush=True)


channel = dbu(settings.number("channel"))
band_height = dbu(settings.number("band_height"))
halo = dbu(settings.number("macro_halo"))

# Place the partitions, cluster edges toward the die edges
# The south row is mirrored, so that its cluster edge faces south. Origins sit
# on a 0.144 um step, where the M3 and M5 tracks of both levels line up.
north_row = [block.findInst(name) for name in settings.items("$north_row")]
south_row = [block.findInst(name) for name in settings.items("$south_row")]
if None in north_row + south_row:
    fail("a partition instance is missing")
partition = north_row[0].getMaster()
for column, (north, south) in enumerate(zip(north_row, south_row)):
    x = snap(channel + column * (partition.getWidth() + channel), 0.144)
    place(north, x, snap(die.yMax() - channel - partition.getHeight(), 0.27), "R0")
    place(south, x, snap(channel, 0.27), "MX")
band_bottom = south_row[0].getBBox().yMax()
band_top = north_row[0].getBBox().yMin()
print(f"macros: band from {band_bottom / 1000:.3f} to {band_top / 1000:.3f} um", flush=True)

# Place the banks in facing pairs at the middle of the band
# A bank's pins lie on its west edge, so the west bank of each pair is
# flipped (MY, DEF FN) to face its partner across the gap that holds the
# pair's bank control.
bank_master = settings.value("$bank_master")
banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == bank_master),
               key=lambda inst: inst.getName())
if len(banks) % 2:
    fail(f"{len(banks)} banks cannot be paired")
bank_width = banks[0].getMaster().getWidth()
bank_height = banks[0].getMaster().getHeight()
pin_gap = dbu(settings.number("bank_pin_gap"))
pair_gap = dbu(settings.number("bank_pair_gap"))
pair_width = 2 * bank_width + pin_gap
row_width = len(banks) // 2 * pair_width + (len(banks) // 2 - 1) * pair_gap
row_left = snap((die.xMin() + die.xMax() - row_width) // 2, 0.144)
# The banks' pins are M4 squares on the macro's 48 nm grid, so a bank must
# stand on a whole M4 track as well as on a row: 2.16 um is the step of both.
bank_y = snap((band_bottom + band_top - bank_height) // 2, 2.16)
for pair in range(len(banks) // 2):
    x = row_left + pair * (pair_width + pair_gap)
    place(banks[2 * pair], x, bank_y, "MY")
    place(banks[2 * pair + 1], snap(x + bank_width + pin_gap, 0.144), bank_y, "R0")
row_right = banks[-1].getBBox().xMax()

# Keep cells out of the halo around every macro
for inst in north_row + south_row + banks:
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)

# Check the macros
macros = north_row + south_row + banks
m4 = design.getTech().getDB().getTech().findLayer("M4")
m4_tracks = block.findTrackGrid(m4)
track_origin, track_count, track_step = m4_tracks.getGridPatternY(0)
for bank in banks:
    for iterm in bank.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in iterm.getMTerm().getMPins():
            for shape in mpin.getGeometry():
                if shape.getTechLayer() is None or shape.getTechLayer().getName() != "M4":
                    continue
                # N and FN keep the master's y
                center = bank.getBBox().yMin() + (shape.yMin() + shape.yMax()) // 2
                if (center - track_origin) % track_step:
                    fail(f"{bank.getName()}/{iterm.getMTerm().getName()} is off the M4 tracks")
grid = design.getTech().getDB().getTech().getManufacturingGrid()
for index, inst in enumerate(macros):
    box = inst.getBBox()
    if box.xMin() % grid or box.yMin() % grid:
        fail(f"{inst.getName()} is off the manufacturing grid")
    if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
        fail(f"{inst.getName()} lies outside the die")
    for other in macros[index + 1:]:
        other_box = other.getBBox()
        if (box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax()
                and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax()):
            fail(f"{inst.getName()} overlaps {other.getName()}")

# Insert taps around the macros
design.evalTclString(f"tapcell -distance 25 -tapcell_master {settings.value('$tap_cell')} "
                     f"-endcap_master {settings.value('$tap_cell')} -halo_width_x {settings.number('macro_halo')} "
                     f"-halo_width_y {settings.number('macro_halo')}")

# Find the mesh stages
def driving_inst(iterm):
    net = iterm.getNet()
    if net is None:
        return None
    for source in net.getITerms():
        if source.isOutputSignal():
            inst = source.getInst()
            if inst.getMaster().getName().startswith(("INV", "BUF")):
                return driving_inst(inst.findITerm("A"))
            return inst
    return None


def bit_order(inst):
    net = inst.findITerm("D").getNet()
    names = [bterm.getName() for bterm in net.getBTerms()] if net else []
    return inst.getName() if not names else names[0]


mesh_input = settings.value("$mesh_input")
flops = [inst for inst in block.getInsts() if inst.findITerm("CLK") and inst.findITerm("D")]
west_stage = []
for flop in flops:
    net = flop.findITerm("D").getNet()
    if net and any(bterm.getName().startswith(mesh_input + "[") for bterm in net.getBTerms()):
        west_stage.append(flop)
west_stage.sort(key=lambda inst: int(bit_order(inst).split("[")[1].rstrip("]")))
east_of = {}
for flop in flops:
    source = driving_inst(flop.findITerm("D"))
    if source is not None and source in west_stage and flop not in west_stage:
        east_of[source.getName()] = flop
east_stage = [east_of.get(inst.getName()) for inst in west_stage]
if not west_stage or None in east_stage:
    fail(f"mesh stages not found: {len(west_stage)} west, {len(east_of)} east")


# Pack the mesh stages beside the bank row
# gpl diverges on fences among the macros here, so both stages are placed
# by script, bit by bit from south to north, and fixed.
def free_slots(left, right, width):
    """Site-aligned slots of the width in the rows of the band, south to north."""
    slots = []
    nearby = [inst.getBBox() for inst in block.getInsts()
              if inst.isPlaced() and inst.getBBox().xMax() > left and inst.getBBox().xMin() < right]
    for row in sorted(block.getRows(), key=lambda row: row.getBBox().yMin()):
        box = row.getBBox()
        if box.yMin() < band_bottom + halo or box.yMax() > band_top - halo:
            continue
        if box.xMax() <= left or box.xMin() >= right:
            continue
        end = min(right, box.xMax())
        site = row.getSite().getWidth()
        taken = [(other.xMin(), other.xMax()) for other in nearby
                 if other.yMin() < box.yMax() and box.yMin() < other.yMax()]
        x = box.xMin() + -(-(left - box.xMin()) // site) * site
        while x + width <= end:
            clash = [end for start, end in taken if start < x + width and x < end]
            if clash:
                x = box.xMin() + -(-(max(clash) - box.xMin()) // site) * site
                continue
            slots.append((x, box.yMin(), row.getOrient()))
            x += width
    return slots


scan_width = design.getTech().getDB().findMaster(settings.value("$scan_flop")).getWidth()
stage_width = dbu(settings.number("mesh_stage_width"))
east_offset = dbu(settings.number("mesh_east_offset"))
placements = {
    "west": (west_stage, row_left - halo - stage_width, row_left - halo),
    "east": (east_stage, row_right + halo + east_offset, row_right + halo + east_offset + stage_width),
}
for side, (members, left, right) in placements.items():
    slots = free_slots(left, right, scan_width)
    if len(slots) < len(members):
        fail(f"{len(members)} mesh flops do not fit {len(slots)} slots on the {side}")
    for inst, (x, y, orient) in zip(members, slots):
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
    print(f"macros: {len(members)} mesh flops on the {side} from {left / 1000:.3f} to {right / 1000:.3f} um",
          flush=True)


# Take the mesh over the partition rows
# The band's horizontal tracks past the bank row are taken by the log's
# buses, so each mesh bit goes from the west stage up or down into a
# partition row, along M6 over the partitions to a repeater in the middle
# channel of that row, and on to the east stage. The southern half of the
# bits goes through the south row, the northern half through the north row.
# A launch buffer beside the west stage drives the net to the repeater,
# which the repairs leave alone so that it keeps its path. Both cells are
# fixed, and the repairs may buffer the other legs in the band.
def channel_slots(left, right, bottom, top, width):
    """Site-aligned slots of the width between two x and two y, by row from the bottom."""
    slots = []
    nearby = [inst.getBBox() for inst in block.getInsts()
              if inst.isPlaced() and inst.getBBox().xMax() > left and inst.getBBox().xMin() < right]
    for row in sorted(block.getRows(), key=lambda row: row.getBBox().yMin()):
        box = row.getBBox()
        if box.yMin() < bottom or box.yMax() > top or box.xMax() <= left or box.xMin() >= right:
            continue
        site = row.getSite().getWidth()
        taken = [(other.xMin(), other.xMax()) for other in nearby
                 if other.yMin() < box.yMax() and box.yMin() < other.yMax()]
        x = box.xMin() + -(-(left - box.xMin()) // site) * site
        row_slots = []
        while x + width <= min(right, box.xMax()):
            clash = [end for start, end in taken if start < x + width and x < end]
            if clash:
                x = box.xMin() + -(-(max(clash) - box.xMin()) // site) * site
                continue
            row_slots.append((x, box.yMin(), row.getOrient()))
            x += width
        if row_slots:
            slots.append(row_slots)
    return slots


def spread(rows, count):
    """Take count slots, spread evenly over the rows."""
    per_row = -(-count // len(rows)) if rows else 0
    if not rows or per_row > min(len(row) for row in rows):
        return None
    used = -(-count // per_row)
    slots = []
    for index in range(used):
        slots.extend(rows[int(index * len(rows) / used)][:per_row])
    return slots[:count]


def place_fixed(inst, slot):
    x, y, orient = slot
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")


repeater_master = design.getTech().getDB().findMaster(settings.value("$mesh_repeater"))
if repeater_master is None:
    fail("the mesh repeater cell is missing")
launch_rows = channel_slots(row_left - halo - 2 * stage_width, row_left - halo - stage_width, band_bottom + halo,
                            band_top - halo, repeater_master.getWidth())
launch_slots = spread(launch_rows, len(west_stage))
if launch_slots is None:
    fail(f"{len(west_stage)} mesh launch buffers do not fit beside the west stage")
launch_slots.sort(key=lambda slot: (slot[1], slot[0]))

middle = len(north_row) // 2
half = len(east_stage) // 2
routes = {
    "south": (south_row[middle - 1].getBBox(), south_row[middle].getBBox(), range(0, half)),
    "north": (north_row[middle - 1].getBBox(), north_row[middle].getBBox(), range(half, len(east_stage))),
}
for side, (west_box, east_box, bits) in routes.items():
    rows = channel_slots(west_box.xMax() + halo, east_box.xMin() - halo, west_box.yMin() + halo,
                         west_box.yMax() - halo, repeater_master.getWidth())
    slots = spread(rows, len(bits))
    if slots is None:
        fail(f"{len(bits)} mesh repeaters do not fit the {side} channel")
    # Both rows keep the west column's order, so that the paths do not cross
    for bit, slot in zip(bits, slots):
        data = east_stage[bit].findITerm("D")
        source = data.getNet()
        launch = odb.dbInst_create(block, repeater_master, f"mesh_launch_{bit}")
        repeater = odb.dbInst_create(block, repeater_master, f"mesh_repeater_{bit}")
        long_net = odb.dbNet_create(block, f"mesh_over_{side}_{bit}")
        leg = odb.dbNet_create(block, f"mesh_leg_{bit}")
        data.disconnect()
        data.connect(leg)
        launch.findITerm("A").connect(source)
        launch.findITerm("Y").connect(long_net)
        repeater.findITerm("A").connect(long_net)
        repeater.findITerm("Y").connect(leg)
        long_net.setDoNotTouch(True)
        place_fixed(launch, launch_slots[bit])
        place_fixed(repeater, slot)
    print(f"macros: {len(bits)} mesh bits repeated in the {side} row's middle channel", flush=True)

# Put the east stage's output inverters beside it
# SDFH has only QN, so an inverter drives each mesh_out bit. Left to the
# placer, such inverters went to the channel above the north row (top trial
# 10), a detour of about 100 um on a path with 450 ps to the pin.
output_inverters = []
for flop in east_stage:
    net = flop.findITerm("QN").getNet()
    inverters = [iterm.getInst() for iterm in net.getITerms()
                 if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("INV")] if net else []
    if len(inverters) != 1:
        fail(f"{flop.getName()} drives {len(inverters)} inverters, not one")
    output_inverters.append(inverters[0])
inverter_width = max(inst.getMaster().getWidth() for inst in output_inverters)
east_right = row_right + halo + east_offset + stage_width
inverter_rows = channel_slots(east_right, east_right + stage_width, band_bottom + halo, band_top - halo,
                              inverter_width)
inverter_slots = spread(inverter_rows, len(output_inverters))
if inverter_slots is None:
    fail(f"{len(output_inverters)} mesh output inverters do not fit beside the east stage")
inverter_slots.sort(key=lambda slot: (slot[1], slot[0]))
for inst, slot in zip(output_inverters, inverter_slots):
    place_fixed(inst, slot)
print(f"macros: {len(output_inverters)} mesh output inverters beside the east stage", flush=True)

save_design(design)
