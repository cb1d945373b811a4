#!/usr/bin/env python3
# Wire RC correlation tables and fits

import csv
import math
import re
import statistics
import sys
from collections import defaultdict

PATH_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((.+)\)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack\s")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6"]
# Flow's estimate values (platform setRC.tcl), kohm/um and fF/um
FLOW_SIGNAL = (3.23151e-02, 1.73323e-01)
FLOW_VIA_OHMS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2}


def fail(message):
    print(f"rc_correlation: {message}", file=sys.stderr)
    sys.exit(1)


def tcl_word(text):
    if "{" in text or "}" in text:
        fail(f"name with a brace: {text}")
    return "{" + text + "}"


# Pick the worst paths and write each one's pins and edges
def paths(report, count, out):
    found = []
    points = None
    with open(report) as lines:
        for line in lines:
            if line.startswith("Startpoint:"):
                points = []
                continue
            if points is None:
                continue
            match = PATH_LINE.match(line)
            if match and "data arrival time" not in line:
                edge = "rise" if match.group(3) == "^" else "fall"
                if not points or points[-1][0] != match.group(4):
                    points.append((match.group(4), edge))
                continue
            if "data arrival time" in line and points:
                arrival_points = points
                points = []
                continue
            slack = SLACK_LINE.match(line)
            if slack:
                found.append((float(slack.group(1)), arrival_points))
                points = None
    if not found:
        fail(f"no paths read from {report}")
    found.sort(key=lambda item: item[0])
    chosen = found[:count]
    with open(out, "w") as tcl:
        tcl.write("set paths {\n")
        for slack, pins in chosen:
            words = " ".join("{" + tcl_word(pin) + " " + edge + "}" for pin, edge in pins)
            tcl.write(f"  {{{words}}}\n")
        tcl.write("}\n")
    print(f"rc_correlation: {len(chosen)} of {len(found)} paths, slack {chosen[0][0]:.1f} to {chosen[-1][0]:.1f} ps")


POINT_LINE = re.compile(r"^\s*((?:-?[\d.]+\s+)+)([\^v])\s+(\S+)\s+\((.+)\)\s*$")


# Read the path reports, launch side and capture clock side
def read_checks(path):
    checks = []
    check = None
    side = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            check = {"startpoint": line.split()[1], "source_path": [], "target_clock_path": []}
            checks.append(check)
            side = check["source_path"]
            continue
        if check is None:
            continue
        if "data arrival time" in line:
            side = check["target_clock_path"]
            continue
        if "data required time" in line or "slack (" in line:
            side = None
            continue
        match = POINT_LINE.match(line) if side is not None else None
        if match:
            numbers = match.group(1).split()
            pin = match.group(3)
            point = {
                "pin": pin, "cell": match.group(4),
                "instance": pin.rsplit("/", 1)[0] if "/" in pin else "",
                "arrival": float(numbers[-1]) * 1e-12,
            }
            if len(numbers) == 5:
                point["capacitance"] = float(numbers[1]) * 1e-15
            side.append(point)
    if not checks:
        fail(f"no paths read from {path}")
    pin_nets = {}
    folder = path.rsplit("/", 1)[0]
    try:
        for line in open(f"{folder}/pin_nets.txt"):
            pin, net = line.rstrip("\n").split("\t")
            pin_nets[pin] = net
    except FileNotFoundError:
        pass
    for check in checks:
        for side_name in ("source_path", "target_clock_path"):
            for point in check[side_name]:
                point["net"] = pin_nets.get(point["pin"])
    return checks


# Split a path into stages from driver to load pin
def stages(check):
    result = []
    start = check["startpoint"]
    source = check.get("source_path", [])
    start_instance = start.rsplit("/", 1)[0] if "/" in start else ""
    if not start_instance and any(point["instance"] == start for point in source):
        start_instance = start
    clock_end = 0
    if start_instance:
        for index, point in enumerate(source):
            if point["instance"] == start_instance:
                clock_end = index
                break
    for name, points, last_clock in (("source", source, clock_end), ("target", check.get("target_clock_path", []), None)):
        for index in range(len(points) - 1):
            driver = points[index]
            load = points[index + 1]
            if "capacitance" not in driver or load.get("net") is None:
                continue
            role = "clock" if last_clock is None or index + 1 <= last_clock else "data"
            cell_delay = math.nan
            if index > 0 and points[index - 1]["instance"] == driver["instance"] and driver["instance"]:
                cell_delay = (driver["arrival"] - points[index - 1]["arrival"]) * 1e12
            result.append({
                "net": load["net"],
                "driver": driver["pin"],
                "driver_cell": driver["cell"],
                "driver_kind": "port" if not driver["instance"] else "cell",
                "load": load["pin"],
                "role": role,
                "side": name,
                "cell_delay_ps": cell_delay,
                "wire_delay_ps": (load["arrival"] - driver["arrival"]) * 1e12,
                "total_cap_ff": driver["capacitance"] * 1e15,
            })
    return result


def load_pins(values, out):
    names = []
    for check in read_checks(values):
        for side_name in ("source_path", "target_clock_path"):
            for point in check[side_name][1:]:
                if "capacitance" not in point and point["pin"] not in names:
                    names.append(point["pin"])
    with open(out, "w") as tcl:
        tcl.write("set load_pins {\n")
        for name in names:
            tcl.write(f"  {tcl_word(name)}\n")
        tcl.write("}\n")
    print(f"rc_correlation: {len(names)} load pins")


def nets(values, out):
    checks = read_checks(values)
    names = []
    for check in checks:
        for stage in stages(check):
            if stage["net"] not in names:
                names.append(stage["net"])
    with open(out, "w") as tcl:
        tcl.write("set nets {\n")
        for name in names:
            tcl.write(f"  {tcl_word(name)}\n")
        tcl.write("}\n")
    print(f"rc_correlation: {len(checks)} paths, {len(names)} nets")


def read_tcl_list(path):
    return re.findall(r"^\s+\{(.+)\}\s*$", open(path).read(), re.M)


# Measure each net's routed length per layer and its vias (under openroad -python)
def lengths(database, net_list, out):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    decoder_ops = odb.dbWireDecoder
    rows = []
    for name in read_tcl_list(net_list):
        net = block.findNet(name)
        if net is None:
            net = block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
        if net is None:
            fail(f"net {name} not in {database}")
        per_layer = defaultdict(int)
        vias = defaultdict(int)
        wire = net.getWire()
        total = 0
        if wire is not None:
            total = wire.getLength()
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            layer = None
            previous = None
            while True:
                op = decoder.next()
                if op == decoder_ops.END_DECODE:
                    break
                if op in (decoder_ops.PATH, decoder_ops.JUNCTION, decoder_ops.SHORT, decoder_ops.VWIRE):
                    layer = decoder.getLayer().getName()
                    previous = None
                elif op in (decoder_ops.POINT, decoder_ops.POINT_EXT):
                    point = decoder.getPoint()
                    if previous is not None:
                        per_layer[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = point[:2]
                elif op == decoder_ops.TECH_VIA:
                    via = decoder.getTechVia()
                    vias[via.getBottomLayer().getName().replace("M", "V")] += 1
                    layer = decoder.getLayer().getName()
                elif op == decoder_ops.VIA:
                    via = decoder.getVia()
                    vias[via.getBottomLayer().getName().replace("M", "V")] += 1
                    layer = decoder.getLayer().getName()
        unit = block.getDbUnitsPerMicron()
        row = {"net": name, "routed_um": total / unit, "decoded_um": sum(per_layer.values()) / unit}
        for layer_name in LAYERS:
            row[f"{layer_name}_um"] = per_layer.get(layer_name, 0) / unit
        for via_name in VIAS:
            row[f"{via_name}_count"] = vias.get(via_name, 0)
        rows.append(row)
    write_csv(out, rows)
    short = [row for row in rows if abs(row["routed_um"] - row["decoded_um"]) > 0.05 * max(row["routed_um"], 1.0)]
    print(f"rc_correlation: {len(rows)} nets, {len(short)} with decoded length off the wire's by over 5%")


# Read each net's wire capacitance and total resistance from the SPEF
def spef(spef_path, net_list, out):
    wanted = set(read_tcl_list(net_list))
    ids = {}
    rows = {}
    section = None
    current = None
    cap_unit = res_unit = None
    with open(spef_path) as lines:
        for line in lines:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    name = parts[1].replace("\\", "")
                    if name in wanted:
                        ids[parts[0]] = name
                elif parts and not parts[0][1:].isdigit():
                    section = None
            if line.startswith("*D_NET"):
                section = None
                parts = line.split()
                name = ids.get(parts[1], parts[1].replace("\\", ""))
                current = None
                if name in wanted:
                    current = {"net": name, "spef_wire_cap_ff": float(parts[2]) * cap_unit, "spef_res_ohm": 0.0, "spef_resistors": 0}
                    rows[name] = current
            elif current is not None:
                if line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*CAP") or line.startswith("*CONN"):
                    section = "other"
                elif line.startswith("*END"):
                    current = None
                    section = None
                elif section == "res":
                    parts = line.split()
                    if len(parts) >= 4:
                        current["spef_res_ohm"] += float(parts[3]) * res_unit
                        current["spef_resistors"] += 1
    missing = wanted - set(rows)
    if missing:
        fail(f"{len(missing)} nets not in {spef_path}, such as {sorted(missing)[0]}")
    write_csv(out, list(rows.values()))
    print(f"rc_correlation: {len(rows)} nets read from {spef_path}")


NET_HEADER = re.compile(r"^Net (\S+)")
WIRE_CAP = re.compile(r"^\s*Wire capacitance:\s*([\d.]+)(?:-([\d.]+))?")
PIN_CAP = re.compile(r"^\s*Pin capacitance:\s*([\d.]+)(?:-([\d.]+))?")


def read_net_report(path):
    result = {}
    name = None
    for line in open(path):
        match = NET_HEADER.match(line)
        if match:
            name = match.group(1)
            result[name] = {}
            continue
        match = WIRE_CAP.match(line)
        if match and name:
            result[name]["wire_cap_ff"] = float(match.group(2) or match.group(1))
        match = PIN_CAP.match(line)
        if match and name:
            result[name]["pin_cap_ff"] = float(match.group(2) or match.group(1))
    return result


def write_csv(path, rows):
    if not rows:
        fail(f"nothing to write to {path}")
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)


def read_csv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle))


# Join every source into one row per driver and load pin
def table(folder, level, tags, out):
    lengths_by_net = {row["net"]: row for row in read_csv(f"{folder}/lengths.csv")}
    spef_by_net = {row["net"]: row for row in read_csv(f"{folder}/spef_nets.csv")}
    by_tag = {}
    for tag in tags:
        stage_rows = {}
        for check in read_checks(f"{folder}/paths_{tag}.rpt"):
            for stage in stages(check):
                stage_rows.setdefault((stage["driver"], stage["load"]), stage)
        by_tag[tag] = (stage_rows, read_net_report(f"{folder}/nets_{tag}.rpt"))
    reference, _ = by_tag["spef"]
    rows = []
    for key, stage in reference.items():
        net = stage["net"]
        length = lengths_by_net[net]
        row = {
            "level": level, "net": net, "driver": stage["driver"], "driver_cell": stage["driver_cell"],
            "driver_kind": stage["driver_kind"], "load": stage["load"], "role": stage["role"],
            "routed_um": f"{float(length['routed_um']):.2f}",
        }
        for layer_name in LAYERS:
            row[f"{layer_name}_um"] = f"{float(length[f'{layer_name}_um']):.2f}"
        for via_name in VIAS:
            row[f"{via_name}_count"] = length[f"{via_name}_count"]
        row["extracted_res_ohm"] = f"{float(spef_by_net[net]['spef_res_ohm']):.1f}"
        row["extracted_wire_cap_ff"] = f"{float(spef_by_net[net]['spef_wire_cap_ff']):.4f}"
        for tag in tags:
            stage_rows, net_report = by_tag[tag]
            other = stage_rows.get(key)
            nets_info = net_report.get(net, {})
            if other is None:
                fail(f"{tag}: no stage {key[0]} to {key[1]}")
            row[f"{tag}_cell_ps"] = f"{other['cell_delay_ps']:.2f}"
            row[f"{tag}_wire_ps"] = f"{other['wire_delay_ps']:.3f}"
            row[f"{tag}_total_cap_ff"] = f"{other['total_cap_ff']:.4f}"
            row[f"{tag}_wire_cap_ff"] = f"{nets_info.get('wire_cap_ff', math.nan):.4f}"
        row["pin_cap_ff"] = f"{by_tag['spef'][1].get(net, {}).get('pin_cap_ff', math.nan):.4f}"
        rows.append(row)
    write_csv(out, rows)
    print(f"rc_correlation: {len(rows)} stages on {len({row['net'] for row in rows})} nets written to {out}")


def length_class(row):
    length = float(row["routed_um"])
    if length < 10.0:
        return "short (<10 um)"
    if length <= 50.0:
        return "medium (10-50 um)"
    return "long (>50 um)"


def ratios(rows, tag, field, minimum=0.0):
    values = []
    for row in rows:
        estimate = float(row[f"{tag}_{field}"])
        reference = float(row[f"spef_{field}"])
        if math.isnan(estimate) or math.isnan(reference) or reference <= minimum:
            continue
        values.append(estimate / reference)
    return values


def summary(values):
    if not values:
        return "-"
    worst = max(values, key=lambda value: abs(math.log(value)) if value > 0 else math.inf)
    return f"{statistics.median(values):.2f} ({worst:.2f}) n={len(values)}"


def least_squares(columns, target):
    import numpy
    matrix = numpy.array(columns, dtype=float).T
    vector = numpy.array(target, dtype=float)
    solution, _, _, _ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    residual = vector - matrix @ solution
    # Standard error of each value from the residual and the lengths' spread
    freedom = max(len(vector) - len(solution), 1)
    covariance = numpy.linalg.pinv(matrix.T @ matrix) * float(residual @ residual) / freedom
    return solution, residual, numpy.sqrt(numpy.diag(covariance))


# Fit layer values and the placement estimate's values
def fit(table_paths, tags):
    rows = []
    for path in table_paths:
        rows.extend(read_csv(path))
    unique = {}
    for row in rows:
        unique.setdefault((row["level"], row["net"]), row)
    nets_rows = list(unique.values())
    print(f"rc_correlation: {len(rows)} stages, {len(nets_rows)} nets")

    # Fit each layer's capacitance and resistance per um on the routed lengths
    # Vias keep the platform's resistance, which sign-off's extraction uses too.
    used = [layer for layer in LAYERS if sum(float(row[f"{layer}_um"]) for row in nets_rows) > 20.0]
    for role in ("data", "clock", "all"):
        chosen = [row for row in nets_rows if role == "all" or row["role"] == role]
        chosen = [row for row in chosen if float(row["routed_um"]) > 1.0]
        if len(chosen) < len(used) + 2:
            continue
        columns = [[float(row[f"{layer}_um"]) for row in chosen] for layer in used]
        capacitance, cap_residual, cap_error = least_squares(columns, [float(row["extracted_wire_cap_ff"]) for row in chosen])
        via_ohms = [sum(FLOW_VIA_OHMS[via] * int(row[f"{via}_count"]) for via in VIAS) for row in chosen]
        resistance, res_residual, res_error = least_squares(columns, [float(row["extracted_res_ohm"]) - via for row, via in zip(chosen, via_ohms)])
        print(f"fit {role}: {len(chosen)} nets, layers {' '.join(used)}")
        for index, layer in enumerate(used):
            print(f"  {layer}: {resistance[index]:.2f} +- {res_error[index]:.2f} ohm/um,"
                  f" {capacitance[index]:.4f} +- {cap_error[index]:.4f} fF/um")
        cap_spread = [abs(value) / float(row["extracted_wire_cap_ff"]) for value, row in zip(cap_residual, chosen)]
        res_spread = [abs(value) / max(float(row["extracted_res_ohm"]), 1.0) for value, row in zip(res_residual, chosen)]
        print(f"  residual: capacitance median {statistics.median(cap_spread):.1%}, resistance median {statistics.median(res_spread):.1%}")

    # Fit the placement estimate's values on its own Steiner lengths
    # The flow's estimate gives wire capacitance = value x Steiner length, so
    # that length follows from the estimate and the value it was made with.
    for role in ("data", "clock"):
        chosen = [row for row in nets_rows if row["role"] == role and float(row.get("placement_wire_cap_ff", "nan")) > 0]
        if not chosen:
            continue
        flow_cap = FLOW_SIGNAL[1] if role == "data" else 1.71593e-01
        effective_cap = []
        effective_res = []
        for row in chosen:
            steiner = float(row["placement_wire_cap_ff"]) / flow_cap
            if steiner < 1.0:
                continue
            effective_cap.append((length_class(row), float(row["extracted_wire_cap_ff"]) / steiner, steiner, float(row["routed_um"])))
            effective_res.append((length_class(row), float(row["extracted_res_ohm"]) / steiner))
        print(f"placement {role}: effective values on the Steiner length")
        for name in sorted({item[0] for item in effective_cap}):
            caps = [item[1] for item in effective_cap if item[0] == name]
            resistances = [item[1] for item in effective_res if item[0] == name]
            detours = [item[3] / item[2] for item in effective_cap if item[0] == name]
            print(f"  {name}: {len(caps)} nets, C {statistics.median(caps):.4f} fF/um ({min(caps):.4f} to {max(caps):.4f}),"
                  f" R {statistics.median(resistances):.1f} ohm/um ({min(resistances):.1f} to {max(resistances):.1f}),"
                  f" routed/Steiner {statistics.median(detours):.2f}")
        if effective_cap:
            weight = sum(item[2] for item in effective_cap)
            print(f"  length-weighted C {sum(item[1] * item[2] for item in effective_cap) / weight:.4f} fF/um")

    # Compare every source with the extraction by length class
    print("agreement: median (worst) of estimate / SPEF")
    for tag in tags:
        if tag == "spef":
            continue
        for role in ("data", "clock"):
            for name in ("short (<10 um)", "medium (10-50 um)", "long (>50 um)"):
                chosen = [row for row in rows if row["role"] == role and length_class(row) == name and row["driver_kind"] == "cell"]
                chosen = [row for row in chosen if f"{tag}_wire_ps" in row]
                if not chosen:
                    continue
                print(f"  {tag:22s} {role:5s} {name:18s} wire delay {summary(ratios(chosen, tag, 'wire_ps', 0.05)):24s}"
                      f" total cap {summary(ratios(chosen, tag, 'total_cap_ff')):24s}"
                      f" wire cap {summary(ratios(chosen, tag, 'wire_cap_ff', 0.01)):24s}"
                      f" cell {summary(ratios(chosen, tag, 'cell_ps', 0.5))}")


def main():
    if len(sys.argv) < 2:
        fail("usage: rc_correlation.py paths|nets|lengths|spef|table|fit ...")
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "paths":
        paths(arguments[0], int(arguments[1]), arguments[2])
    elif command == "pins":
        load_pins(arguments[0], arguments[1])
    elif command == "nets":
        nets(arguments[0], arguments[1])
    elif command == "lengths":
        lengths(arguments[0], arguments[1], arguments[2])
    elif command == "spef":
        spef(arguments[0], arguments[1], arguments[2])
    elif command == "table":
        table(arguments[0], arguments[1], arguments[2].split(","), arguments[3])
    elif command == "fit":
        fit(arguments[0].split(","), arguments[1].split(","))
    else:
        fail(f"unknown command {command}")


if __name__ == "__main__":
    main()
