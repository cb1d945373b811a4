#!/usr/bin/env python3
# Overflow of global-route congestion reports in 50 x 25 um bins (top trial 16 record)
#
# Usage: congestion_bins.py REPORT [REPORT ...]
# Reads the router's congestion reports (global_route -congestion_report_file)
# and prints, for each bin that overflows in any of them, the summed overflow
# of each report, then the total of each by direction.
import collections
import re
import sys

ENTRY = re.compile(r"violation type: (\w+) congestion\s*\n\s*srcs:[^\n]*\n\s*comment: capacity:\d+ usage:\d+ "
                   r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)")


def load(path):
    bins = collections.Counter()
    kinds = collections.Counter()
    text = open(path).read()
    entries = text.count("violation type:")
    found = 0
    for match in ENTRY.finditer(text):
        kind, overflow, x, y = match.group(1), int(match.group(2)), float(match.group(3)), float(match.group(4))
        bins[(int(x // 50), int(y // 25))] += overflow
        kinds[kind] += overflow
        found += 1
    if found != entries:
        sys.exit(f"congestion_bins: {path}: {entries - found} of {entries} entries not parsed")
    return bins, kinds


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: congestion_bins.py REPORT [REPORT ...]")
    loaded = [load(path) for path in sys.argv[1:]]
    keys = sorted({key for bins, _ in loaded for key in bins}, key=lambda key: (-key[1], key[0]))
    print("x (um)  y (um)  " + "  ".join(f"{i + 1:>8}" for i in range(len(loaded))))
    for x, y in keys:
        print(f"{x * 50:>6}  {y * 25:>6}  " + "  ".join(f"{bins.get((x, y), 0):>8}" for bins, _ in loaded))
    for kind in ("Horizontal", "Vertical"):
        print(f"{kind:<16}" + "  ".join(f"{kinds.get(kind, 0):>8}" for _, kinds in loaded))


main()
