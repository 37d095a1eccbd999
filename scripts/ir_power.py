#!/usr/bin/env python3
"""Write the per-instance power (instance, watts) that scripts/ir_grid.tcl attaches to the grid: each
instance's total from a power run's instance table, each SRAM with the specification's 3 mW added,
and each partition instance with one figure for the whole partition."""
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="instance table with the columns instance, cell and total_w")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power added to every instance of CELL")
    parser.add_argument("--partition-mw", type=float, help="power of each partition instance")
    parser.add_argument("--partition-cell", default="duc_partition")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every figure")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    added = {}
    for item in args.macro_mw:
        cell, _, value = item.partition("=")
        added[cell] = float(value) * 1e-3

    total = 0.0
    count = 0
    with open(args.instances) as handle, open(args.output, "w") as out:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"ir_power: unexpected header in {args.instances}: {header}")
        column = header.index("total_w")
        for row in reader:
            if len(row) != len(header):
                sys.exit(f"ir_power: unparsed line in {args.instances}: {row}")
            name, cell, watts = row[0], row[1], float(row[column])
            if cell == args.partition_cell:
                if args.partition_mw is None:
                    sys.exit(f"ir_power: {name} is a partition and no --partition-mw was given")
                watts = args.partition_mw * 1e-3
            watts = (watts + added.get(cell, 0.0)) * args.scale
            if watts > 0.0:
                out.write(f"{name}\t{watts:.9e}\n")
                total += watts
                count += 1
    if not count:
        sys.exit(f"ir_power: no instance with power in {args.instances}")
    print(f"ir_power: {count} instances, {total * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
