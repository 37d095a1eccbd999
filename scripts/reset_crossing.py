#!/usr/bin/env python3
"""Find registers that take the output of an asynchronously cleared register without a register between."""
import argparse
import bisect
import re
import sys
from collections import deque

ASYNC_PINS = ("RESETN", "SETN")
CLOCK_PIN = "CLK"
SYNC_MODULES = ("duc_reset_sync", "duc_sync")
KEYWORDS = {"always", "function", "generate", "genvar", "initial", "integer", "localparam", "logic",
            "parameter", "reg", "specify", "supply0", "supply1", "task", "tri", "defparam", "module"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:#=])
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class CheckError(Exception):
    pass


def read_text(path, kind):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {kind} {path}: {error.strerror}")


def read_lef(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        skip = None
        for line in read_text(path, "LEF").splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if skip:
                if words[:2] == ["END", skip]:
                    skip = None
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                skip = "PROPERTYDEFINITIONS"
            elif macro is None:
                if words[0] == "MACRO":
                    macro = {"name": words[1], "class": "", "pins": {}, "power": set()}
            elif pin is None:
                if words[0] == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = None
                elif words[:2] == ["END", macro["name"]]:
                    cells[macro["name"]] = macro
                    macro = None
            elif words[0] == "DIRECTION":
                macro["pins"][pin] = words[1]
            elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                macro["power"].add(pin)
            elif words[:2] == ["END", pin]:
                pin = None
        if macro is not None:
            raise CheckError(f"LEF {path} ends inside MACRO {macro['name']}")
    if not cells:
        raise CheckError("no MACRO in the LEF files")
    return cells


def strip_comments(text):
    return re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)


def skip_parens(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    return len(text)


def read_rtl(paths):
    """Synchronizer instance names, and the port directions of every module for black boxes."""
    instances = set()
    ports = {}
    for path in paths:
        text = strip_comments(read_text(path, "RTL file"))

        # synchronizer instances, parameters on any number of lines
        for match in re.finditer(r"(?<![\w$.])(%s)\b\s*(#?)" % "|".join(SYNC_MODULES), text):
            before = text[:match.start()].rstrip()
            if before.endswith("module"):
                continue
            position = match.end()
            if match.group(2):
                position = skip_parens(text, text.index("(", position))
            name = re.match(r"\s*(\w+)\s*(\[[^\]]*\]\s*)?\(", text[position:])
            if name:
                instances.add(name.group(1))

        # ANSI port lists
        for match in re.finditer(r"\bmodule\s+(\w+)", text):
            position = match.end()
            header = re.match(r"\s*(import\s+[\w:*,\s]+;\s*)*", text[position:])
            position += header.end()
            if text.startswith("#", position):
                position = skip_parens(text, text.index("(", position))
            opening = re.match(r"\s*\(", text[position:])
            if not opening:
                continue
            start = position + opening.end()
            end = skip_parens(text, start - 1) - 1
            directions = {}
            direction = None
            depth = 0
            item = ""
            for character in text[start:end] + ",":
                if character in "([{":
                    depth += 1
                elif character in ")]}":
                    depth -= 1
                if character == "," and depth == 0:
                    words = re.sub(r"\[[^\]]*\]", " ", item).split()
                    if words and words[0] in ("input", "output", "inout"):
                        direction = words[0].upper()
                    if words and direction:
                        directions[words[-1]] = direction
                    item = ""
                else:
                    item += character
            ports[match.group(1)] = directions
    return instances, ports


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path, "netlist")
        self.lines = [match.start() for match in re.finditer("\n", self.text)]
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            self.tokens.append((kind, value, match.start()))
        if position != len(self.text):
            raise CheckError(f"{self.where(position)}: unparsed text {self.text[position:position + 20]!r}")
        self.tokens.append(("end", "", len(self.text)))
        self.index = 0
        self.modules = {}
        while self.peek()[0] != "end":
            self.module()

    def where(self, position):
        return f"{self.path}:{bisect.bisect_left(self.lines, position) + 1}"

    def peek(self, offset=0):
        return self.tokens[min(self.index + offset, len(self.tokens) - 1)]

    def take(self, value=None):
        token = self.tokens[self.index]
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}'")
        self.index += 1
        return token

    def fail(self, message, position=None):
        token = self.peek()
        raise CheckError(f"{self.where(token[2] if position is None else position)}: {message} "
                         f"(at '{token[1]}')")

    def identifier(self):
        kind, value, _ = self.take()
        if kind not in ("name", "escaped"):
            self.index -= 1
            self.fail("expected a name")
        return value if SIMPLE_NAME.match(value) else "\\" + value

    def number(self):
        kind, value, _ = self.take()
        if kind != "number" or not value.isdigit():
            self.index -= 1
            self.fail("expected a number")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = {"name": self.identifier(), "ports": [], "directions": {}, "vectors": {}, "cells": [],
                  "assigns": []}
        if self.peek()[1] == "(":
            self.take("(")
            direction = None
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    direction = self.take()[1]
                    if self.peek()[1] == "wire":
                        self.take()
                    if self.peek()[1] == "[":
                        vector = self.range()
                    else:
                        vector = None
                name = self.identifier()
                module["ports"].append(name)
                if direction:
                    module["directions"][name] = direction
                    if vector:
                        module["vectors"][name] = vector
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
        self.take(";")
        self.modules[module["name"]] = module
        while True:
            kind, value, position = self.peek()
            if value == "endmodule" and kind == "name":
                self.take()
                return
            if kind == "end":
                self.fail(f"module {module['name']} has no endmodule")
            if kind == "name" and value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif kind == "name" and value == "assign":
                self.assign(module)
            elif kind in ("name", "escaped") and value not in KEYWORDS:
                self.instance(module)
            else:
                self.fail("unparsed statement")

    def declaration(self, module):
        keyword = self.take()[1]
        if keyword != "wire" and self.peek()[1] == "wire":
            self.take()
        vector = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if vector:
                module["vectors"][name] = vector
            if keyword != "wire":
                module["directions"][name] = keyword
            if self.peek()[1] != ",":
                break
            self.take()
        self.take(";")

    def assign(self, module):
        self.take("assign")
        while True:
            position = self.peek()[2]
            target = self.expression(module)
            self.take("=")
            value = self.expression(module)
            if len(target) != len(value):
                self.fail("assignment of unequal widths", position)
            module["assigns"].append((target, value))
            if self.peek()[1] != ",":
                break
            self.take()
        self.take(";")

    def instance(self, module):
        position = self.peek()[2]
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"instance {name}: only named connections are read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module["cells"].append((name, cell, pins, position))

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            width = value.split("'")[0] if "'" in value else ""
            digits = re.sub(r"^\d*'[sS]?[a-zA-Z]", "", value).replace("_", "")
            return [None] * (int(width) if width else max(len(digits), 1))
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            msb = self.number()
            lsb = msb
            if self.peek()[1] == ":":
                self.take()
                lsb = self.number()
            self.take("]")
        elif name in module["vectors"]:
            msb, lsb = module["vectors"][name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def display(name):
    return name.lstrip("\\")


def register_name(instance):
    return re.sub(r"\$.*$", "", display(instance))


def build(netlist, top, cells, rtl_ports):
    if top:
        if top not in netlist.modules:
            raise CheckError(f"no module {top} in {netlist.path}")
    else:
        used = {cell for module in netlist.modules.values() for _, cell, _, _ in module["cells"]}
        tops = [name for name in netlist.modules if name not in used]
        if len(tops) != 1:
            raise CheckError(f"{netlist.path}: {len(tops)} top modules, name one with --top")
        top = tops[0]
    module = netlist.modules[top]

    # instances with pin directions
    instances = []
    drivers = {}
    loads = {}
    for name, cell, pins, position in module["cells"]:
        if cell in netlist.modules:
            raise CheckError(f"{netlist.where(position)}: instance {display(name)} of module {cell} "
                             "in the netlist, only flat netlists are read")
        if cell in cells:
            macro = cells[cell]
            kind = "block" if macro["class"].startswith("BLOCK") else (
                "register" if CLOCK_PIN in macro["pins"] else "logic")
            directions = macro["pins"]
        elif cell in rtl_ports:
            kind = "block"
            directions = rtl_ports[cell]
        else:
            raise CheckError(f"{netlist.where(position)}: cell {cell} of {display(name)} is in no LEF "
                             "and no RTL file")
        inputs = []
        outputs = []
        for pin, bits in pins.items():
            if cell in cells and pin in cells[cell]["power"]:
                continue
            direction = directions.get(pin)
            if direction is None:
                base = re.sub(r"\[\d+\]$", "", pin)
                found = {value for key, value in directions.items() if re.sub(r"\[\d+\]$", "", key) == base}
                direction = found.pop() if len(found) == 1 else None
            if direction not in ("INPUT", "OUTPUT", "INOUT"):
                raise CheckError(f"{netlist.where(position)}: pin {pin} of cell {cell} ({display(name)}) "
                                 "has no known direction")
            for bit in bits:
                if bit is None:
                    continue
                if direction in ("INPUT", "INOUT"):
                    inputs.append(bit)
                    loads.setdefault(bit, []).append((len(instances), pin))
                if direction in ("OUTPUT", "INOUT"):
                    outputs.append(bit)
                    drivers.setdefault(bit, []).append(len(instances))
        instances.append({"name": name, "cell": cell, "kind": kind, "pins": pins, "inputs": inputs,
                          "outputs": outputs})

    # assignments as buffers
    for target, value in module["assigns"]:
        for left, right in zip(target, value):
            if left is None:
                raise CheckError(f"{netlist.path}: assignment to a constant in module {top}")
            inputs = [] if right is None else [right]
            for bit in inputs:
                loads.setdefault(bit, []).append((len(instances), "A"))
            drivers.setdefault(left, []).append(len(instances))
            instances.append({"name": f"assign {display(left)}", "cell": "assign", "kind": "logic",
                              "pins": {}, "inputs": inputs, "outputs": [left]})

    # output ports by bit
    output_ports = set()
    for port in module["ports"]:
        direction = module["directions"].get(port)
        if direction is None:
            raise CheckError(f"{netlist.path}: port {display(port)} of {top} has no direction")
        if direction in ("output", "inout"):
            if port in module["vectors"]:
                msb, lsb = module["vectors"][port]
                step = -1 if msb >= lsb else 1
                output_ports.update(f"{port}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                output_ports.add(port)

    # constant nets: tie cells and literals, through logic
    constant = set()
    waiting = {}
    queue = deque()
    for index, instance in enumerate(instances):
        if instance["kind"] != "logic":
            continue
        waiting[index] = len(set(instance["inputs"]))
        if waiting[index] == 0:
            queue.append(index)
    while queue:
        index = queue.popleft()
        for net in instances[index]["outputs"]:
            if net in constant or len(drivers.get(net, [])) != 1:
                continue
            constant.add(net)
            for load in {load for load, _ in loads.get(net, [])}:
                if load in waiting:
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        queue.append(load)
    return top, instances, loads, output_ports, constant


def trace(source, instances, loads, output_ports, is_stage):
    start = instances[source]["outputs"]
    seen = set(start)
    queue = deque(start)
    takers = set()
    stages = set()
    ports = set()
    while queue:
        net = queue.popleft()
        if net in output_ports:
            ports.add(display(net))
        for index, pin in loads.get(net, []):
            instance = instances[index]
            if instance["kind"] == "logic":
                for output in instance["outputs"]:
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
            elif instance["kind"] == "block":
                takers.add(f"{display(instance['name'])}/{pin}")
            elif pin in ASYNC_PINS or index == source:
                continue
            elif is_stage(register_name(instance["name"])):
                stages.add(register_name(instance["name"]))
            else:
                takers.add(register_name(instance["name"]))
    return sorted(takers), sorted(stages), sorted(ports)


def listing(names):
    return "(" + ", ".join(names) + ")" if names else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--top")
    args = parser.parse_args()

    try:
        cells = read_lef(args.lef)
        sync_instances, rtl_ports = read_rtl(args.rtl)
        netlist = Netlist(args.netlist)
        top, instances, loads, output_ports, constant = build(netlist, args.top, cells, rtl_ports)
    except CheckError as error:
        print(f"RESET CROSSING ERROR: {error}")
        return 2

    def is_stage(name):
        return any(f".{instance}.stage[" in name or name.startswith(f"{instance}.stage[")
                   for instance in sync_instances)

    sources = []
    for index, instance in enumerate(instances):
        if instance["kind"] != "register":
            continue
        nets = [bit for pin in ASYNC_PINS for bit in instance["pins"].get(pin, [])]
        if any(bit is not None and bit not in constant for bit in nets):
            sources.append(index)
    print(f"netlist {args.netlist}, top {top}: {len(instances)} instances, {len(sources)} asynchronously "
          f"cleared registers, {len(sync_instances)} synchronizer instances in the RTL")
    if not sources:
        print(f"RESET CROSSING ERROR: no register of {top} has a RESETN or SETN pin on a non-constant net")
        return 2

    beyond = 0
    failing = []
    for index in sorted(sources, key=lambda index: register_name(instances[index]["name"])):
        name = register_name(instances[index]["name"])
        takers, stages, ports = trace(index, instances, loads, output_ports, is_stage)
        extra = f", stages {listing(stages)}, output ports {listing(ports)}"
        if len(takers) > 1:
            beyond += len(takers) - 1
            failing.append(name)
            print(f"source {name}: FAIL, {len(takers)} registers take its output {listing(takers)}{extra}")
        else:
            print(f"source {name}: pass, copy {takers[0] if takers else 'none'}{extra}")

    if failing:
        registers = "register takes" if beyond == 1 else "registers take"
        print(f"RESET CROSSING FAIL: {beyond} {registers} the output of an asynchronously cleared register beyond "
              f"its registered copy, at {len(failing)} of {len(sources)} such registers {listing(failing)}")
        return 1
    print(f"RESET CROSSING PASS: {len(sources)} asynchronously cleared registers, each feeding synchronizer "
          "stages and at most one registered copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
