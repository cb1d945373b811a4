# Partition netlist with one scan enable tied low

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Tie SE of the hundredth scan flop low, as a flop left off scan_en would be,
# so that it captures D while the chain shifts
flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\(.*?\);", text, re.S))
flop = flops[99]
statement = flop.group(0).replace(".SE(scan_en)", ".SE(1'b0)")
text = text[:flop.start()] + statement + text[flop.end():]

open(target, "w").write(text)
print(f"case: SE of {flop.group(1)} tied low in {target}")
