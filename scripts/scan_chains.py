#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist into the table that the scan shift testbench reads."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
AND_GATE = re.compile(r"^AND2")
PASS_CELL_DEPTH = 16


class NetlistError(Exception):
    pass


def read_tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_names(tokens, start):
    """Reads one connection expression; returns its bits, most significant first."""
    if tokens[start] == "{":
        bits = []
        position = start + 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            names, position = net_names(tokens, position)
            bits.extend(names)
        return bits, position + 1
    name = tokens[start]
    position = start + 1
    if name.startswith("\\"):
        return [name], position
    if position < len(tokens) and tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] != "]":
            raise NetlistError(f"part select on {name} is not read")
        return [f"{name}[{index}]"], position + 3
    return [name], position


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.aliases = []


def parse(path, top):
    tokens = read_tokens(path)
    modules = {}
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            module = None
            position += 1
            continue
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        if module is None or not statement:
            continue
        if statement[0] in ("input", "output", "inout", "wire"):
            width = 1
            names = statement[1:]
            if names and names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if statement[0] != "wire":
                    module.ports[name] = statement[0]
                    module.widths[name] = width
            continue
        if statement[0] == "assign":
            target, after = net_names(statement, 1)
            source, _ = net_names(statement, after + 1)
            module.aliases.extend(zip(target, source))
            continue
        master, instance = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ".":
                pin = statement[index + 1]
                if statement[index + 3] == ")":
                    index += 4
                    continue
                bits, after = net_names(statement, index + 3)
                pins[pin] = bits
                index = after + 1
            else:
                index += 1
        module.cells[instance] = (master, pins)
    if top not in modules:
        raise NetlistError(f"module {top} not found in {path}")
    return modules[top]


def port_bits(module, name):
    width = module.widths[name]
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


class Graph:
    """Loads of every net, with assigned nets merged."""

    def __init__(self, module, block_widths):
        self.module = module
        self.parent = {}
        for target, source in module.aliases:
            self.parent[self.find(target)] = self.find(source)
        self.loads = defaultdict(list)
        self.flops = []
        for instance, (master, pins) in module.cells.items():
            if SCAN_FLOP.match(master):
                self.flops.append(instance)
            for pin, bits in pins.items():
                if master in block_widths:
                    width = block_widths[master].get(pin, len(bits))
                    names = [pin] if width == 1 else [f"{pin}[{width - 1 - k}]" for k in range(len(bits))]
                else:
                    names = [pin]
                for name, net in zip(names, bits):
                    if self.input_pin(master, name, block_widths):
                        self.loads[self.find(net)].append((instance, name))
        self.enable_nets = self.uninverted("scan_en") if "scan_en" in module.ports else set()
        self.output_ports = {}
        for name, direction in module.ports.items():
            if direction == "output":
                for bit in port_bits(module, name):
                    self.output_ports.setdefault(self.find(bit), []).append(bit)

    def uninverted(self, net):
        """Nets that carry a net's value through buffers and pairs of inverters."""
        found = set()
        frontier = [(self.find(net), 0)]
        while frontier:
            current, inversions = frontier.pop()
            if (current, inversions % 2) in found:
                continue
            found.add((current, inversions % 2))
            for instance, pin in self.loads[current]:
                master = self.module.cells[instance][0]
                if BUFFER.match(master) and pin == "A":
                    frontier.append((self.output_net(instance, "Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    frontier.append((self.output_net(instance, "Y"), inversions + 1))
        return {current for current, odd in found if not odd and current is not None}

    def enable_gate(self, instance, pin):
        """Whether the pin is the chain's input of an AND gate that scan_en opens."""
        master, pins = self.module.cells[instance]
        if not AND_GATE.match(master) or pin not in ("A", "B"):
            return False
        other = pins.get("B" if pin == "A" else "A")
        return bool(other) and self.find(other[0]) in self.enable_nets

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    @staticmethod
    def input_pin(master, pin, block_widths):
        if master in block_widths:
            return pin.startswith("scan_in")
        return pin not in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")

    def output_net(self, instance, pin):
        bits = self.module.cells[instance][1].get(pin)
        return self.find(bits[0]) if bits else None

    def block_output(self, instance, pin, block_widths):
        master, pins = self.module.cells[instance]
        name, index = re.match(r"(\w+)\[(\d+)\]", pin).groups()
        bits = pins.get(name)
        width = block_widths[master][name]
        return self.find(bits[width - 1 - int(index)]) if bits else None

    def ends(self, net):
        """Chain pins reached from a net through buffers, inverters and scan_en gates, with their inversions."""
        found = []
        frontier = [(self.find(net), 0)]
        seen = set()
        for _ in range(PASS_CELL_DEPTH):
            following = []
            for current, inversions in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for port in self.output_ports.get(current, []):
                    if port.startswith("scan_out"):
                        found.append(("port", port, inversions))
                for instance, pin in self.loads[current]:
                    master = self.module.cells[instance][0]
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", instance, inversions))
                    elif pin.startswith("scan_in"):
                        found.append(("block", f"{instance}/{pin}", inversions))
                    elif BUFFER.match(master) and pin == "A":
                        following.append((self.output_net(instance, "Y"), inversions))
                    elif INVERTER.match(master) and pin == "A":
                        following.append((self.output_net(instance, "Y"), inversions + 1))
                    elif self.enable_gate(instance, pin):
                        following.append((self.output_net(instance, "Y"), inversions))
            frontier = [(net, inversions) for net, inversions in following if net is not None]
            if not frontier:
                break
        return found


def trace(graph, chains, block_widths, partition_chains):
    rows = []
    on_chain = {}
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        through = []
        while True:
            ends = graph.ends(net)
            if len(ends) != 1:
                names = ", ".join(name for _, name, _ in ends) or "nothing"
                last = flops[-1] if flops else f"scan_in[{chain}]"
                raise NetlistError(f"chain {chain}: after {len(flops)} flops ({last}) the chain reaches {names}")
            kind, name, extra = ends[0]
            inversions += extra
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise NetlistError(f"chain {chain} ends on {name}")
                break
            if kind == "block":
                instance, pin = name.split("/")
                index = int(re.search(r"\[(\d+)\]", pin).group(1))
                if partition_chains is None:
                    raise NetlistError(f"chain {chain} enters {instance}, and no partition table is given")
                length, block_inversions = partition_chains[index]
                through.append((instance, index, length))
                inversions += block_inversions
                net = graph.block_output(instance, f"scan_out[{index}]", block_widths)
                if net is None:
                    raise NetlistError(f"chain {chain}: {instance} scan_out[{index}] is not connected")
                continue
            if name in on_chain:
                raise NetlistError(f"chain {chain} reaches {name}, which is on chain {on_chain[name]}")
            on_chain[name] = chain
            flops.append(name)
            inversions += 1
            net = graph.output_net(name, "QN")
            if net is None:
                raise NetlistError(f"chain {chain}: {name} has no QN net")
        length = len(flops) + sum(part for _, _, part in through)
        rows.append((chain, length, inversions, flops, through))
    missing = [flop for flop in graph.flops if flop not in on_chain]
    return rows, missing


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                raise NetlistError(f"{path}: unreadable line: {line.strip()}")
            rows.append((int(fields[0]), int(fields[1])))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--partition-netlist", help="netlist that declares the partition's ports")
    parser.add_argument("--partition-table", help="chain table of the partition level")
    parser.add_argument("--table", required=True, help="lengths and inversions, one chain a line")
    parser.add_argument("--report", required=True, help="readable table with the end flops")
    parser.add_argument("--order", help="every chain's flops, from scan_in to scan_out")
    args = parser.parse_args()

    try:
        module = parse(args.netlist, args.top)
        block_widths = {}
        partition_chains = None
        if args.partition_table:
            partition = parse(args.partition_netlist, "duc_partition")
            block_widths["duc_partition"] = partition.widths
            partition_chains = read_table(args.partition_table)
        graph = Graph(module, block_widths)
        rows, missing = trace(graph, args.chains, block_widths, partition_chains)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    with open(args.table, "w") as handle:
        for _, length, inversions, _, _ in rows:
            handle.write(f"{length} {inversions}\n")
    with open(args.report, "w") as handle:
        handle.write(f"# generated by scripts/scan_chains.py from {args.netlist}\n")
        handle.write("# chain  length  inversions  own flops  first flop  last flop  partition chain\n")
        for chain, length, inversions, flops, through in rows:
            first = flops[0] if flops else "-"
            last = flops[-1] if flops else "-"
            blocks = " ".join(f"{instance}:{index}:{part}" for instance, index, part in through) or "-"
            handle.write(f"{chain} {length} {inversions} {len(flops)} {first} {last} {blocks}\n")
        handle.write(f"# {len(graph.flops)} scan flops, {len(missing)} on no chain\n")
    if args.order:
        with open(args.order, "w") as handle:
            handle.write(f"# generated by scripts/scan_chains.py from {args.netlist}\n")
            handle.write("# chain  position  flop, position 0 next to scan_in\n")
            for chain, _, _, flops, _ in rows:
                for position, flop in enumerate(flops):
                    handle.write(f"{chain} {position} {flop}\n")
    for chain, length, inversions, flops, through in rows:
        note = "".join(f", then {instance} chain {index} ({part} flops)" for instance, index, part in through)
        print(f"chain {chain}: {length} flops, {inversions} inversions ({len(flops)} in {args.top}{note})")
    if missing:
        print(f"scan chains: {len(missing)} scan flops on no chain, first {missing[0]}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
