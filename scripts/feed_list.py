#!/usr/bin/env python3
"""Turn a feed-point table (sources.VDD and sources.VSS under [power]) into the plain list that
scripts/ir_grid.tcl reads: layer, x and y in um, a point a line."""
import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("feeds")
    parser.add_argument("--net", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    with open(args.feeds, "rb") as handle:
        table = tomllib.load(handle)
    points = table.get("power", {}).get("sources", {}).get(args.net)
    if not points:
        sys.exit(f"feed_list: no feed points of {args.net} in {args.feeds}")
    with open(args.output, "w") as out:
        for layer, x, y in points:
            out.write(f"{layer} {x} {y}\n")
    print(f"feed_list: {len(points)} points of {args.net}")


if __name__ == "__main__":
    main()
