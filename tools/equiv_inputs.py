#!/usr/bin/env python3
"""Inputs of the equivalence check: the netlist copy and the eqcheck job file."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"equiv_inputs: {message}")


def strip_netlist(arguments):
    with open(arguments.netlist) as handle:
        text = handle.read()

    header = re.search(r"^module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]

    # removed outputs leave the port list and become wires
    for name in arguments.remove_port:
        if name not in ports:
            fail(f"{arguments.top} has no port {name}")
        ports.remove(name)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    for name in arguments.remove_port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            fail(f"no output declaration of {name}")

    # physical cells without pins, which no library describes
    for cell in arguments.drop_cell:
        pattern = re.compile(r"^\s*" + re.escape(cell) + r"\s+\S+\s*\(\s*\);\n", re.M)
        text, count = pattern.subn("", text)
        left = len(re.findall(r"^\s*" + re.escape(cell) + r"\s", text, re.M))
        if left:
            fail(f"{left} instances of {cell} have pins and were kept")
        print(f"equiv_inputs: {count} instances of {cell} dropped")

    # spare cells that an ECO put to use take the names of the registers that they hold
    pairs = []
    if arguments.rename_file:
        with open(arguments.rename_file) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    fields = line.split()
                    if len(fields) != 2:
                        fail(f"unread line in {arguments.rename_file}: {line.strip()}")
                    pairs.append(fields)
    for old_name, new_name in pairs:
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(old_name) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + new_name + " " + match.group(2), text)
        if count != 1:
            fail(f"{count} instances named {old_name}")
        print(f"equiv_inputs: {old_name} renamed {new_name}")

    with open(arguments.output, "w") as handle:
        handle.write(text)


def quoted_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(arguments):
    lines = [
        "input_paths:",
        f"  - {quoted_list([arguments.reference, arguments.reference + '.boxes'])}",
        f"  - {quoted_list([arguments.netlist, arguments.reference + '.boxes'])}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted_list(arguments.liberty)}",
        "mode: replace",
        f"golden_x: {arguments.golden_x}",
        "coarse_cells: true",
        f"clock: {quoted_list(arguments.clock)}",
        # Needed with several clocks. Glitches and crossings then go unchecked.
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in
                                   (item.split("=") for item in arguments.constant)) + "}",
        f"hints: {quoted_list(arguments.stages)}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        f"report_json: '{arguments.report}'",
        f"log_file: '{arguments.log}'",
    ]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)

netlist = commands.add_parser("netlist")
netlist.add_argument("netlist")
netlist.add_argument("--top", required=True)
netlist.add_argument("--remove-port", action="append", default=[])
netlist.add_argument("--drop-cell", action="append", default=[])
netlist.add_argument("--rename-file")
netlist.add_argument("-o", "--output", required=True)
netlist.set_defaults(run=strip_netlist)

job = commands.add_parser("job")
job.add_argument("--top", required=True)
job.add_argument("--reference", required=True)
job.add_argument("--netlist", required=True)
job.add_argument("--stages", required=True, nargs="+")
job.add_argument("--liberty", nargs="+", required=True)
job.add_argument("--clock", nargs="+", required=True)
job.add_argument("--constant", nargs="+", default=[])
job.add_argument("--golden-x", default="free")
job.add_argument("--threads", type=int, default=4)
job.add_argument("--wall", type=int, default=3600)
job.add_argument("--report", required=True)
job.add_argument("--log", required=True)
job.add_argument("-o", "--output", required=True)
job.set_defaults(run=write_job)

arguments = parser.parse_args()
arguments.run(arguments)
