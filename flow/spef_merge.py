# Replace the parasitics of some nets in a SPEF file by those of another

import sys


def sections(path):
    """The header and each net's section, keyed by net name."""
    header = []
    nets = {}
    order = []
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                current = line.split()[1]
                nets[current] = [line]
                order.append(current)
            elif current is not None:
                nets[current].append(line)
                if line.startswith("*END"):
                    current = None
            else:
                header.append(line)
    return header, nets, order


full_path, alone_path, out_path = sys.argv[1:4]
header, full, order = sections(full_path)
_, alone, _ = sections(alone_path)
replaced = 0
with open(out_path, "w") as out:
    out.writelines(header)
    for name in order:
        if name in alone:
            out.writelines(alone[name])
            replaced += 1
        else:
            out.writelines(full[name])
missing = len(set(alone) - set(full))
print(f"spef_merge: {replaced} of {len(order)} nets from {alone_path}, {missing} of its nets not in {full_path}")
if missing:
    sys.exit(1)
