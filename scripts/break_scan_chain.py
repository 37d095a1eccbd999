#!/usr/bin/env python3
"""Writes a copy of a netlist in which one scan flop takes the scan input of the flop before it."""

import argparse
import re
import sys

SCAN_INPUT = re.compile(r"\.SI\(([^)]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("order", help="chain order written by scripts/scan_chains.py")
    parser.add_argument("chain", type=int)
    parser.add_argument("position", type=int, help="the flop at this position skips the one before it")
    parser.add_argument("output")
    args = parser.parse_args()

    if args.position < 1:
        print("break scan chain: the position must be 1 or more", file=sys.stderr)
        return 1
    flops = {}
    with open(args.order) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            chain, position, name = line.split()
            flops[(int(chain), int(position))] = name
    wanted = [(args.chain, args.position - 1), (args.chain, args.position)]
    if any(key not in flops for key in wanted):
        print(f"break scan chain: chain {args.chain} has no position {args.position}", file=sys.stderr)
        return 1

    with open(args.netlist) as handle:
        text = handle.read()

    def statement(name):
        start = text.index(f" {name} ")
        return start, text.index(";", start)

    start, end = statement(flops[wanted[0]])
    source = SCAN_INPUT.search(text, start, end).group(1)
    start, end = statement(flops[wanted[1]])
    edited = SCAN_INPUT.sub(lambda _: f".SI({source})", text[start:end])
    with open(args.output, "w") as handle:
        handle.write(text[:start] + edited + text[end:])
    print(f"chain {args.chain}: {flops[wanted[1]]} now takes its scan input from {source.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
