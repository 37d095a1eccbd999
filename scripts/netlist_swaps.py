#!/usr/bin/env python3
"""Compare two Verilog netlists of one layout before and after flavour swaps: the second must
equal the first with each listed instance's cell replaced by the listed cell, and nothing else."""
import argparse
import re
import sys


def read(path):
    try:
        return open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"NETLIST SWAPS ERROR: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--swap", nargs=2, action="append", metavar=("INSTANCE", "CELL"), required=True,
                        help="an instance and the cell it takes")
    args = parser.parse_args()
    before, after = read(args.before), read(args.after)
    expected = list(before)
    for instance, cell in args.swap:
        name = re.escape(instance if "." not in instance and "[" not in instance else "\\" + instance + " ")
        pattern = re.compile(r"^(\s*)(\S+)(\s+" + name + r"\s*\()")
        hits = [index for index, line in enumerate(expected) if pattern.match(line)]
        if len(hits) != 1:
            sys.exit(f"NETLIST SWAPS FAIL: instance {instance} found {len(hits)} times in {args.before}")
        index = hits[0]
        old = pattern.match(expected[index]).group(2)
        if re.sub(r"_(L|R|SL)$", "", old) != re.sub(r"_(L|R|SL)$", "", cell) or old == cell:
            sys.exit(f"NETLIST SWAPS FAIL: {instance} is {old}, which {cell} is no other flavour of")
        expected[index] = pattern.sub(lambda match: match.group(1) + cell + match.group(3), expected[index])
        print(f"swap {instance}: {old} to {cell}")
    if len(expected) != len(after):
        sys.exit(f"NETLIST SWAPS FAIL: {len(after)} lines, {len(expected)} expected")
    differing = [index for index, (want, have) in enumerate(zip(expected, after)) if want != have]
    for index in differing[:10]:
        print(f"line {index + 1}: expected {expected[index].strip()!r}, found {after[index].strip()!r}")
    if differing:
        sys.exit(f"NETLIST SWAPS FAIL: {len(differing)} lines differ beyond the {len(args.swap)} swaps")
    print(f"NETLIST SWAPS PASS: {args.after} equals {args.before} with {len(args.swap)} flavour swaps")


if __name__ == "__main__":
    main()
