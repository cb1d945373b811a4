# Written partition SDC with a tighter port clock

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
tight, count = re.subn(r"(create_clock -name clk_port -period) 1000\.0000", r"\1 900.0000", text)
if count != 1:
    sys.exit(f"handoff case: no clk_port period of 1000 ps in {source}")
open(target, "w").write(tight)
print(f"handoff case: wrote {target} with clk_port at 900 ps")
