#!/usr/bin/env python3
"""Split a sign-off power run by region of the floorplan, and hold a dropped carrier's
dynamic power to a share of a live one's."""
import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
SEQUENTIAL_CELL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
TIE_OUTPUTS = {"TIEHI": "H", "TIELO": "L"}
OWN_CELL = re.compile(r"^_\d+_$|\$")
CLOCK_BUFFER_NAME = re.compile(r"^clk(buf|load)_")

LEVELS = {
    "duc_partition": {
        "units": [
            (r"g_lane\[(\d+)\]\.u_(carrier|gate)\.", "carrier {0}"),
            (r"g_lane\[\d+\]\.u_fifo\.", "ingest FIFOs"),
            (r"(u_cfg|u_sum|u_ingest_reset|u_write_clock)\.", "{0}"),
        ],
        "gated": re.compile(r"carrier \d+$"),
        "clock": "shared clock tree",
    },
    "sardana_duc": {
        "units": [
            (r"(u_[a-z]+\d*)\.", "{0}"),
        ],
        "gated": None,
        "clock": "clock tree",
    },
}

FIXED_ROWS = ("top-module logic", "partition pin buffers", "SRAM macros", "partitions", "spares")
PHYSICAL_ROW = "decap, fill and taps"

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CLASS_ROWS = ("flip-flops", "clock gates", "clock-tree buffers and inverters",
              "combinational SLVT", "combinational LVT", "combinational RVT",
              "spare cells", "SRAM macros", "partitions", PHYSICAL_ROW)
SRAM_LABEL = "SRAM macros (estimate, typical-only model)"

RECOVERY_COLUMNS = ("instance", "start", "final", "slack_ps", "status")
MOVES = {"SL_to_L": ("SL", "L"), "SL_to_R": ("SL", "R"), "L_to_R": ("L", "R")}
KEPT = {"kept_SL": "SL", "kept_L": "L"}
UNCHANGED = ("highest", "sequential", "clock", "clock_gate", "dont_touch", "no_liberty")
RECOVERY_SPLIT = ("changed by the recovery", "kept, worst path within the margin", "other")


class Failure(Exception):
    pass


# instance table

def read_instances(path):
    if not Path(path).is_file():
        raise Failure(f"no instance table {path}")
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise Failure(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        raise Failure(f"{path} lacks the columns {', '.join(missing)}")
    index = [header.index(name) for name in COLUMNS]

    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        name, cell = fields[index[0]], fields[index[1]]
        try:
            internal, switching, leakage, total = (float(fields[i]) for i in index[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed figure in '{line}'")
        if not name or not cell or name in instances:
            raise Failure(f"{path}:{number}: empty or repeated instance in '{line}'")
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            raise Failure(f"{path}:{number}: total_w is not the sum of its parts")
        instances[name] = (cell, internal, switching, leakage)
    if not instances:
        raise Failure(f"{path} holds no instances")
    return instances


# flat netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self, path):
        if not Path(path).is_file():
            raise Failure(f"no netlist {path}")
        self.path = path
        self.tokens = list(tokenize(Path(path).read_text()))
        self.position = 0
        self.buses = {}
        self.ports = {}
        self.cells = {}
        self.alias = {}
        self.parse()

    def fail(self, message):
        context = " ".join(value for _, value in self.tokens[self.position:self.position + 8])
        raise Failure(f"{self.path}: {message} at '{context}'")

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "")
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}")
        self.position += 1
        return token[1]

    def parse(self):
        self.take("id", "module")
        self.module = self.take("id")
        if self.peek()[1] == "(":
            self.take("mark", "(")
            while self.peek()[1] != ")":
                self.take("id")
                if self.peek()[1] == ",":
                    self.take("mark", ",")
            self.take("mark", ")")
        self.take("mark", ";")

        while True:
            kind, word = self.peek()
            if kind != "id":
                self.fail("unparsed statement")
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            elif word == "module":
                self.fail("more than one module in a flat netlist")
            else:
                self.instance()
        if self.peek()[0] != "end":
            self.fail("text after endmodule")
        if not self.cells:
            raise Failure(f"{self.path} holds no cells")
        del self.tokens

    def declaration(self):
        direction = self.take("id")
        bits = None
        if self.peek()[1] == "[":
            self.take("mark", "[")
            high = int(self.take("num"))
            self.take("mark", ":")
            low = int(self.take("num"))
            self.take("mark", "]")
            bits = range(min(high, low), max(high, low) + 1)
        while True:
            name = self.take("id")
            if bits is not None:
                self.buses[name] = bits
            if direction != "wire":
                self.ports[name] = direction
            if self.peek()[1] != ",":
                break
            self.take("mark", ",")
        self.take("mark", ";")

    def assignment(self):
        self.take("id", "assign")
        left = self.expression()
        self.take("mark", "=")
        right = self.expression()
        self.take("mark", ";")
        if len(left) != len(right):
            self.fail("assign of unequal widths")
        for target, source in zip(left, right):
            if target is None:
                self.fail("assign to a constant")
            if source is not None:
                self.alias[target] = source

    def expression(self):
        kind, word = self.peek()
        if word == "{":
            self.take("mark", "{")
            nets = []
            while True:
                nets.extend(self.expression())
                if self.peek()[1] != ",":
                    break
                self.take("mark", ",")
            self.take("mark", "}")
            return nets
        if kind == "const":
            self.take()
            width = word.split("'")[0]
            return [None] * (int(width) if width else 1)
        name = self.take("id")
        if self.peek()[1] == "[":
            self.take("mark", "[")
            high = int(self.take("num"))
            low = high
            if self.peek()[1] == ":":
                self.take("mark", ":")
                low = int(self.take("num"))
            self.take("mark", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.buses:
            return [f"{name}[{bit}]" for bit in reversed(self.buses[name])]
        return [name]

    def instance(self):
        cell = self.take("id")
        if self.peek()[1] == "#":
            self.fail("parameters on an instance")
        name = self.take("id")
        pins = []
        self.take("mark", "(")
        while self.peek()[1] != ")":
            self.take("mark", ".")
            pin = self.take("id")
            self.take("mark", "(")
            nets = [] if self.peek()[1] == ")" else self.expression()
            self.take("mark", ")")
            pins.append((pin, [net for net in nets if net is not None]))
            if self.peek()[1] == ",":
                self.take("mark", ",")
            elif self.peek()[1] != ")":
                self.fail("unparsed pin list")
        self.take("mark", ")")
        self.take("mark", ";")
        if name in self.cells:
            self.fail(f"instance {name} appears twice")
        self.cells[name] = (cell, pins)


def resolve(alias, net):
    seen = set()
    while net in alias and net not in seen:
        seen.add(net)
        net = alias[net]
    return net


def port_bits(netlist, name):
    if name in netlist.buses:
        return [f"{name}[{bit}]" for bit in netlist.buses[name]]
    return [name]


def is_output(cell, pin):
    for prefix, tie_pin in TIE_OUTPUTS.items():
        if cell.startswith(prefix):
            return pin == tie_pin
    return pin in OUTPUT_PINS


def is_clock_pin(cell, pin):
    if STANDARD_CELL.search(cell):
        return pin == "CLK"
    return pin == "clk" or pin.endswith("_clk")


# a macro pin drives its net when no cell or input port does
class Graph:
    def __init__(self, netlist):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.port_driven = set()
        macro_pins = []

        for name, direction in netlist.ports.items():
            for net in port_bits(netlist, name):
                net = resolve(netlist.alias, net)
                if direction == "input":
                    self.port_driven.add(net)

        for name, (cell, pins) in netlist.cells.items():
            standard = STANDARD_CELL.search(cell)
            for pin, nets in pins:
                for net in nets:
                    net = resolve(netlist.alias, net)
                    if not standard:
                        macro_pins.append((name, pin, net))
                    elif is_output(cell, pin):
                        self.drivers[net].append((name, pin))
                        self.outputs[name].append((pin, net))
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append((pin, net))

        for name, pin, net in macro_pins:
            if self.drivers[net] or net in self.port_driven:
                self.loads[net].append((name, pin))
                self.inputs[name].append((pin, net))
            else:
                self.drivers[net].append((name, pin))
                self.outputs[name].append((pin, net))

        multiple = [net for net, cells in self.drivers.items() if len(cells) > 1
                    and all(STANDARD_CELL.search(netlist.cells[c][0]) for c, _ in cells)]
        if multiple:
            raise Failure(f"{netlist.path}: {len(multiple)} nets with more than one driver, "
                          f"the first {multiple[0]}")


# regions

def unit_region(level, name):
    for pattern, label in LEVELS[level]["units"]:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def clock_tree(netlist, graph):
    cells = netlist.cells

    # a gate inside a unit belongs to that unit, so only flat gates join the tree
    def is_tree_cell(name):
        cell = cells[name][0]
        if not STANDARD_CELL.search(cell):
            return False
        return BUFFER_CELL.match(cell) or ("." not in name and CLOCK_GATE_CELL.match(cell))

    # a tree buffer ahead of a clock mux is only found by the tree builder's name
    tree = {name for name in cells if CLOCK_BUFFER_NAME.match(name) and is_tree_cell(name)}
    pending = [net for name in tree for pin, net in graph.inputs[name] if pin in ("A", "CLK")]
    for name, (cell, pins) in cells.items():
        for pin, nets in pins:
            if is_clock_pin(cell, pin):
                pending.extend(resolve(netlist.alias, net) for net in nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for driver, _ in graph.drivers.get(net, []):
            if is_tree_cell(driver) and driver not in tree:
                tree.add(driver)
                pending.extend(net for pin, net in graph.inputs[driver]
                               if pin in ("A", "CLK"))

    # forwarded clocks and dummy loads hang off the tree without reaching a register
    grown = True
    while grown:
        grown = False
        for name in list(tree):
            for _, net in graph.outputs[name]:
                for load, _ in graph.loads.get(net, []):
                    if load not in tree and is_tree_cell(load) \
                            and not CLOCK_GATE_CELL.match(cells[load][0]):
                        tree.add(load)
                        grown = True

    # the gate or root that each buffer hangs below
    source = {}

    def clock_driver(name):
        clock_in = [net for pin, net in graph.inputs[name] if pin in ("A", "CLK")]
        drivers = graph.drivers.get(clock_in[0], []) if clock_in else []
        return drivers[0][0] if drivers else None

    for name in tree:
        chain = []
        upstream = clock_driver(name)
        while upstream in tree and upstream not in source and upstream not in chain \
                and not CLOCK_GATE_CELL.match(cells[upstream][0]):
            chain.append(upstream)
            upstream = clock_driver(upstream)
        if upstream in chain:
            found = None
        elif upstream in source and not CLOCK_GATE_CELL.match(cells[upstream][0]):
            found = source[upstream]
        else:
            found = upstream
        for member in [name] + chain:
            source[member] = found

    return tree, source


def match_netlist(instances, netlist, physical):
    missing = [name for name in instances if name not in physical and name not in netlist.cells]
    if missing:
        raise Failure(f"{len(missing)} instances of the power table are not in the netlist, "
                      f"the first {missing[0]}")
    extra = [name for name in netlist.cells if name not in instances]
    if extra:
        raise Failure(f"{len(extra)} netlist cells have no power figure, the first {extra[0]}")


def assign_regions(level, instances, netlist, graph):
    settings = LEVELS[level]
    region = {}
    anchor = {}
    how = Counter()

    for name, (cell, *_rest) in instances.items():
        if PHYSICAL_CELL.match(cell):
            region[name] = PHYSICAL_ROW
            how["decap, fill and taps by cell name"] += 1

    match_netlist(instances, netlist, region)

    tree, source = clock_tree(netlist, graph)
    flow_cells = []
    for name, (cell, _) in netlist.cells.items():
        unit = unit_region(level, name) if "." in name else None
        if name in tree:
            region[name] = None
        elif not STANDARD_CELL.search(cell):
            if cell in LEVELS:
                region[name] = "partitions"
                anchor[name] = "partition pin buffers"
            else:
                region[name] = "SRAM macros"
                anchor[name] = unit or name.split(".")[0]
            how["macros by cell"] += 1
        elif "." in name:
            region[name] = unit or name.split(".")[0]
            how["by hierarchy"] += 1
        elif name.startswith("spare_"):
            region[name] = "spares"
            how["spares by name"] += 1
        elif OWN_CELL.search(name):
            region[name] = "top-module logic"
            how["top-module logic by name"] += 1
        else:
            region[name] = None
            flow_cells.append(name)

    # clock buffers below a gate of a gated region go with it
    for name in tree:
        gate = source.get(name)
        gated = settings["gated"]
        if gate in region and region[gate] and gated and gated.match(region[gate]) \
                and CLOCK_GATE_CELL.match(netlist.cells[gate][0]):
            region[name] = region[gate]
            how["clock tree below a gate"] += 1
        else:
            region[name] = settings["clock"]
            how["clock tree"] += 1

    def neighbour_region(name):
        return anchor.get(name, region.get(name))

    neighbours = {}
    for name in flow_cells:
        driving = [driver for _, net in graph.inputs[name]
                   for driver, _ in graph.drivers.get(net, []) if driver != name]
        driven = [load for _, net in graph.outputs[name]
                  for load, _ in graph.loads.get(net, []) if load != name]
        neighbours[name] = (driving, driven)

    # data buffers follow their neighbours until nothing moves
    passes = 0
    changed = True
    while changed:
        changed = False
        passes += 1
        if passes > 200:
            raise Failure("the connectivity assignment does not settle in 200 passes")
        for name in flow_cells:
            driving, driven = neighbours[name]
            votes = Counter()
            driver_votes = Counter()
            for other in set(driving) | set(driven):
                other_region = neighbour_region(other)
                if other_region:
                    votes[other_region] += 1
            for other in set(driving):
                other_region = neighbour_region(other)
                if other_region:
                    driver_votes[other_region] += 1
            if not votes:
                continue
            best = max(votes.values())
            tied = sorted(key for key, count in votes.items() if count == best)
            choice = max(tied, key=lambda key: (driver_votes[key], -tied.index(key)))
            if region[name] != choice:
                region[name] = choice
                changed = True

    unassigned = [name for name in flow_cells if region[name] is None]
    how["by connectivity"] = len(flow_cells) - len(unassigned)
    return region, tree, how, unassigned, passes


# report figures

def read_report(path):
    if not Path(path).is_file():
        raise Failure(f"no report {path}")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{path} has no figure {key}")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    blocks = {}
    for note in notes:
        match = re.search(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if match:
            blocks[match.group(1)] = float(match.group(2))

    # a block's power given to the run as power.macro_mw, in the file written beside the run
    given = Path(path).parent.parent / f"{Path(path).parent.name}.partition.toml"
    if given.is_file():
        with open(given, "rb") as handle:
            for cell, value in tomllib.load(handle).get("power", {}).get("macro_mw", {}).items():
                if not isinstance(value, (int, float)):
                    raise Failure(f"{given}: macro_mw.{cell} is not a number")
                blocks[cell] = float(value)
    return figures, blocks


def tabulate(instances, region, netlist, figures, blocks):
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage) in instances.items():
        row = rows[region[name]]
        row[0] += 1
        row[1] += leakage * 1e3
        row[2] += internal * 1e3
        row[3] += switching * 1e3

    notes = []
    if figures is None:
        if "partitions" in rows or "SRAM macros" in rows:
            notes.append("macro power is only what the instance table holds, without --report")
        return rows, notes

    block_count = Counter(cell for name, (cell, _) in netlist.cells.items()
                          if region[name] == "partitions")
    for cell, count in block_count.items():
        if cell not in blocks:
            raise Failure(f"the report gives no figure for the {count} {cell} blocks")
        rows["partitions"][4] += count * blocks[cell]
    table_macros = sum(instances[name][1] + instances[name][2] + instances[name][3]
                       for name in instances if region[name] in ("partitions", "SRAM macros")) * 1e3
    stated = figures["macro_power_mw"] - rows["partitions"][4] - table_macros if (
        "partitions" in rows or "SRAM macros" in rows) else figures["macro_power_mw"]
    if stated < -0.005 * figures["macro_power_mw"]:
        raise Failure(f"macro_power_mw {figures['macro_power_mw']:.3f} mW is below the "
                      f"macros' own figures")
    if abs(stated) > 1e-9:
        if "SRAM macros" not in rows:
            raise Failure(f"{stated:.3f} mW of macro power has no macro to go with")
        rows["SRAM macros"][4] += stated
    if "partitions" in rows:
        notes.append("partitions: each block counts with the power of its own sign-off run")
    if "SRAM macros" in rows:
        notes.append(f"SRAM macros: {table_macros:.3f} mW from their Liberty models and "
                     f"{max(stated, 0):.3f} mW that the report adds, both estimates, so the "
                     f"sum is an estimate too")
    return rows, notes


def row_order(level, rows):
    def key(label):
        if label.startswith("carrier "):
            return (0, int(label.split()[1]), label)
        if label == PHYSICAL_ROW:
            return (4, 0, label)
        if label in (LEVELS[level]["clock"],):
            return (3, 0, label)
        if label in FIXED_ROWS:
            return (2, FIXED_ROWS.index(label), label)
        return (1, 0, label)
    return sorted(rows, key=key)


def format_table(level, rows, order=None, title="region"):
    macro_column = any(row[4] for row in rows.values())
    heading = [title, "cells", "leakage", "internal", "switching"]
    heading += ["macro"] if macro_column else []
    heading += ["total"]
    lines = []
    body = []
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for label in order or row_order(level, rows):
        row = rows[label]
        body.append((label, row))
        sums = [a + b for a, b in zip(sums, row)]
    body.append(("sum", sums))

    width = max(len(label) for label, _ in body + [(title, None)])
    lines.append(f"{heading[0]:<{width}}  " + "  ".join(f"{text:>10}" for text in heading[1:]))
    for label, row in body:
        figures = [f"{row[0]:>10d}"] + [f"{value:>10.3f}" for value in row[1:4]]
        if macro_column:
            figures.append(f"{row[4]:>10.3f}")
        figures.append(f"{sum(row[1:]):>10.3f}")
        if label == "sum":
            lines.append("-" * (width + 12 * len(figures)))
        lines.append(f"{label:<{width}}  " + "  ".join(figures))
    return lines, sum(sums[1:])


# gated regions

def pending_listed(path, key):
    if not Path(path).is_file():
        raise Failure(f"no pending list {path}")
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if fields[0] == key:
            if len(fields) < 2 or not fields[1].strip():
                raise Failure(f"{path}:{number}: {key} is listed without a reason")
            return fields[1].strip()
    return None


def gated_check(args, instances, region, tree, graph, out):
    live, dropped = f"carrier {args.live}", f"carrier {args.dropped}"
    dynamic = Counter()
    for name, (cell, internal, switching, leakage) in instances.items():
        dynamic[region[name]] += (internal + switching) * 1e3
    for label in (live, dropped):
        if label not in set(region.values()):
            raise Failure(f"the run has no region {label}")
    if dynamic[live] <= 0:
        raise Failure(f"{live} draws no dynamic power, so there is no ratio")
    ratio = 100 * dynamic[dropped] / dynamic[live]

    out("")
    out(f"dynamic power of {live} (live): {dynamic[live]:.3f} mW")
    out(f"dynamic power of {dropped} (dropped): {dynamic[dropped]:.3f} mW")
    out(f"ratio: {ratio:.2f} % (bound {args.bound:g} %)")

    members = [name for name in instances if region[name] == dropped]
    ranked = sorted(members, key=lambda name: -(instances[name][1] + instances[name][2]))[:10]
    out("")
    out(f"highest dynamic power in {dropped}:")
    for name in ranked:
        cell, internal, switching, _ = instances[name]
        nets = sorted({net for _, net in graph.outputs.get(name, [])})
        out(f"  {(internal + switching) * 1e3:8.4f} mW  {name} ({cell}) drives "
            f"{', '.join(nets) if nets else 'no net'}")

    blocks = Counter()
    for name in members:
        parts = name.split(".")
        if name in tree:
            block = "clock buffers below the gate"
        elif len(parts) == 1:
            block = "flat cells"
        else:
            block = ".".join(parts[:min(3, len(parts) - 1)])
        blocks[block] += (instances[name][1] + instances[name][2]) * 1e3
    out("")
    out(f"dynamic power of {dropped} by block:")
    for block, power in blocks.most_common(10):
        out(f"  {power:8.4f} mW  {block}")

    if ratio <= args.bound:
        out(f"PASS: {dropped} draws {ratio:.2f} % of {live}'s dynamic power")
        return 0
    reason = pending_listed(args.pending, args.key) if args.pending else None
    if reason:
        out(f"LISTED: {dropped} draws {ratio:.2f} % of {live}'s dynamic power, above "
            f"{args.bound:g} %, and {args.key} is pending ({reason})")
        return 0
    out(f"FAIL: {dropped} draws {ratio:.2f} % of {live}'s dynamic power, above {args.bound:g} %")
    return 1


# cell classes

def flavour(cell):
    match = STANDARD_CELL.search(cell)
    return match.group(1) if match else None


def assign_classes(instances, netlist, graph):
    classes = {}
    for name, (cell, *_rest) in instances.items():
        if PHYSICAL_CELL.match(cell):
            classes[name] = PHYSICAL_ROW
    match_netlist(instances, netlist, classes)

    tree, _ = clock_tree(netlist, graph)
    for name, (cell, pins) in netlist.cells.items():
        if not STANDARD_CELL.search(cell):
            classes[name] = "partitions" if cell in LEVELS else "SRAM macros"
            continue

        # a clock pin on a cell of no known sequential kind would hide it among the logic
        clocked = any(pin == "CLK" for pin, _ in pins)
        sequential = bool(SEQUENTIAL_CELL.match(cell) or CLOCK_GATE_CELL.match(cell))
        if clocked != sequential:
            raise Failure(f"{name} ({cell}) has {'a' if clocked else 'no'} CLK pin, and its "
                          f"cell name says {'it is' if sequential else 'it is not'} sequential")

        if "." not in name and name.startswith("spare_"):
            classes[name] = "spare cells"
        elif CLOCK_GATE_CELL.match(cell):
            classes[name] = "clock gates"
        elif SEQUENTIAL_CELL.match(cell):
            classes[name] = "flip-flops"
        elif name in tree:
            classes[name] = "clock-tree buffers and inverters"
        else:
            classes[name] = f"combinational {FLAVOURS[flavour(cell)]}"
    return classes


def read_recovery(path):
    if not Path(path).is_file():
        raise Failure(f"no cell list {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != list(RECOVERY_COLUMNS):
        raise Failure(f"{path} does not begin with the columns {', '.join(RECOVERY_COLUMNS)}")

    cells = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(RECOVERY_COLUMNS):
            raise Failure(f"{path}:{number}: {len(fields)} fields, expected "
                          f"{len(RECOVERY_COLUMNS)}")
        name, start, final, slack, status = fields
        name = re.sub(r"\\(.)", r"\1", name)
        if not name or name in cells:
            raise Failure(f"{path}:{number}: empty or repeated instance in '{line}'")
        if slack != "none":
            try:
                float(slack)
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed slack in '{line}'")
        if status in MOVES:
            expected = MOVES[status]
        elif status in KEPT:
            expected = (KEPT[status], KEPT[status])
        elif status in UNCHANGED:
            expected = None
        else:
            raise Failure(f"{path}:{number}: unknown status '{status}'")
        base = STANDARD_CELL.sub("", start)
        if not flavour(start) or not flavour(final) or STANDARD_CELL.sub("", final) != base:
            raise Failure(f"{path}:{number}: {start} and {final} are not two flavours of one cell")
        if expected and (flavour(start), flavour(final)) != expected:
            raise Failure(f"{path}:{number}: {status} does not go from {start} to {final}")
        if expected is None and start != final:
            raise Failure(f"{path}:{number}: {status} but {start} became {final}")
        cells[name] = (final, status)
    if not cells:
        raise Failure(f"{path} holds no cells")
    return cells


def split_by_recovery(classes, instances, recovery):
    foreign = [name for name in recovery if name not in instances]
    if foreign:
        raise Failure(f"{len(foreign)} cells of the cell list are not in the power run, "
                      f"the first {foreign[0]}")
    wrong = [name for name, (final, _) in recovery.items() if instances[name][0] != final]
    if wrong:
        name = wrong[0]
        raise Failure(f"{len(wrong)} cells of the cell list have another master in the power "
                      f"run, the first {name} ({recovery[name][0]} in the list, "
                      f"{instances[name][0]} in the run)")

    unlisted = []
    outside = Counter()
    for name, label in list(classes.items()):
        status = recovery[name][1] if name in recovery else None
        if not label.startswith("combinational "):
            if status in MOVES:
                outside[label] += 1
            continue
        if status is None:
            unlisted.append(name)
        elif status in MOVES:
            classes[name] = f"{label}, {RECOVERY_SPLIT[0]}"
        elif status in KEPT:
            classes[name] = f"{label}, {RECOVERY_SPLIT[1]}"
        else:
            classes[name] = f"{label}, {RECOVERY_SPLIT[2]}"
    if unlisted:
        raise Failure(f"{len(unlisted)} combinational cells are not in the cell list, "
                      f"the first {unlisted[0]}")
    return outside


def class_order(rows):
    order = []
    for label in CLASS_ROWS:
        order += [label] if label in rows else []
        order += [f"{label}, {part}" for part in RECOVERY_SPLIT if f"{label}, {part}" in rows]
    unknown = [label for label in rows if label not in order]
    if unknown:
        raise Failure(f"no place in the table for the class {unknown[0]}")
    return order


def classes_mode(args, instances, netlist, graph, out):
    classes = assign_classes(instances, netlist, graph)
    recovery = read_recovery(args.cells) if args.cells else None
    outside = split_by_recovery(classes, instances, recovery) if recovery else Counter()

    figures, blocks = read_report(args.report) if args.report else (None, {})
    if figures is not None and not isinstance(figures.get("leakage_power_mw"), (int, float)):
        raise Failure(f"{args.report} has no figure leakage_power_mw")
    rows, notes = tabulate(instances, classes, netlist, figures, blocks)
    order = class_order(rows)
    if "SRAM macros" in rows:
        rows[SRAM_LABEL] = rows.pop("SRAM macros")
        order[order.index("SRAM macros")] = SRAM_LABEL
    if "partitions" in rows:
        notes.append("partitions: the leakage column leaves their leakage out, as the report's "
                     "leakage_power_mw does, and the macro column holds it with the rest of "
                     "their power")

    out(f"power by cell class of {args.level} (mW), {args.instances}")
    lines, total = format_table(args.level, rows, order, "class")
    for line in lines:
        out(line)
    out("")
    for note in notes:
        out(note)

    if recovery:
        moved = Counter(status for _, status in recovery.values() if status in MOVES)
        leakage = Counter()
        for name, (_, status) in recovery.items():
            if status in MOVES:
                leakage[status] += instances[name][3] * 1e3
        out(f"cells changed by the recovery, {args.cells}: "
            + ", ".join(f"{moved[move]} {move} ({leakage[move]:.3f} mW leakage now)"
                        for move in MOVES)
            + f", {sum(moved.values())} in all")
        if outside:
            out("changed cells outside the combinational classes: "
                + ", ".join(f"{count} {label}" for label, count in sorted(outside.items())))
        else:
            out("changed cells outside the combinational classes: none")

    status = 0
    if figures is None:
        out("no report given, so the sums are not compared")
        return status
    leakage_sum = sum(row[1] for row in rows.values())
    stated = figures["leakage_power_mw"]
    difference = 100 * (leakage_sum - stated) / stated if stated else float("inf")
    out(f"report leakage_power_mw {stated:.3f} mW, sum of classes {leakage_sum:.3f} mW, "
        f"difference {difference:+.3f} %")
    if not abs(difference) <= 0.5:
        out("FAIL: the classes' leakage and the report differ by more than 0.5 %")
        status = 1
    difference = 100 * (total - figures["power_mw"]) / figures["power_mw"]
    out(f"report power_mw {figures['power_mw']:.3f} mW, sum of classes {total:.3f} mW, "
        f"difference {difference:+.3f} %")
    if abs(difference) > 0.5:
        out("FAIL: the classes and the report differ by more than 0.5 %")
        status = 1
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report")
    parser.add_argument("--out")
    parser.add_argument("--live", type=int)
    parser.add_argument("--dropped", type=int)
    parser.add_argument("--bound", type=float, default=5.0)
    parser.add_argument("--pending")
    parser.add_argument("--key", default="dropped_region_power")
    parser.add_argument("--classes", action="store_true")
    parser.add_argument("--cells")
    args = parser.parse_args()
    if args.cells and not args.classes:
        parser.error("--cells goes with --classes")
    if args.classes and args.live is not None:
        parser.error("--classes has no gated check")
    if (args.live is None) != (args.dropped is None):
        parser.error("--live and --dropped go together")
    if args.live is not None and not LEVELS[args.level]["gated"]:
        parser.error(f"{args.level} has no gated regions")
    if ":" in args.key or not args.key.strip():
        parser.error("a pending key is a word without a colon")

    text = []

    def out(line):
        print(line)
        text.append(line)

    instances = read_instances(args.instances)
    netlist = Netlist(args.netlist)
    graph = Graph(netlist)
    if args.classes:
        status = classes_mode(args, instances, netlist, graph, out)
        if args.out:
            Path(args.out).write_text("\n".join(text) + "\n")
        return status

    region, tree, how, unassigned, passes = assign_regions(args.level, instances, netlist,
                                                          graph)
    if unassigned:
        raise Failure(f"{len(unassigned)} cells are left without a region, the first "
                      f"{unassigned[0]}")
    figures, blocks = read_report(args.report) if args.report else (None, {})
    rows, notes = tabulate(instances, region, netlist, figures, blocks)

    out(f"power by region of {args.level} (mW), {args.instances}")
    lines, total = format_table(args.level, rows)
    for line in lines:
        out(line)
    out("")
    for note in notes:
        out(note)
    out("cells: " + ", ".join(f"{count} {label}" for label, count in how.items())
        + f", {len(unassigned)} unassigned ({passes} passes)")

    clock = defaultdict(lambda: [0, 0.0])
    for name in tree:
        clock[region[name]][0] += 1
        clock[region[name]][1] += sum(instances[name][1:]) * 1e3
    line = "clock buffers: " + ", ".join(f"{count} in {label} ({power:.3f} mW)"
                                         for label, (count, power) in sorted(clock.items()))
    if figures is not None and isinstance(figures.get("clock_power_mw"), (int, float)):
        line += f", report clock_power_mw {figures['clock_power_mw']:.3f} mW"
    out(line)

    status = 0
    if figures is not None:
        difference = 100 * (total - figures["power_mw"]) / figures["power_mw"]
        out(f"report power_mw {figures['power_mw']:.3f} mW, sum of regions {total:.3f} mW, "
            f"difference {difference:+.3f} %")
        if abs(difference) > 0.5:
            out("FAIL: the regions and the report differ by more than 0.5 %")
            status = 1

    if args.live is not None:
        status |= gated_check(args, instances, region, tree, graph, out)

    if args.out:
        Path(args.out).write_text("\n".join(text) + "\n")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"power_regions: {failure}", file=sys.stderr)
        sys.exit(1)
