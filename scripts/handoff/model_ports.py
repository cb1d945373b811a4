# Ports that a timing model times

import os
import re
import sys

netlist = sys.argv[1]
libraries = sys.argv[2:]


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"MISS no file {path}")


# Read the port bits of the netlist's module
need(netlist)
ports = []
with open(netlist) as source:
    header = True
    for line in source:
        declaration = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if declaration:
            header = False
            name = declaration.group(5)
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
        elif not header and re.match(r"\s*(wire|\w+\s+\w+\s*\()", line):
            break
if not ports:
    sys.exit(f"MISS no ports in {netlist}")


# Find each pin group of a Liberty file and the timing types in its body
def pin_arcs(path):
    text = open(path).read()
    arcs = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = pin.end()
        while depth and position < len(text):
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                sys.exit(f"MISS {path}: pin {pin.group(1)} is not closed")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[pin.end():position]
        arcs[pin.group(1)] = sorted(set(re.findall(r"timing_type\s*:\s*(\w+)", body)))
    return arcs


# Group bits of one bus, for a short listing
def grouped(names):
    buses = {}
    for name in names:
        bit = re.match(r"(\w+)\[(\d+)\]$", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        buses.setdefault(base, []).append(index)
    words = []
    for base, bits in buses.items():
        if bits == [None]:
            words.append(base)
        else:
            words.append(f"{base}[{len(bits)} bits]")
    return ", ".join(words)


print(f"ports: {netlist} has {len(ports)} port bits", flush=True)
for path in libraries:
    need(path)
    arcs = pin_arcs(path)
    absent = [port for port in ports if port not in arcs]
    without = [port for port in ports if port in arcs and not arcs[port]]
    clock_only = [port for port in ports if arcs.get(port) and
                  set(arcs[port]) <= {"min_clock_tree_path", "max_clock_tree_path"}]
    timed = len(ports) - len(absent) - len(without)
    print(f"ports: {os.path.basename(path)}: {timed} of {len(ports)} port bits have arcs, "
          f"{len(clock_only)} of them only clock insertion", flush=True)
    if absent:
        print(f"ports: {os.path.basename(path)}: {len(absent)} port bits missing: {grouped(absent)}", flush=True)
    if without:
        print(f"ports: {os.path.basename(path)}: {len(without)} port bits without arcs: {grouped(without)}",
              flush=True)
