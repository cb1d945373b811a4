# Clock gate clones

import math

import odb

from settings import Settings, fail, open_design, save_design

design = open_design()
settings = Settings(design)
block = design.getBlock()
gate_master_name = settings.value("$clock_gate_cell")
group_size = int(settings.number("clock_gate_group"))

# Split each gate's registers into groups by location
# The tree builder hangs a gate near the root and buffers its registers below
# it, so a gate with a hundred registers is clocked about 160 ps ahead of them
# and its enable loses that time. A clone at the middle of each group of
# registers drives them directly, which leaves the gate's own delay.
def groups_of(points, count):
    centers = [points[int(index * len(points) / count)][1] for index in range(count)]
    members = []
    for _ in range(20):
        members = [[] for _ in range(count)]
        for point in points:
            x, y = point[1]
            nearest = min(range(count), key=lambda c: (x - centers[c][0]) ** 2 + (y - centers[c][1]) ** 2)
            members[nearest].append(point)
        # Split the largest group where one was left empty
        for index in range(count):
            if not members[index]:
                largest = max(range(count), key=lambda c: len(members[c]))
                half = len(members[largest]) // 2
                members[index] = members[largest][half:]
                members[largest] = members[largest][:half]
        centers = [(sum(p[1][0] for p in group) / len(group), sum(p[1][1] for p in group) / len(group))
                   for group in members]
    return members, centers


def sink_location(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


gates = [inst for inst in block.getInsts() if inst.getMaster().getName() == gate_master_name]
if not gates:
    fail(f"no {gate_master_name} in the design")
master = gates[0].getMaster()
site_width = block.getRows()[0].getSite().getWidth()
clones = 0
for gate in gates:
    output = gate.findITerm("GCLK").getNet()
    if output is None:
        fail(f"{gate.getName()} drives nothing")
    sinks = [iterm for iterm in output.getITerms() if iterm.isInputSignal()]
    count = math.ceil(len(sinks) / group_size)
    points = sorted(((iterm, sink_location(iterm)) for iterm in sinks), key=lambda p: (p[1][0], p[1][1]))
    members, centers = groups_of(points, count)

    # Keep the first group on the gate itself
    for index, (group, center) in enumerate(zip(members, centers)):
        if index == 0:
            instance = gate
        else:
            instance = odb.dbInst_create(block, master, f"{gate.getName()}_clone{index}")
            for pin in ("CLK", "ENA", "SE"):
                instance.findITerm(pin).connect(gate.findITerm(pin).getNet())
            net = odb.dbNet_create(block, f"{output.getName()}_clone{index}")
            net.setSigType("CLOCK")
            instance.findITerm("GCLK").connect(net)
            for iterm, _ in group:
                iterm.disconnect()
                iterm.connect(net)
            clones += 1
        x = int(center[0] - master.getWidth() / 2)
        instance.setLocation(x - x % site_width, int(center[1]))
        instance.setPlacementStatus("PLACED")

design.evalTclString("global_connect")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")
print(f"gates: {len(gates)} clock gates, {clones} clones added, at most {group_size} registers each", flush=True)
save_design(design)
