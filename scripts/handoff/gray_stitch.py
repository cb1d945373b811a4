# Gray-bus nets stitched across the partition pins

import argparse
import re
import sys

PARTITIONS = [f"u_port{index}" for index in range(8)]
BUS_PIN = re.compile(r"(lg_ob_wptr_gray|lg_ob_rptr_gray|lg_ib_wptr_gray|lg_ib_rptr_gray|timebase_gray)\[\d+\]$")
JOIN_ID = 1000000
PARTITION_OFFSET = 2000000

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--partition", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL gray stitch: {message}")
    sys.exit(1)


# Read the header, the name map and the nets that a test picks
def read_spef(path, wanted):
    header = []
    names = {}
    nets = {}
    section = "header"
    block = None
    try:
        file = open(path)
    except OSError as error:
        fail(str(error))
    with file:
        for line in file:
            line = line.rstrip("\n")
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "names"
                else:
                    header.append(line)
                continue
            if section == "names":
                if line.startswith("*") and " " in line and not line.startswith(("*PORTS", "*D_NET")):
                    key, value = line.split(" ", 1)
                    names[key] = value
                    continue
                if line.startswith(("*PORTS", "*D_NET")):
                    section = "body"
                else:
                    continue
            if line.startswith("*D_NET"):
                block = [line]
            elif block is not None:
                block.append(line)
                if line.startswith("*END"):
                    name = names.get(block[0].split()[1], block[0].split()[1])
                    if wanted(block, names):
                        nets[name] = block
                    block = None
    print(f"gray stitch: {path}, {len(names)} names, {len(nets)} nets kept", flush=True)
    return header, names, nets


def resolve(token, names):
    if token.startswith("*"):
        if ":" in token:
            prefix, suffix = token.rsplit(":", 1)
            return f"{names.get(prefix, prefix)}:{suffix}"
        return names.get(token, token)
    return token


def connections(block, names):
    result = []
    section = None
    for line in block[1:]:
        if line.startswith("*CONN"):
            section = "conn"
        elif line.startswith(("*CAP", "*RES", "*END")):
            break
        elif section == "conn" and line.startswith(("*I", "*P")):
            fields = line.split()
            result.append((fields[0], resolve(fields[1], names), fields[2:]))
    return result


def partition_pins(block, names):
    pins = []
    for kind, name, rest in connections(block, names):
        instance, _, pin = name.rpartition(":")
        if kind == "*I" and instance in PARTITIONS and BUS_PIN.match(pin):
            pins.append((instance, pin))
    return pins


def port_pins(block, names):
    return [name for kind, name, rest in connections(block, names) if kind == "*P" and BUS_PIN.match(name)]


# Parse one net into connections, grounded node caps and resistors
# Coupling caps are grounded on the net's own node, as read_spef does by
# default (coupling reduction factor 1).
def parse_net(block, names):
    conns = connections(block, names)
    caps = []
    resistors = []
    section = None
    for line in block[1:]:
        if line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            break
        elif line and section == "cap":
            fields = line.split()
            caps.append(([resolve(token, names) for token in fields[1:-1]], float(fields[-1])))
        elif line and section == "res":
            fields = line.split()
            resistors.append((resolve(fields[1], names), resolve(fields[2], names), float(fields[3])))
    own = {node for a, b, value in resistors for node in (a, b)}
    own.update(name for kind, name, rest in conns)
    own.update(nodes[0] for nodes, value in caps if len(nodes) == 1)
    grounded = {}
    for nodes, value in caps:
        mine = [node for node in nodes if node in own]
        if not mine:
            fail(f"{block[0]}: cap on {nodes} touches no node of the net")
        grounded[mine[0]] = grounded.get(mine[0], 0.0) + value
    return conns, grounded, resistors


top_header, top_names, top_nets = read_spef(args.top, lambda block, names: bool(partition_pins(block, names)))
_, partition_names, partition_nets = read_spef(args.partition, lambda block, names: bool(port_pins(block, names)))

# Index the partition's nets by the bus pin they reach
by_port = {}
for net, block in partition_nets.items():
    for port in port_pins(block, partition_names):
        by_port[port] = net

# Stitch each top net with the partition nets behind its pins
output = [line for line in top_header if line.strip()]
output += ["", f"// Gray-bus nets of {args.top} joined at the partition pins with {args.partition}", ""]
stitched = 0
for top_net, block in sorted(top_nets.items()):
    conns, grounded, resistors = parse_net(block, top_names)
    crossings = partition_pins(block, top_names)
    join = {}
    for number, (instance, pin) in enumerate(crossings):
        join[f"{instance}:{pin}"] = f"{top_net}:{JOIN_ID + number}"

    def top_node(node):
        if node in join:
            return join[node]
        prefix, _, suffix = node.rpartition(":")
        return f"{top_net}:{suffix}" if prefix == top_net else node

    lines_conn = []
    node_caps = {}
    lines_res = []
    for kind, name, rest in conns:
        if name not in join:
            lines_conn.append(" ".join([kind, name] + rest))
    for node, value in grounded.items():
        node_caps[top_node(node)] = node_caps.get(top_node(node), 0.0) + value
    for a, b, value in resistors:
        lines_res.append((top_node(a), top_node(b), value))

    for number, (instance, pin) in enumerate(crossings):
        if pin not in by_port:
            fail(f"{instance}/{pin}: no net on port {pin} in {args.partition}")
        part_net = by_port[pin]
        part_conns, part_grounded, part_resistors = parse_net(partition_nets[part_net], partition_names)
        joined = join[f"{instance}:{pin}"]

        def partition_node(node):
            if node == pin:
                return joined
            prefix, _, suffix = node.rpartition(":")
            if prefix == part_net:
                return f"{top_net}:{PARTITION_OFFSET + JOIN_ID * number + int(suffix)}"
            return f"{instance}/{node}"

        for kind, name, rest in part_conns:
            if kind == "*P":
                continue
            lines_conn.append(" ".join([kind, partition_node(name)] + rest))
        for node, value in part_grounded.items():
            node_caps[partition_node(node)] = node_caps.get(partition_node(node), 0.0) + value
        for a, b, value in part_resistors:
            lines_res.append((partition_node(a), partition_node(b), value))

    total = sum(node_caps.values())
    output.append(f"*D_NET {top_net} {total:.6g}")
    output.append("*CONN")
    output += lines_conn
    output.append("*CAP")
    output += [f"{index} {node} {value:.6g}" for index, (node, value) in enumerate(node_caps.items(), 1)]
    output.append("*RES")
    output += [f"{index} {a} {b} {value:.6g}" for index, (a, b, value) in enumerate(lines_res, 1)]
    output += ["*END", ""]
    stitched += len(crossings)

with open(args.out, "w") as file:
    file.write("\n".join(output) + "\n")
print(f"gray stitch: {len(top_nets)} top nets joined with the partition at {stitched} pins, written {args.out}")
