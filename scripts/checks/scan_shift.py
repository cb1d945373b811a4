# Scan shift simulation

import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

COMPARED_BITS = 256
HISTORY = 8192
PARTITION = "wl_port"

parser = argparse.ArgumentParser()
parser.add_argument("top", help="module to shift: wl_port or wl_top")
parser.add_argument("netlists", nargs="+", help="netlists with scan stitched, the partition's first")
parser.add_argument("--out", default="build/checks/scan")
arguments = parser.parse_args()
out = os.path.join(arguments.out, arguments.top)
os.makedirs(out, exist_ok=True)


def fail(message):
    print(f"FAIL scan: {message}", flush=True)
    sys.exit(1)


for tool in ("yosys", "verilator"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")
for netlist in arguments.netlists:
    if not os.path.exists(netlist):
        fail(f"{netlist} does not exist")


# Read the netlists
# Each module keeps its instances as (cell, name, {pin: [bit nets]}), with
# a bus connection split into bits, most significant first.
def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def read_netlist(path):
    modules = {}
    text = open(path).read()
    for match in re.finditer(r"^module (\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        instances = []
        for statement in body.split(";"):
            found = re.match(r"\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not found or found.group(1) in ("input", "output", "wire", "inout", "assign"):
                continue
            pins = {pin: split_bits(net) for pin, net in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", found.group(3))}
            instances.append((found.group(1), found.group(2).strip(), pins))
        assigns = dict((left.strip(), right.strip()) for left, right in re.findall(r"assign\s+(.+?)\s*=\s*(.+?)\s*;", body))
        modules[name] = (instances, assigns)
    return modules


modules = {}
for netlist in arguments.netlists:
    print(f"scan: reading {netlist}", flush=True)
    modules.update(read_netlist(netlist))
if arguments.top not in modules:
    fail(f"no module {arguments.top} in {' '.join(arguments.netlists)}")


# Trace the chains of one module
# From each scan_in bit, follow buffers and inverters to exactly one scan
# input: a flop's SI, a partition's scan_in, or the module's scan_out.
# Every SDFH flop inverts, since it has only QN.
def trace_module(name, chain_traces):
    instances, assigns = modules[name]
    pins_of = {instance: pins for cell, instance, pins in instances}
    loads = {}
    for cell, instance, pins in instances:
        for pin, nets in pins.items():
            for bit, net in enumerate(reversed(nets)):
                loads.setdefault(net, []).append((cell, instance, pin, bit, pins))
    for left, right in assigns.items():
        loads.setdefault(right, []).append(("assign", left, "A", 0, {"Y": [left]}))

    def next_stop(net):
        stops = []
        frontier = [(net, 0)]
        while frontier:
            net, inversions = frontier.pop()
            if re.fullmatch(r"scan_out\[\d+\]", net):
                stops.append(("out", net, inversions))
            for cell, instance, pin, bit, pins in loads.get(net, []):
                if re.match(r"(BUF|HB|INV)", cell) and pin == "A" or cell == "assign":
                    frontier.append((pins["Y"][0], inversions + cell.startswith("INV")))
                elif cell.startswith("SDFH") and pin == "SI":
                    stops.append(("flop", instance, inversions))
                elif cell == PARTITION and pin == "scan_in":
                    stops.append(("partition", (instance, bit, pins), inversions))
        return stops

    chains = {}
    chain_count = len([net for net in loads if re.fullmatch(r"scan_in\[\d+\]", net)])
    for index in range(chain_count):
        net, flops, inversions, route = f"scan_in[{index}]", 0, 0, []
        while True:
            stops = next_stop(net)
            if len(stops) != 1:
                fail(f"{name} chain {index}: {len(stops)} scan loads after {flops} flops at net {net}")
            kind, where, inverted = stops[0]
            inversions += inverted
            if kind == "out":
                if where != f"scan_out[{index}]":
                    fail(f"{name} chain {index} ends at {where}")
                break
            if kind == "flop":
                flops += 1
                inversions += 1
                net = pins_of[where]["QN"][0]
            else:
                instance, bit, pins = where
                inner_flops, inner_inversions = chain_traces[bit]
                flops += inner_flops
                inversions += inner_inversions
                route.append(f"{instance} chain {bit}")
                net = list(reversed(pins["scan_out"]))[bit]
            if flops > HISTORY - COMPARED_BITS:
                fail(f"{name} chain {index} runs past {flops} flops")
        chains[index] = (flops, inversions)
        through = f", through {', '.join(route)}" if route else ""
        print(f"scan: {name} chain {index}: {flops} flops, {inversions} inversions{through}", flush=True)
    return chains


partition_chains = trace_module(PARTITION, {}) if PARTITION in modules and arguments.top != PARTITION else {}
chains = trace_module(arguments.top, partition_chains)
if not chains:
    fail(f"{arguments.top} has no scan_in ports")

# Write cell models from the kit's Liberty
# Yosys leaves out the clock gate, whose Liberty has a state table, so it
# gets a model of its own.
libraries = []
for pattern in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
    for flavor in ("LVT", "RVT", "SLVT"):
        found = glob.glob(f"{os.environ['FLOW_HOME']}/platforms/asap7/lib/NLDM/asap7sc7p5t_{pattern}_{flavor}_TT_nldm_*.lib*")
        for path in found:
            plain = os.path.join(out, os.path.basename(path).removesuffix(".gz"))
            if not os.path.exists(plain):
                opener = gzip.open if path.endswith(".gz") else open
                with opener(path, "rt") as source, open(plain, "w") as target:
                    target.write(source.read())
            libraries.append(plain)
if not libraries:
    fail("no ASAP7 Liberty files under $FLOW_HOME")
models = os.path.join(out, "cells.v")
script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
script += f"delete ICGx*\nwrite_verilog -noattr {models}\n"
with open(os.path.join(out, "cells.ys"), "w") as handle:
    handle.write(script)
print("scan: writing cell models with yosys", flush=True)
if subprocess.run(["yosys", "-q", "-l", os.path.join(out, "cells.log"), os.path.join(out, "cells.ys")]).returncode:
    fail(f"yosys could not read the Liberty files, see {out}/cells.log")

# Write the testbench
# Every clock port takes the shift clock. Each chain shifts a pseudo-random
# stream, and from the cycle its first bit reaches scan_out the stream must
# come out delayed by the chain's length and inverted by its parity.
text = "".join(open(netlist).read() for netlist in arguments.netlists)
body = re.search(rf"^module {arguments.top}\s*\(.*?^endmodule", text, re.S | re.M).group(0)
declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", body, re.M)
lengths = ", ".join(str(chains[index][0]) for index in sorted(chains))
parities = ", ".join(str(chains[index][1] % 2) for index in sorted(chains))
count = len(chains)
longest = max(flops for flops, _ in chains.values())
lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  logic clk = 0;"]
connections = []
for direction, width, port in declarations:
    lines.append(f"  logic {width or ''} {port};")
    connections.append(f".{port}({port})")
    if direction == "input" and port.startswith("clk"):
        lines.append(f"  assign {port} = clk;")
    elif direction == "input" and port == "scan_en":
        lines.append(f"  assign {port} = 1'b1;")
    elif direction == "input" and port != "scan_in":
        lines.append(f"  assign {port} = '0;")
lines += [
    f"  {arguments.top} dut ({', '.join(connections)});",
    f"  localparam int CHAINS = {count};",
    f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
    f"  localparam bit PARITY [CHAINS] = '{{{parities}}};",
    f"  bit history [CHAINS][{HISTORY}];",
    "  int errors [CHAINS];",
    "  int compared [CHAINS];",
    "  logic [31:0] lfsr [CHAINS];",
    "  int failed = 0;",
    "  always #5 clk = ~clk;",
    "  initial begin",
    "    for (int c = 0; c < CHAINS; c++) begin",
    "      lfsr[c] = 32'h1 + 32'h9e3779b9 * (c + 1);",
    "      errors[c] = 0;",
    "      compared[c] = 0;",
    "    end",
    f"    for (int t = 0; t < {longest + COMPARED_BITS}; t++) begin",
    "      @(negedge clk);",
    "      for (int c = 0; c < CHAINS; c++) begin",
    f"        if (t >= LENGTH[c] && compared[c] < {COMPARED_BITS}) begin",
    f"          compared[c]++;",
    f"          if (scan_out[c] !== (history[c][(t - LENGTH[c]) % {HISTORY}] ^ PARITY[c]))",
    "            errors[c]++;",
    "        end",
    "        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};",
    f"        history[c][t % {HISTORY}] = lfsr[c][0];",
    "        scan_in[c] = lfsr[c][0];",
    "      end",
    "    end",
    "    for (int c = 0; c < CHAINS; c++) begin",
    "      $display(\"chain %0d: %0d flops, parity %0d, %0d bits compared, %0d errors\", c, LENGTH[c], PARITY[c], compared[c], errors[c]);",
    f"      if (errors[c] != 0 || compared[c] != {COMPARED_BITS}) failed++;",
    "    end",
    "    $display(\"SHIFT %s\", failed ? \"FAIL\" : \"PASS\");",
    "    $finish;",
    "  end",
    "endmodule",
]
bench = os.path.join(out, "scan_shift_tb.sv")
with open(bench, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# Build and run
sources = [models, os.path.join(os.path.dirname(__file__), "scan_cells.v"), "tb/models/fakeram_256x128.sv"]
command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "-O1", "-CFLAGS", "-O0", "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "--top-module", "scan_shift_tb", "-Mdir", os.path.join(out, "obj")] \
    + sources + arguments.netlists + [bench]
print(f"scan: building {arguments.top} with verilator", flush=True)
if subprocess.run(command, stdout=open(os.path.join(out, "build.log"), "w"), stderr=subprocess.STDOUT).returncode:
    fail(f"verilator failed, see {out}/build.log")
print(f"scan: shifting {longest + COMPARED_BITS} cycles", flush=True)
run = subprocess.run([os.path.join(out, "obj", "Vscan_shift_tb")], capture_output=True, text=True)
print(run.stdout, end="", flush=True)
if run.returncode or "SHIFT PASS" not in run.stdout:
    fail(f"a chain did not flush its pattern ({count} chains)")
print(f"PASS scan: {count} chains of {arguments.top}, lengths {lengths}")
