#!/usr/bin/env python3
"""Droop of one level in one power run of sign-off, with the charge that its quiet cells, its grid
and its decap hold, and the decap still wanted at the specification's droop."""
import argparse
import bisect
import gzip
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

DROOP_V = 0.035
CORE_HZ = 1474.56e6
FIN_FF = 0.103
DECAP_FINS = 6

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
DECAP_CELL = re.compile(r"^DECAPx(\d+)_ASAP7_75t_(R|L|SL)$")
LIBRARY_FAMILIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
THRESHOLDS = ("RVT", "LVT", "SLVT")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TRAILER = "foreach {objects setter}"
GRID_WINDOW_UM = 1.0
GRID_BIN_UM = 5.0

EXPLANATION = """\
C_idle: a net that does not switch in a cycle is held at one rail by the on device of its
driver. In each cell that it drives, the on device's gate couples it to that device's channel,
source and drain, which sit at the other rail, so that gate capacitance stands between VDD and
VSS in series with the driver's on resistance (some kOhm against some fF, a few ps, well inside
the cycle). It gives up charge to a droop as a decap cell does, which is a pair of gates held on.
The off device counts only through its gate to drain overlap, because its source and well face
the net's own rail. The whole Liberty pin capacitance, measured while the cell switches, is
therefore high for the gates, while the diffusion, the n-well junction and the wires of the quiet
cells, which also lie between the rails, are left out. C_idle is an estimate, and the floor counts
the on device only, half of a pin whose n and p fins are equal. The quiet wire capacitance from
the SPEF is shown but not counted, because the extraction lumps the rails and the substrate into
one ground, and the share that faces the other rail is not known.
C_grid: a bound. Parallel VDD and VSS wires on one layer are coupled at the extraction rules'
figure for their spacing (the largest of the layer's tables, the last non-zero figure beyond the
tables, none beyond 1 um, where other wires lie between), and every VDD and VSS crossing on
different layers at the largest ground capacitance per area in the rules."""


def fail(message):
    print(f"decap_need: {message}", file=sys.stderr)
    sys.exit(1)


def need_file(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


# report

def read_report(run):
    report = json.loads(need_file(run / "report.json").read_text())
    for key in ("name", "top", "figures"):
        if key not in report:
            fail(f"{run}/report.json has no {key}")
    figures = report["figures"]
    for key in ("power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{run}/report.json has no figure {key}")
    match = re.match(r"^(.+)-([^-]+)-([A-Z]{2})$", report["name"])
    if not match:
        fail(f"run name {report['name']} is not RELEASE-SCENARIO-CORNER")
    return report, match.group(2), match.group(3)


# instances

def read_instances(run):
    path = need_file(run / "power" / "instances.tsv")
    instances = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            fail(f"{path} has columns {header}, not {list(COLUMNS)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed power")
            if any(math.isnan(value) for value in watts):
                fail(f"{path}:{number}: power is not a number")
            instances.append((fields[0], fields[1], *watts))
    if not instances:
        fail(f"{path} lists no instances")
    return instances


# activity

def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(run):
    path = need_file(run / "activity" / "activity.tcl")
    rates = {}
    trailer = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if trailer:
                continue
            match = ACTIVITY_LINE.match(line)
            if match:
                try:
                    rates[tcl_unescape(match.group(1))] = float(match.group(2))
                except ValueError:
                    fail(f"{path}:{number}: unparsed rate")
                continue
            # the file ends with the loop that applies the table, which needs no reading
            if line.startswith(ACTIVITY_TRAILER):
                trailer = True
                continue
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
    if not rates:
        fail(f"{path} holds no activity")
    return rates


# liberty

def library_files(corner):
    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    files = []
    for family, date in LIBRARY_FAMILIES.items():
        for threshold in THRESHOLDS:
            stem = platform / "lib" / "NLDM" / f"asap7sc7p5t_{family}_{threshold}_{corner}_nldm_{date}.lib"
            found = [path for path in (stem, stem.with_suffix(".lib.gz")) if path.is_file()]
            if not found:
                fail(f"missing Liberty {stem}(.gz)")
            files.append(found[0])
    return files


def read_input_caps(paths, wanted):
    caps = {}
    voltages = set()
    for path in paths:
        scale = None
        stack = []
        pin = None
        with open_text(path) as lines:
            for number, line in enumerate(lines, 1):
                text = line.strip()
                if text.startswith("capacitive_load_unit"):
                    match = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)\s*\)", text, re.I)
                    if not match:
                        fail(f"{path}:{number}: unparsed capacitive_load_unit")
                    scale = float(match.group(1)) * (1000.0 if match.group(2).lower() == "pf" else 1.0)
                    continue
                if text.startswith("nom_voltage"):
                    match = re.match(r"nom_voltage\s*:\s*([\d.]+)\s*;", text)
                    if not match:
                        fail(f"{path}:{number}: unparsed nom_voltage")
                    voltages.add(float(match.group(1)))
                    continue
                opened = re.match(r"(\w+)\s*\(([^{]*)\)\s*\{", text)
                if opened:
                    stack.append((opened.group(1), opened.group(2).strip().strip('"')))
                    if opened.group(1) == "pin" and len(stack) == 3 and stack[1][1] in wanted:
                        pin = {"cell": stack[1][1], "name": stack[2][1], "direction": None, "cap": None}
                    text = text[opened.end():]
                if "{" in text:
                    fail(f"{path}:{number}: unparsed group: {text[:80]}")
                if pin is not None and len(stack) == 3:
                    attribute = re.match(r"(direction|capacitance)\s*:\s*([^;]+);", text)
                    if attribute and attribute.group(1) == "direction":
                        pin["direction"] = attribute.group(2).strip()
                    elif attribute:
                        try:
                            pin["cap"] = float(attribute.group(2))
                        except ValueError:
                            fail(f"{path}:{number}: unparsed capacitance")
                for _ in range(text.count("}")):
                    if not stack:
                        fail(f"{path}:{number}: unbalanced braces")
                    closed = stack.pop()
                    if closed[0] == "pin" and pin is not None and len(stack) == 2:
                        if pin["direction"] == "input":
                            if pin["cap"] is None:
                                fail(f"{path}: input {pin['cell']}/{pin['name']} has no capacitance")
                            if scale is None:
                                fail(f"{path} has no capacitive_load_unit")
                            caps.setdefault(pin["cell"], {})[pin["name"]] = pin["cap"] * scale
                        elif pin["direction"] is None:
                            fail(f"{path}: pin {pin['cell']}/{pin['name']} has no direction")
                        caps.setdefault(pin["cell"], {})
                        pin = None
        if stack:
            fail(f"{path}: unbalanced braces at the end")
    missing = sorted(wanted - set(caps))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")
    if len(voltages) != 1:
        fail(f"the Liberty files give nominal voltages {sorted(voltages)}, not one")
    return caps, voltages.pop()


# parasitics

def read_quiet_wire(run, corner, rates):
    path = need_file(run / "parasitics" / f"{corner}.spef")
    names = {}
    scale = None
    section = None
    quiet = 0.0
    total = 0.0
    switched = 0.0
    nets = 0
    net = None

    def close_net():
        nonlocal quiet, total, switched, nets
        if net["driver"] is None:
            fail(f"{path}: net {net['name']} has no driver")
        if net["driver"] not in rates:
            fail(f"no activity for {net['driver']}, the driver of net {net['name']}")
        toggles = min(1.0, rates[net["driver"]] / CORE_HZ)
        switched += net["cap"] * rates[net["driver"]]
        total += net["cap"]
        quiet += net["cap"] * (1.0 - toggles)
        nets += 1

    def resolve(token):
        if token.startswith("*"):
            if token not in names:
                fail(f"{path}: {token} is not in the name map")
            return names[token]
        return tcl_unescape(token)

    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                units = {"FF": 1.0, "PF": 1000.0}
                if len(fields) != 3 or fields[2].upper() not in units:
                    fail(f"{path}:{number}: unparsed C_UNIT")
                scale = float(fields[1]) * units[fields[2].upper()]
            elif key in ("*NAME_MAP", "*PORTS"):
                section = key
            elif key == "*D_NET":
                if scale is None:
                    fail(f"{path} has no C_UNIT before its nets")
                if len(fields) != 3:
                    fail(f"{path}:{number}: unparsed D_NET")
                net = {"name": resolve(fields[1]), "cap": float(fields[2]) * scale, "driver": None}
                section = "net"
            elif key == "*CONN":
                section = "conn"
            elif key in ("*CAP", "*RES"):
                section = key
            elif key == "*END":
                if net is None:
                    fail(f"{path}:{number}: *END outside a net")
                close_net()
                net = None
                section = None
            elif section == "*NAME_MAP" and key.startswith("*") and len(fields) == 2:
                names[key] = tcl_unescape(fields[1])
            elif section == "conn" and key == "*I":
                pin_ref, direction = fields[1], fields[2]
                instance, _, pin = pin_ref.rpartition(":")
                if not instance:
                    fail(f"{path}:{number}: unparsed pin {pin_ref}")
                if direction == "O":
                    net["driver"] = f"{resolve(instance)}.{pin}"
            elif section == "conn" and key == "*P":
                if fields[2] == "I":
                    net["driver"] = resolve(fields[1])
            elif section in ("*CAP", "*RES") and key[0].isdigit():
                continue
            elif section == "*PORTS" and len(fields) == 2:
                continue
            elif section is None and key.startswith("*") and section != "net":
                continue
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if net is not None:
        fail(f"{path}: last net is not closed")
    if nets == 0:
        fail(f"{path} holds no nets")
    return quiet, total, switched, nets


# extraction rules

def read_rules(path):
    tables = defaultdict(list)
    context = None
    rows = None
    width = None
    with open(need_file(path)) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "Metal" and len(fields) >= 3:
                layer = int(fields[1])
                kind = fields[2]
                context = (layer, kind) if kind in ("OVER", "UNDER") and len(fields) > 3 else None
                continue
            if fields[0] == "DIST":
                match = re.match(r"DIST count (\d+) width ([\d.e-]+)", line.strip())
                if not match:
                    fail(f"{path}:{number}: unparsed DIST")
                width = float(match.group(2))
                rows = [] if context else None
                continue
            if fields[0] == "END" and fields[1:2] == ["DIST"]:
                if rows:
                    tables[context[0]].append((width, rows))
                rows = None
                continue
            if rows is not None:
                if len(fields) != 4:
                    fail(f"{path}:{number}: unparsed rule row")
                spacing, coupling, ground, _ = (float(value) for value in fields)
                # rules are in pF per um
                rows.append((spacing, coupling * 1000.0, ground * 1000.0))
    if not tables:
        fail(f"{path} holds no OVER or UNDER tables")
    return tables


def coupling_bound(tables, layer, spacing):
    best = 0.0
    for _, rows in tables.get(layer, []):
        live = [(gap, value) for gap, value, _ in rows if value > 0]
        if not live:
            continue
        value = live[-1][1]
        for gap, figure in live:
            if gap >= spacing:
                value = figure
                break
        best = max(best, value)
    if best == 0.0:
        fail(f"the extraction rules have no coupling for metal {layer}")
    return best


def area_bound(tables):
    best = 0.0
    for layer_tables in tables.values():
        for width, rows in layer_tables:
            best = max(best, rows[-1][2] / width)
    return best


# def

def read_def(path):
    decaps = Counter()
    wires = []
    polarity = {}
    section = None
    units = None
    statement = []
    with open(need_file(path)) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("SPECIALNETS "):
                section = "specialnets"
            elif text.startswith("END COMPONENTS") or text.startswith("END SPECIALNETS"):
                if statement:
                    fail(f"{path}:{number}: last special net is not closed")
                section = None
            elif section == "components" and text.startswith("- "):
                fields = text.split()
                match = DECAP_CELL.match(fields[2]) if len(fields) > 2 else None
                if match:
                    decaps[int(match.group(1))] += 1
            elif section == "specialnets":
                statement.append(text)
                if text.endswith(";"):
                    name, use = read_special_net(" ".join(statement), path, number, wires)
                    polarity[name] = use
                    statement = []
    if units is None:
        fail(f"{path} has no UNITS")
    if not wires:
        fail(f"{path} has no special wires")
    if sorted(polarity.values()) != ["ground", "power"]:
        fail(f"{path} has special nets {polarity}, not one power and one ground net")
    scaled = [(layer, name, width / units, [(x / units, y / units) for x, y in points])
              for layer, name, width, points in wires]
    return decaps, scaled, polarity


def read_special_net(statement, path, number, wires):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-":
        fail(f"{path}:{number}: unparsed special net")
    name = tokens[1]
    use = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", ";"):
            index += 1
            continue
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            index = read_special_wire(tokens, index + 1, name, path, number, wires)
            continue
        if token == "(":
            index = tokens.index(")", index) + 1
            continue
        if token == "USE":
            use = tokens[index + 1].lower()
            index += 2
            continue
        if token in ("SOURCE", "WEIGHT", "PATTERN"):
            index += 2
            continue
        if token in ("RECT", "POLYGON", "VIA"):
            fail(f"{path}:{number}: special net {name} has a {token}, which is not read")
        fail(f"{path}:{number}: unparsed token {token} in special net {name}")
    if use not in ("power", "ground"):
        fail(f"{path}:{number}: special net {name} is USE {use}, not POWER or GROUND")
    return name, use


def read_special_wire(tokens, index, name, path, number, wires):
    if tokens[index] == "SHIELD":
        index += 2
    layer = tokens[index]
    width = float(tokens[index + 1])
    index += 2
    points = []
    while index < len(tokens) and tokens[index] not in ("NEW", ";"):
        token = tokens[index]
        if token == "+":
            if tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            break
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"{path}:{number}: unparsed point in special net {name}")
            x = points[-1][0] if values[0] == "*" else float(values[0])
            y = points[-1][1] if values[1] == "*" else float(values[1])
            points.append((x, y))
            index = close + 1
            continue
        if re.match(r"^[A-Za-z]\w*$", token):
            index += 1
            continue
        fail(f"{path}:{number}: unparsed token {token} in special net {name}")
    if width > 0 and len(points) > 1:
        if not re.match(r"^M\d+$", layer):
            fail(f"{path}:{number}: special wire on {layer}")
        wires.append((int(layer[1:]), name, width, points))
    return index


# grid

def rectangles(wires, nets):
    shapes = []
    for layer, name, width, points in wires:
        if name not in nets:
            continue
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if y0 == y1:
                shapes.append((layer, nets[name], "h", y0, width / 2, min(x0, x1), max(x0, x1)))
            elif x0 == x1:
                shapes.append((layer, nets[name], "v", x0, width / 2, min(y0, y1), max(y0, y1)))
            else:
                fail(f"special wire of {name} on M{layer} is not straight")
    return shapes


def lateral_coupling(shapes, tables):
    groups = defaultdict(list)
    for shape in shapes:
        groups[(shape[0], shape[2])].append(shape)
    total = 0.0
    for (layer, _), group in groups.items():
        group.sort(key=lambda shape: shape[3])
        centres = [shape[3] for shape in group]
        widest = max(shape[4] for shape in group)
        for shape in group:
            if shape[1] != "power":
                continue
            _, _, _, centre, half, start, end = shape
            low = bisect.bisect_left(centres, centre - half - widest - GRID_WINDOW_UM)
            high = bisect.bisect_right(centres, centre + half + widest + GRID_WINDOW_UM)
            for side in (-1, 1):
                nearby = []
                for other in group[low:high]:
                    if other is shape or (other[3] - centre) * side <= 0:
                        continue
                    gap = abs(other[3] - centre) - half - other[4]
                    if gap <= GRID_WINDOW_UM and other[5] < end and other[6] > start:
                        nearby.append((gap, other))
                nearby.sort(key=lambda item: item[0])
                # the nearest wire shields the ones behind it over their common length
                open_spans = [(start, end)]
                for gap, other in nearby:
                    kept = []
                    for left, right in open_spans:
                        cover_left, cover_right = max(left, other[5]), min(right, other[6])
                        if cover_right <= cover_left:
                            kept.append((left, right))
                            continue
                        if other[1] == "ground":
                            total += coupling_bound(tables, layer, max(gap, 0.0)) * (cover_right - cover_left)
                        if cover_left > left:
                            kept.append((left, cover_left))
                        if cover_right < right:
                            kept.append((cover_right, right))
                    open_spans = kept
                    if not open_spans:
                        break
    return total


def crossing_area(shapes):
    bins = defaultdict(list)
    for layer, polarity, direction, centre, half, start, end in shapes:
        if direction == "h":
            box = (start, centre - half, end, centre + half)
        else:
            box = (centre - half, start, centre + half, end)
        for column in range(int(box[0] // GRID_BIN_UM), int(box[2] // GRID_BIN_UM) + 1):
            for row in range(int(box[1] // GRID_BIN_UM), int(box[3] // GRID_BIN_UM) + 1):
                bins[(column, row)].append((layer, polarity, box))
    area = 0.0
    for (column, row), members in bins.items():
        left, bottom = column * GRID_BIN_UM, row * GRID_BIN_UM
        right, top = left + GRID_BIN_UM, bottom + GRID_BIN_UM
        power = [member for member in members if member[1] == "power"]
        ground = [member for member in members if member[1] == "ground"]
        for layer, _, box in power:
            for other_layer, _, other in ground:
                if other_layer == layer:
                    continue
                width = min(box[2], other[2], right) - max(box[0], other[0], left)
                height = min(box[3], other[3], top) - max(box[1], other[1], bottom)
                if width > 0 and height > 0:
                    area += width * height
    return area


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="power run folder of sign-off")
    parser.add_argument("--sram", default=r"^fake(ram|regfile)_", help="pattern of SRAM masters")
    args = parser.parse_args()
    run = args.run
    if not run.is_dir():
        fail(f"missing run folder {run}")
    sram = re.compile(args.sram)

    report, scenario, corner = read_report(run)
    level = report["top"]
    figures = report["figures"]
    instances = read_instances(run)
    rates = read_activity(run)

    # power by group
    sums = defaultdict(lambda: [0.0, 0.0, 0])
    groups = defaultdict(Counter)
    for name, cell, internal, switching, leakage, total in instances:
        if STANDARD_CELL.search(cell):
            group = "cells"
        elif sram.search(cell):
            group = "srams"
        else:
            group = "partitions"
        groups[group][cell] += 1
        sums[group][0] += internal + switching
        sums[group][1] += leakage
        sums[group][2] += 1
    # The report adds the sign-off's own figure for each SRAM to what its Liberty model
    # states, and each partition's power from its own run, which the file written beside the
    # run gives. What is left above the instances' sum is the SRAMs' added power.
    listed_mw = sum(row[5] for row in instances) * 1000.0
    added_mw = figures["power_mw"] - listed_mw
    partitions_mw = 0.0
    if sums["partitions"][2]:
        partition_file = run.parent / f"{run.name}.partition.toml"
        if not partition_file.is_file():
            fail(f"missing {partition_file}, which gives the partitions' power")
        with open(partition_file, "rb") as handle:
            given = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        for cell, count in groups["partitions"].items():
            if not isinstance(given.get(cell), (int, float)):
                fail(f"{partition_file} gives no power for {cell}")
            partitions_mw += count * given[cell]
    added_mw -= partitions_mw
    tolerance = 0.005 * figures["power_mw"]
    if not sums["srams"][2] and abs(added_mw) > tolerance:
        fail(f"instances sum to {listed_mw:.3f} mW, the report says {figures['power_mw']:.3f} mW")
    if sums["srams"][2]:
        macro_mw = figures.get("macro_power_mw")
        if not isinstance(macro_mw, (int, float)):
            fail(f"{run}/report.json has no figure macro_power_mw")
        listed_macro_mw = sum(sum(sums[group][:2]) for group in ("srams", "partitions")) * 1000.0
        if added_mw < -tolerance or abs(listed_macro_mw + partitions_mw + added_mw - macro_mw) > tolerance:
            fail(f"report gives {figures['power_mw']:.3f} mW with {macro_mw:.3f} mW of macros, the "
                 f"instances {listed_mw:.3f} mW with {listed_macro_mw:.3f} mW of macros")
    cells_mw = sums["cells"][0] * 1000.0
    srams_listed_mw = sums["srams"][0] * 1000.0
    srams_mw = srams_listed_mw + max(0.0, added_mw)
    dynamic_mw = cells_mw + srams_mw

    # clock sanity
    if "core_clk" not in rates:
        fail("no activity for port core_clk")
    clock_toggles = rates["core_clk"] / CORE_HZ
    if abs(clock_toggles - 2.0) > 0.02:
        fail(f"core_clk toggles {clock_toggles:.3f} times a cycle, not 2")

    # quiet input capacitance
    # fill, tap and decap cells have no signal pins and no Liberty cell
    cells_used = {cell for _, cell, *_ in instances
                  if STANDARD_CELL.search(cell) and not PHYSICAL_CELL.match(cell)}
    caps, supply_v = read_input_caps(library_files(corner), cells_used)
    pin_total = 0.0
    pin_quiet = 0.0
    pin_switched = 0.0
    pins = 0
    for name, cell, *_ in instances:
        if cell not in cells_used:
            continue
        for pin, cap in caps[cell].items():
            key = f"{name}.{pin}"
            if key not in rates:
                fail(f"no activity for input {key}")
            toggles = min(1.0, max(0.0, rates[key] / CORE_HZ))
            pin_total += cap
            pin_quiet += cap * (1.0 - toggles)
            pin_switched += cap * rates[key]
            pins += 1
    idle_pf = pin_quiet / 1000.0

    wire_quiet, wire_total, wire_switched, nets = read_quiet_wire(run, corner, rates)

    # The same pins, wires and rates must give the report's switching power, which checks the
    # joins of the activity, Liberty and SPEF names. Pins of macros are not in the sum.
    implied_mw = 0.5 * supply_v ** 2 * (pin_switched + wire_switched) * 1e-12
    listed_switching_mw = sum(row[3] for row in instances) * 1000.0
    if abs(implied_mw - listed_switching_mw) > 0.05 * listed_switching_mw:
        fail(f"pins and wires imply {implied_mw:.3f} mW of switching power, the instances list "
             f"{listed_switching_mw:.3f} mW")

    # decap and grid
    def_path = need_file(run / "layout" / "final.def")
    decaps, wires, polarity = read_def(def_path)
    decap_pf = sum(count * size * DECAP_FINS * FIN_FF for size, count in decaps.items()) / 1000.0
    if decap_pf == 0.0:
        fail(f"{def_path} holds no decap cells")
    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    tables = read_rules(platform / "rcx_patterns.rules")
    shapes = rectangles(wires, polarity)
    lateral_ff = lateral_coupling(shapes, tables)
    overlap_um2 = crossing_area(shapes)
    per_area = area_bound(tables)
    grid_pf = (lateral_ff + overlap_um2 * per_area) / 1000.0

    charge_pc = dynamic_mw * 1e-3 / (supply_v * CORE_HZ) * 1e12
    cells_pc = cells_mw * 1e-3 / (supply_v * CORE_HZ) * 1e12
    held_pf = idle_pf + grid_pf + decap_pf
    droop_mv = charge_pc / held_pf * 1000.0
    wanted_pf = charge_pc / DROOP_V
    short_pf = max(0.0, wanted_pf - held_pf)
    floor_pf = idle_pf / 2 + grid_pf + decap_pf
    floor_droop_mv = charge_pc / floor_pf * 1000.0
    floor_short_pf = max(0.0, wanted_pf - floor_pf)

    # table
    rows = [
        ("run", f"{run} ({report['name']})"),
        ("level", level),
        ("scenario", f"{scenario}, corner {corner} ({supply_v} V), core clock {CORE_HZ / 1e6:.2f} MHz"),
        ("own cells, dynamic", f"{cells_mw:.2f} mW ({sums['cells'][2]} cells, {sums['cells'][1] * 1000:.2f} mW leakage left out)"),
    ]
    if sums["srams"][2]:
        rows.append(("SRAMs, dynamic", f"{srams_mw:.2f} mW, estimate: {srams_listed_mw:.2f} mW from the "
                     f"typical-only SRAM model and {max(0.0, added_mw):.2f} mW added by the report ("
                     + ", ".join(f"{count} {cell}" for cell, count in sorted(groups['srams'].items())) + ")"))
    if sums["partitions"][2]:
        rows.append(("partitions, left out", f"{partitions_mw:.2f} mW ("
                     + ", ".join(f"{count} {cell}" for cell, count in sorted(groups['partitions'].items()))
                     + "), counted in their own runs"))
    rows += [
        ("report", f"{figures['power_mw']:.2f} mW, {figures['leakage_power_mw']:.2f} mW of it leakage"),
        ("charge a cycle Q", f"{charge_pc:.2f} pC" + (f", {cells_pc:.2f} pC of it the own cells' and the rest "
                                                       "the SRAMs' (estimate)" if sums["srams"][2] else "")),
        ("C_idle", f"{idle_pf:.1f} pF quiet of {pin_total / 1000:.1f} pF on {pins} input pins ({pin_quiet / pin_total:.0%})"),
        ("C_grid bound", f"{grid_pf:.2f} pF ({lateral_ff / 1000:.2f} pF side by side, {overlap_um2:.1f} um2 crossed at {per_area:.2f} fF/um2)"),
        ("C_decap", f"{decap_pf:.1f} pF (" + ", ".join(f"{decaps[size]} DECAPx{size}" for size in sorted(decaps, reverse=True)) + f", {FIN_FF} fF a fin)"),
        ("held", f"{held_pf:.1f} pF ({floor_pf:.1f} pF with the floor of C_idle)"),
        ("switching check", f"{implied_mw:.2f} mW from pins, wires and rates, {listed_switching_mw:.2f} mW listed"),
        ("quiet wires", f"{wire_quiet / 1000:.1f} pF of {wire_total / 1000:.1f} pF on {nets} nets, not counted"),
        ("droop", f"{droop_mv:.1f} mV against {DROOP_V * 1000:.0f} mV ({floor_droop_mv:.1f} mV with the floor)"),
    ]
    if sums["srams"][2]:
        rows.append(("droop, own cells only", f"{cells_pc / held_pf * 1000.0:.1f} mV, "
                     f"{max(0.0, cells_pc / DROOP_V - held_pf):.1f} pF more wanted"))
    rows += [
        ("wanted at 35 mV", f"{wanted_pf:.1f} pF"),
        ("decap still wanted", (f"{short_pf:.1f} pF" if short_pf > 0 else "none")
         + f" ({floor_short_pf:.1f} pF with the floor)"),
    ]
    width = max(len(label) for label, _ in rows)
    for label, value in rows:
        print(f"{label:<{width}}  {value}")
    print()
    print(EXPLANATION)
    print()
    verdict = f"{short_pf:.1f} pF more decap wanted" if short_pf > 0 else "no more decap wanted"
    print(f"DECAP NEED {level} {scenario}: Q {charge_pc:.2f} pC, C_idle {idle_pf:.1f} pF, "
          f"C_grid {grid_pf:.2f} pF, C_decap {decap_pf:.1f} pF, droop {droop_mv:.1f} mV of "
          f"{DROOP_V * 1000:.0f} mV, {verdict} (corner {corner}; floor of C_idle: droop "
          f"{floor_droop_mv:.1f} mV, {floor_short_pf:.1f} pF more)")


if __name__ == "__main__":
    main()
