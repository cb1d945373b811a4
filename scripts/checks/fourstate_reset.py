# Four-state reset simulation

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

CONTROL = re.compile(r"port\d_throttle|port\d_rp_push|axi_\w+valid|axi_\w+ready|axi_wlast|apb_pready|apb_pslverr")
MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"]

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/wl_top.json")
parser.add_argument("--replace", action="append", default=[], help="FILE=STAND_IN, to swap one RTL file")
parser.add_argument("--out", default="build/checks/fourstate")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)


def fail(message):
    print(f"FAIL fourstate: {message}", flush=True)
    sys.exit(1)


if shutil.which("iverilog") is None or shutil.which("vvp") is None:
    fail("Icarus Verilog is not installed")
design = json.load(open(arguments.design))
files = list(design["files"])
for replacement in arguments.replace:
    original, stand_in = replacement.split("=")
    if original not in files:
        fail(f"{original} is not among the RTL files")
    files[files.index(original)] = stand_in
    print(f"fourstate: {original} replaced by {stand_in}", flush=True)
for path in files + MODELS:
    if not os.path.exists(path):
        fail(f"{path} does not exist")

# Read the top's ports
top = design["top"]
source = open(next(path for path in files if path.endswith(f"/{top}.sv"))).read()
header = re.search(rf"module {top}\s*\((.*?)\);", source, re.S).group(1)
ports = re.findall(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header)
clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
controls = [name for direction, _, name in ports if direction == "output" and CONTROL.fullmatch(name)]
if not controls:
    fail(f"no control outputs found on {top}")
slowest = max(clocks.values())

# Write the testbench
# Flops start at X. Every reset is asserted from time zero for 20 cycles of
# the slowest clock, and the outputs are sampled late in reset and again
# 2 us after every reset is released.
lines = ["`timescale 1ns/1ps", "module fourstate_tb;"]
for direction, width, name in ports:
    lines.append(f"  logic {width or ''} {name};")
for name, period in clocks.items():
    lines.append(f"  initial {name} = 0;")
    lines.append(f"  always #{period / 2:.4f} {name} = ~{name};")
lines.append("  initial begin")
for direction, width, name in ports:
    if direction == "input" and name not in clocks:
        lines.append(f"    {name} = '0;")
lines.append(f"  end")
lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
lines.append("  int unknown = 0;")
lines.append("  task automatic sample(input string phase);")
for name in controls:
    lines.append(f"    $display(\"%-10s %-20s %b\", phase, \"{name}\", {name});")
    lines.append(f"    if ($isunknown({name})) unknown++;")
lines.append("  endtask")
lines.append("  initial begin")
lines.append(f"    #{20 * slowest};")
lines.append("    sample(\"in reset\");")
for name in resets:
    lines.append(f"    {name} = 1;")
lines.append("    #2000;")
lines.append("    sample(\"after\");")
lines.append("    $display(\"FOURSTATE %0d unknown\", unknown);")
lines.append("    $finish;")
lines.append("  end")
lines.append("endmodule")
bench = os.path.join(arguments.out, "fourstate_tb.sv")
with open(bench, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# Build and run
binary = os.path.join(arguments.out, "fourstate.vvp")
print(f"fourstate: compiling {len(files)} RTL files with iverilog", flush=True)
build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "fourstate_tb"] + MODELS + files + [bench],
                       capture_output=True, text=True)
if build.returncode:
    print("".join(line + "\n" for line in (build.stdout + build.stderr).splitlines() if ": error" in line or "error(s)" in line), end="")
    fail("iverilog could not compile the RTL")
print(f"fourstate: simulating {len(resets)} resets, {len(controls)} control outputs", flush=True)
run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
print(run.stdout, end="", flush=True)
result = re.search(r"FOURSTATE (\d+) unknown", run.stdout)
if run.returncode or result is None:
    fail("the simulation did not finish")
if int(result.group(1)):
    fail(f"{result.group(1)} samples of control outputs are X or Z")
print(f"PASS fourstate: {len(controls)} control outputs known in and after reset")
