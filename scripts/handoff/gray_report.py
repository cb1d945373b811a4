# Gray-bus report of the hand-off

import argparse
import csv
import re
import sys
import tomllib

CORNERS = ("slow", "fast")
PARTITIONS = [f"u_port{index}" for index in range(8)]
BUSES = ("lg_ob_wptr_gray", "lg_ob_rptr_gray", "lg_ib_wptr_gray", "lg_ib_rptr_gray", "timebase_gray")
WIDTHS = {"timebase_gray": 64}

# The limits file carries the delay bound (the longest set_max_delay) but no
# key for skew, so the skew bound is typed in from the requirements' Targets.
MAX_SKEW_PS = 150.0

parser = argparse.ArgumentParser()
parser.add_argument("--limits", required=True)
parser.add_argument("--slow", required=True)
parser.add_argument("--fast", required=True)
parser.add_argument("--csv", required=True)
parser.add_argument("--text", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL gray report: {message}")
    sys.exit(1)


# Read the delay limit
try:
    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)
    max_delay_ps = 1000.0 * float(limits["timing"]["max_delay_ns"])
except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
    fail(f"no [timing] max_delay_ns in {args.limits} ({error})")
print(f"gray report: limits {max_delay_ps:.0f} ps delay ({args.limits}), {MAX_SKEW_PS:.0f} ps skew")


# Read one corner's bit table
def read_bits(corner, path):
    header = {}
    bits = {}
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"{corner} corner: {error}")
    comments = [line for line in lines if line.startswith("#")]
    for line in comments:
        match = re.match(r"#\s*(\w+):\s*(.*)", line)
        if match:
            header[match.group(1)] = match.group(2)
    rows = list(csv.DictReader([line for line in lines if not line.startswith("#")], delimiter="\t"))
    for number, row in enumerate(rows, 1):
        try:
            row["launch_clock_ps"] = float(row["launch_clock_ps"])
            row["capture_clock_ps"] = float(row["capture_clock_ps"])
            row["arrival_ps"] = float(row["arrival_ps"])
            row["delay_ps"] = float(row["delay_ps"])
            for key in ("as_read_arrival_ps", "as_read_delay_ps"):
                row[key] = float(row[key]) if row.get(key) else None
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: row {number} cannot be read: {row}")
        bits.setdefault(row["bus"], []).append(row)
    print(f"gray report: {corner} corner, {len(rows)} bits from {path}")
    return header, bits


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def side_of(pin, partition):
    return partition if pin.startswith(partition + "/") else "top"


# Name a set of registers, folding the bit index into a range
def fold(names):
    groups = {}
    for name in names:
        match = re.match(r"(.*)\[(\d+)\](.*)$", name)
        if match:
            key = (match.group(1), match.group(3))
            groups.setdefault(key, []).append(int(match.group(2)))
        else:
            groups.setdefault((name, None), [])
    parts = []
    for (stem, tail), indices in sorted(groups.items(), key=lambda item: -max(item[1], default=0)):
        if tail is None:
            parts.append(stem)
            continue
        indices = sorted(set(indices), reverse=True)
        if indices == list(range(indices[0], indices[-1] - 1, -1)) and len(indices) > 1:
            span = f"{indices[0]}:{indices[-1]}"
        else:
            span = ",".join(str(index) for index in indices)
        parts.append(f"{stem}[{span}]{tail}")
    return " ".join(parts)


# Measure every bus at one corner
def measure(corner, bits):
    results = {}
    for partition in PARTITIONS:
        for bus in BUSES:
            name = f"{partition}/{bus}"
            rows = sorted(bits.get(name, []), key=lambda row: bit_index(row["bit"]))
            width = WIDTHS.get(bus, 4)
            if [bit_index(row["bit"]) for row in rows] != list(range(width)):
                fail(f"{corner} corner: {name} has bits {[bit_index(row['bit']) for row in rows]}, not 0 to {width - 1}")
            delays = [row["delay_ps"] for row in rows]
            arrivals = [row["arrival_ps"] for row in rows]
            worst = max(rows, key=lambda row: row["delay_ps"])
            delay = worst["delay_ps"]
            skew = max(delays) - min(delays)
            misses = []
            if delay > max_delay_ps:
                misses.append("delay")
            if skew > MAX_SKEW_PS:
                misses.append("skew")
            as_read = [row for row in rows if row["as_read_delay_ps"] is not None]
            if len(as_read) == len(rows):
                as_read_delay = max(row["as_read_delay_ps"] for row in rows)
                as_read_spread = max(row["as_read_arrival_ps"] for row in rows) - \
                    min(row["as_read_arrival_ps"] for row in rows)
            else:
                as_read_delay = as_read_spread = None
            results[name] = {
                "as_read_delay": as_read_delay,
                "as_read_spread": as_read_spread,
                "bits": len(rows),
                "direction": "into partition" if rows[0]["direction"] == "input" else "out of partition",
                "launch_side": side_of(rows[0]["launch_pin"], partition),
                "capture_side": side_of(rows[0]["capture_pin"], partition),
                "launch_clock": "/".join(sorted({row["launch_clock"] for row in rows})),
                "capture_clock": "/".join(sorted({row["capture_clock"] for row in rows})),
                "launch": fold(instance_of(row["launch_pin"]) for row in rows),
                "capture": fold(instance_of(row["capture_pin"]) for row in rows),
                "delay": delay,
                "skew": skew,
                "spread": max(arrivals) - min(arrivals),
                "worst_bit": worst["bit"],
                "verdict": "pass" if not misses else "MISS " + "+".join(misses),
            }
    return results


headers = {}
measured = {}
for corner, path in zip(CORNERS, (args.slow, args.fast)):
    headers[corner], bits = read_bits(corner, path)
    unknown = sorted(set(bits) - {f"{partition}/{bus}" for partition in PARTITIONS for bus in BUSES})
    if unknown:
        fail(f"{corner} corner: unexpected buses {', '.join(unknown)}")
    measured[corner] = measure(corner, bits)
    if len(measured[corner]) != 40:
        fail(f"{corner} corner: {len(measured[corner])} buses measured, not 40")

# Hold both corners to the same registers
for name, slow in measured["slow"].items():
    fast = measured["fast"][name]
    for key in ("launch", "capture", "launch_clock", "capture_clock", "direction"):
        if slow[key] != fast[key]:
            fail(f"{name}: {key} differs between the corners ({slow[key]} against {fast[key]})")

# Write the table
names = list(measured["slow"])
fields = ["bus", "bits", "direction", "launch_side", "launch_clock", "launch_registers",
          "capture_side", "capture_clock", "capture_registers"]
for corner in CORNERS:
    fields += [f"{corner}_delay_ps", f"{corner}_skew_ps", f"{corner}_arrival_spread_ps",
               f"{corner}_worst_bit", f"{corner}_verdict"]
with open(args.csv, "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(fields)
    for name in names:
        slow = measured["slow"][name]
        row = [name, slow["bits"], slow["direction"], slow["launch_side"], slow["launch_clock"], slow["launch"],
               slow["capture_side"], slow["capture_clock"], slow["capture"]]
        for corner in CORNERS:
            result = measured[corner][name]
            row += [f"{result['delay']:.1f}", f"{result['skew']:.1f}", f"{result['spread']:.1f}",
                    result["worst_bit"], result["verdict"]]
        writer.writerow(row)

# Count the buses that pass both limits
passing = {corner: sum(result["verdict"] == "pass" for result in measured[corner].values()) for corner in CORNERS}
misses = [(corner, name, result) for corner in CORNERS for name, result in measured[corner].items()
          if result["verdict"] != "pass"]
summary = ", ".join(f"{passing[corner]} of 40 at the {corner} corner" for corner in CORNERS)
summary_line = f"gray report: buses within both limits: {summary}"
if misses:
    listed = "; ".join(f"{name} at {corner} ({result['verdict'][5:]}, {result['delay']:.1f} ps delay, "
                       f"{result['skew']:.1f} ps skew)" for corner, name, result in misses)
    miss_line = f"gray report: {len(misses)} misses of the limits: {listed}"
else:
    miss_line = "gray report: 0 misses of the limits"

# Write the text report
lines = [
    "Wavellite-NIR Gray-bus report",
    "",
    "Written by scripts/handoff/gray_report.py (make gray-report) from the bit tables that",
    "scripts/handoff/gray_report.tcl times in one sta session a corner, on the flat design of",
    "both routed levels, with propagated clocks and the constraints' 5% late derate.",
    "",
]
for corner in CORNERS:
    lines.append(f"{corner} corner views: {headers[corner].get('views', 'not recorded')}")
lines += [
    "",
    f"Limits: datapath delay {max_delay_ps:.0f} ps (the specification's [timing] max_delay_ns in",
    f"{args.limits}), bit-to-bit skew {MAX_SKEW_PS:.0f} ps (Wavellite-NIR partition hand-off, Targets;",
    "Wavellite-NIR architecture, Crossings; Wavellite-NIR specification, Crossings).",
    "A bit's delay runs from its launch register's clock pin to the D pin of the first synchronizer",
    "stage, late arrivals, clock insertion excluded. A bus's delay is that of its slowest bit (the",
    "worst bit), its skew the spread of its bits' delays. The arrival spread also counts the launch",
    "clock's latency at each bit's register, as make check-gray reads skew, and is not judged here.",
    "",
]
for corner in CORNERS:
    lines.append(f"{corner.capitalize()} corner")
    lines.append(f"{'bus':<26} {'bits':>4}  {'launch':<9} {'delay ps':>9} {'skew ps':>8} {'spread ps':>10}  "
                 f"{'worst bit':<28} verdict")
    for name in names:
        result = measured[corner][name]
        lines.append(f"{name:<26} {result['bits']:>4}  {result['launch_clock']:<9} {result['delay']:>9.1f} "
                     f"{result['skew']:>8.1f} {result['spread']:>10.1f}  {result['worst_bit']:<28} {result['verdict']}")
    lines.append(f"{corner}: {passing[corner]} of 40 buses within both limits")
    lines.append("")
lines += [
    "Against make check-gray (slow corner)",
    "make check-gray reads each level's SPEF apart, which leaves out the wire beyond the partition pin",
    "on every bit. The script times the bits that way first, which gives the delay and the arrival",
    "spread of check-gray (as read), and then with the bus nets joined across the pins (stitched).",
    f"{'bus':<26} {'delay as read':>13} {'stitched':>9} {'spread as read':>15} {'stitched':>9} {'skew':>7}",
]
for name in names:
    result = measured["slow"][name]
    def shown(value):
        return f"{value:.1f}" if value is not None else "untraced"
    lines.append(f"{name:<26} {shown(result['as_read_delay']):>13} {result['delay']:>9.1f} "
                 f"{shown(result['as_read_spread']):>15} {result['spread']:>9.1f} {result['skew']:>7.1f}")
lines.append("")
lines.append("Launch and capture registers (the same at both corners)")
for name in names:
    result = measured["slow"][name]
    lines.append(f"{name} ({result['direction']})")
    lines.append(f"  launch, {result['launch_side']}, {result['launch_clock']}: {result['launch']}")
    lines.append(f"  capture, {result['capture_side']}, {result['capture_clock']}: {result['capture']}")
lines += ["", summary_line, miss_line]
with open(args.text, "w") as file:
    file.write("\n".join(lines) + "\n")

# Report
for corner, name, result in misses:
    print(f"MISS {corner} {name}: {result['verdict'][5:]}, delay {result['delay']:.1f} ps, skew {result['skew']:.1f} ps")
print(summary_line)
print(miss_line)
print(f"gray report: written {args.csv} and {args.text}")
