# Pin placement

import bisect
import fnmatch
import re

import odb

from settings import Settings, fail, open_design, save_design

design = open_design()
settings = Settings(design)
block = design.getBlock()
tech = design.getTech().getDB().getTech()
die = block.getDieArea()
pin_depth = design.micronToDBU(settings.number("pin_depth"))
layer_tracks = {}


def tracks(layer_name, vertical):
    if layer_name not in layer_tracks:
        grid = block.findTrackGrid(tech.findLayer(layer_name))
        layer_tracks[layer_name] = {"positions": list(grid.getGridX() if vertical else grid.getGridY()), "used": set()}
    return layer_tracks[layer_name]


def take_track(layer_name, vertical, position):
    """Return the free track of the layer nearest to the position."""
    grid = tracks(layer_name, vertical)
    positions = grid["positions"]
    index = bisect.bisect_left(positions, position)
    for step in range(len(positions)):
        for candidate in (index - step, index + step):
            if 0 <= candidate < len(positions) and candidate not in grid["used"]:
                grid["used"].add(candidate)
                return positions[candidate]
    fail(f"no free track on {layer_name}")


def make_pin(bterm, edge, layer_name, position):
    if bterm.getBPins():
        fail(f"{bterm.getName()} is placed twice")
    vertical = edge in ("north", "south")
    center = take_track(layer_name, vertical, position)
    layer = tech.findLayer(layer_name)
    half = layer.getWidth() // 2
    pin = odb.dbBPin_create(bterm)
    if edge == "north":
        box = (center - half, die.yMax() - pin_depth, center + half, die.yMax())
    elif edge == "south":
        box = (center - half, die.yMin(), center + half, die.yMin() + pin_depth)
    elif edge == "east":
        box = (die.xMax() - pin_depth, center - half, die.xMax(), center + half)
    else:
        box = (die.xMin(), center - half, die.xMin() + pin_depth, center + half)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


def bit_key(bterm):
    match = re.match(r"^(.*)\[(\d+)\]$", bterm.getName())
    return (match.group(1), int(match.group(2))) if match else (bterm.getName(), -1)


def select_ports(patterns):
    """Ports in the order of the patterns, each bus in bit order."""
    chosen = []
    for pattern in patterns:
        matched = [bterm for bterm in block.getBTerms()
                   if fnmatch.fnmatchcase(bit_key(bterm)[0], pattern) and not bterm.getBPins() and bterm not in chosen]
        chosen.extend(sorted(matched, key=bit_key))
    return chosen


def edge_span(edge, start, end):
    low, high = (die.xMin(), die.xMax()) if edge in ("north", "south") else (die.yMin(), die.yMax())
    return (low + int(start * (high - low)), low + int(end * (high - low)))


def spread(bterms, edge, spans, layers):
    """Spread pins evenly over the spans, rotating through the layers."""
    if not bterms:
        return
    total = sum(end - start for start, end in spans)
    pitch = total / len(bterms)
    for layer_name in layers:
        if pitch * len(layers) < tech.findLayer(layer_name).getPitch():
            fail(f"{len(bterms)} pins do not fit on the {edge} edge")
    offset = pitch / 2
    for index, bterm in enumerate(bterms):
        distance = offset + index * pitch
        for start, end in spans:
            if distance < end - start:
                make_pin(bterm, edge, layers[index % len(layers)], start + int(distance))
                break
            distance -= end - start


# Face the pins of hardened partitions
def face(bterm, iterm):
    box = iterm.getBBox()
    layer_name = iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer().getName()
    center_y = (box.yMin() + box.yMax()) // 2
    edge = "north" if center_y > (die.yMin() + die.yMax()) // 2 else "south"
    make_pin(bterm, edge, layer_name, (box.xMin() + box.xMax()) // 2)


for rule in settings.items("$pin_partners"):
    pattern, instance_name, pin_name = settings.items(f"{{{rule}}}")
    placed = 0
    for bterm in block.getBTerms():
        match = re.match(pattern, bterm.getName())
        if not match or bterm.getBPins():
            continue
        instance = block.findInst(match.expand(instance_name))
        iterm = instance.findITerm(match.expand(pin_name)) if instance else None
        if iterm is None:
            fail(f"{bterm.getName()} has no partner pin {match.expand(instance_name)}/{match.expand(pin_name)}")
        face(bterm, iterm)
        placed += 1
    print(f"pins: {placed} facing their partition pins for {pattern}", flush=True)

# Face partition pins that a port's net reaches directly
for pattern in settings.items("$pin_net_partners"):
    placed = 0
    for bterm in block.getBTerms():
        if bterm.getBPins() or not fnmatch.fnmatchcase(bterm.getName(), pattern) or bterm.getNet() is None:
            continue
        partners = [iterm for iterm in bterm.getNet().getITerms() if iterm.getInst().getMaster().isBlock()
                    and iterm.getMTerm().getSigType() == "SIGNAL" and iterm.getInst().isPlaced()
                    and iterm.getInst().getMaster().getName() == settings.value("$partition_master")]
        if len(partners) == 1:
            face(bterm, partners[0])
            placed += 1
    print(f"pins: {placed} facing the partition pins on their nets for {pattern}", flush=True)

# Put the shared clocks in the middle channel of the north edge
if int(design.evalTclString("info exists middle_channel_pins")):
    west, east = (block.findInst(name).getBBox() for name in settings.items("$north_row")[1:3])
    names = settings.items("$middle_channel_pins")
    pitch = design.micronToDBU(settings.number("clock_pin_gap"))
    first = (west.xMax() + east.xMin()) // 2 - pitch * (len(names) - 1) // 2
    for index, name in enumerate(names):
        make_pin(block.findBTerm(name), "north", settings.value("$clock_pin_layer"), first + index * pitch)
    print(f"pins: {len(names)} in the middle channel", flush=True)

# Place the groups along the edges
for group in settings.items("$pin_groups"):
    edge, spans, patterns, clock = (settings.items(f"[lindex {{{group}}} {field}]") for field in range(4))
    edge = edge[0]
    layers = settings.items("$pin_layers_vertical" if edge in ("north", "south") else "$pin_layers_horizontal")
    spans = [edge_span(edge, *(float(value) for value in span.split())) for span in spans]
    ports = select_ports(patterns)
    print(f"pins: {len(ports)} on the {edge} edge for {' '.join(patterns)}", flush=True)
    if clock:
        # Put the clock at the middle of the group and leave a gap beside it.
        clock_port = block.findBTerm(clock[0])
        middle = (spans[0][0] + spans[-1][1]) // 2
        gap = design.micronToDBU(settings.number("clock_pin_gap"))
        make_pin(clock_port, edge, settings.value("$clock_pin_layer"), middle)
        half = len(ports) // 2
        spread(ports[:half], edge, [(spans[0][0], middle - gap)], layers)
        spread(ports[half:], edge, [(middle + gap, spans[-1][1])], layers)
    else:
        spread(ports, edge, spans, layers)

# Check that every port has a pin
loose = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if loose:
    fail(f"{len(loose)} ports have no pin, first {loose[:5]}")

save_design(design)
