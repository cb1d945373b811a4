# Four-state reset simulation

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

CONTROL = re.compile(r"port\d_throttle|port\d_rp_push|axi_\w+valid|axi_\w+ready|axi_wlast|apb_pready|apb_pslverr")
DATA = re.compile(r"port\d_ev_(data|irq|pins)|mesh_in|axi_(rdata|rresp|rlast|bresp)|apb_(paddr|pwdata|pwrite)|scan_in")
MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"]
MODEL_CELLS = [os.path.basename(path).removesuffix(".sv") for path in MODELS]
RESET_CYCLES = 20
WINDOW_NS = 2000

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/wl_top.json")
parser.add_argument("--replace", action="append", default=[], help="FILE=STAND_IN, to swap one RTL file")
parser.add_argument("--out", default="build/checks/fourstate")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)


def fail(message):
    print(f"FAIL fourstate: {message}", flush=True)
    sys.exit(1)


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode:
        print("".join(line + "\n" for line in open(log).read().splitlines() if "ERROR" in line or "error:" in line), end="")
        fail(f"yosys stopped, see {log}")


def cell_bits(path):
    bits = {}
    for number, kind, width in re.findall(r"^\s+(\d+)\s+(\$?\w+?)(?:_(\d+))?\s*$", open(path).read(), re.M):
        if re.search(r"dff|latch", kind) or kind in MODEL_CELLS:
            bits[kind] = bits.get(kind, 0) + int(number) * int(width or 1)
    return bits


for tool in ["yosys", "iverilog", "vvp"]:
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")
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

# Declare the models as black boxes
stubs = os.path.join(arguments.out, "model_stubs.sv")
with open(stubs, "w") as handle:
    for path in MODELS:
        module = re.search(r"module\s+\w+\s*\(.*?\);", open(path).read(), re.S).group(0)
        handle.write(f"(* blackbox *)\n{module}\nendmodule\n\n")

# Translate the RTL to plain Verilog
# Icarus cannot elaborate a variable index into a packed array inside a
# loop, so Yosys writes the RTL back at word level, without technology
# mapping. pmuxtree turns each case into a chain of muxes, so that an unknown
# select stays unknown, and bwmuxmap writes the $bwmux cells, which Icarus
# lacks, as AND-OR. The hierarchy is kept because Icarus takes about 90 s to
# generate code for the flattened top and 3 s for its instances.
netlist = os.path.join(arguments.out, f"{top}.v")
print(f"fourstate: translating {len(files)} RTL files with yosys", flush=True)
yosys(f"read_slang --threads 1 --keep-hierarchy --top {top} {stubs} {' '.join(files)}; "
      f"hierarchy -top {top}; proc; pmuxtree; bwmuxmap; opt_clean; "
      f"write_verilog -noattr {netlist}; "
      f"flatten; opt_dff -nodffe; tee -q -o {arguments.out}/rtl_cells.txt stat -width",
      os.path.join(arguments.out, "translate.log"))

# Check that every flop keeps its reset
# opt_dff folds each reset or clear mux into its flop, in the elaborated RTL
# and in the netlist read back, and the two must agree bit for bit. The
# models must be instantiated as often in both.
yosys(f"read_verilog -sv {stubs}; read_verilog -sv {netlist}; hierarchy -top {top}; proc; "
      f"flatten; opt_dff -nodffe; tee -q -o {arguments.out}/netlist_cells.txt stat -width",
      os.path.join(arguments.out, "readback.log"))
rtl_cells = cell_bits(f"{arguments.out}/rtl_cells.txt")
netlist_cells = cell_bits(f"{arguments.out}/netlist_cells.txt")
print(f"{'flop bits, models':<20} {'RTL':>7} {'netlist':>7}")
for kind in sorted(set(rtl_cells) | set(netlist_cells)):
    print(f"{kind:<20} {rtl_cells.get(kind, 0):>7} {netlist_cells.get(kind, 0):>7}")
if not all(rtl_cells.get(model) for model in MODEL_CELLS) or rtl_cells != netlist_cells:
    fail("the netlist does not keep the RTL's flops, resets and models")

# Write the testbench
# Flops start at X. Data inputs are held at X, and every valid, ready,
# select, enable and start at 0. Every reset is asserted from time zero for
# 20 cycles of the slowest clock. The control outputs are sampled at every
# falling edge of clk_log until WINDOW_NS after the release.
reset_ns = RESET_CYCLES * max(clocks.values())
lines = ["`timescale 1ns/100fs", "module fourstate_tb;"]
for direction, width, name in ports:
    lines.append(f"  logic {width or ''} {name};")
for name, period in clocks.items():
    lines.append(f"  initial {name} = 0;")
    lines.append(f"  always #{period / 2:.4f} {name} = ~{name};")
lines.append("  initial begin")
for direction, width, name in ports:
    if direction == "input" and name not in clocks:
        lines.append(f"    {name} = '{'x' if DATA.fullmatch(name) else '0'};")
lines.append("  end")
lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
lines.append("  integer cycle = 0;")
lines.append("  integer release_cycle = 0;")
for array in ["samples", "first_unknown", "last_unknown"]:
    lines.append(f"  integer {array} [{len(controls)}];")
    lines.append(f"  initial foreach ({array}[index]) {array}[index] = 0;")
lines.append("  always @(negedge clk_log) begin")
lines.append("    cycle++;")
for index, name in enumerate(controls):
    lines.append(f"    if ($isunknown({name})) begin")
    lines.append(f"      if (!samples[{index}]) first_unknown[{index}] = cycle;")
    lines.append(f"      last_unknown[{index}] = cycle;")
    lines.append(f"      samples[{index}]++;")
    lines.append("    end")
lines.append("  end")
lines.append("  initial begin")
lines.append(f"    #{reset_ns};")
lines.append("    release_cycle = cycle;")
for name in controls:
    lines.append(f"    $display(\"RESET {name} %b\", {name});")
for name in resets:
    lines.append(f"    {name} = 1;")
lines.append(f"    #{WINDOW_NS};")
for index, name in enumerate(controls):
    lines.append(f"    $display(\"SAMPLE {name} %b %0d %0d %0d\", {name}, samples[{index}], "
                 f"first_unknown[{index}], last_unknown[{index}]);")
lines.append("    $display(\"CYCLES %0d %0d\", release_cycle, cycle);")
lines.append("    $finish;")
lines.append("  end")
lines.append("endmodule")
bench = os.path.join(arguments.out, "fourstate_tb.sv")
with open(bench, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# Build and run
binary = os.path.join(arguments.out, "fourstate.vvp")
print("fourstate: compiling the netlist with iverilog", flush=True)
build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "fourstate_tb"] + MODELS + [netlist, bench],
                       capture_output=True, text=True)
if build.returncode:
    print("".join(line + "\n" for line in (build.stdout + build.stderr).splitlines() if "error" in line), end="")
    fail("iverilog could not compile the netlist")
print(f"fourstate: simulating {len(resets)} resets and {len(controls)} control outputs, "
      f"{reset_ns:.0f} ns in reset and {WINDOW_NS} ns after", flush=True)
start = time.monotonic()
run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
print(f"fourstate: simulated in {time.monotonic() - start:.0f} s", flush=True)
with open(os.path.join(arguments.out, "simulation.log"), "w") as handle:
    handle.write(run.stdout + run.stderr)
for line in run.stdout.splitlines():
    if not re.match(r"SAMPLE |RESET |CYCLES |.*\$finish called", line):
        print(f"fourstate: simulation says {line}", flush=True)
cycles = re.search(r"^CYCLES (\d+) (\d+)$", run.stdout, re.M)
samples = re.findall(r"^SAMPLE (\w+) (\S+) (\d+) (\d+) (\d+)$", run.stdout, re.M)
if run.returncode or cycles is None or len(samples) != len(controls):
    print(run.stdout[-2000:] + run.stderr[-2000:], end="")
    fail("the simulation did not finish")
release_cycle, last_cycle = int(cycles.group(1)), int(cycles.group(2))
in_reset = dict(re.findall(r"^RESET (\w+) (\S+)$", run.stdout, re.M))

# Judge every output from the last cycle in reset
# Cycles count the falling edges of clk_log from time zero.
print(f"{'output':<16} {'in reset':<8} {'after':<8} {'X/Z samples':>11} {'first':>6} {'last':>6}")
unknown = []
known_from = 1
for name, value, count, first, last in samples:
    count, first, last = int(count), int(first), int(last)
    if count:
        known_from = max(known_from, last + 1)
    if count and last >= release_cycle:
        unknown.append(name)
    print(f"{name:<16} {in_reset.get(name, '?'):<8} {value:<8} {count:>11} "
          f"{first if count else '-':>6} {last if count else '-':>6}")
print(f"fourstate: {len(controls)} control outputs sampled at clk_log cycles 1 to {last_cycle}, "
      f"the reset released after cycle {release_cycle}", flush=True)
if unknown:
    fail(f"{len(unknown)} of {len(controls)} control outputs are X or Z after reset: {' '.join(unknown)}")
print(f"PASS fourstate: 0 of {len(controls)} control outputs X or Z after reset, "
      f"every one known from clk_log cycle {known_from} of {release_cycle} in reset")
