#!/usr/bin/env python3
"""Compare the static drop of scan shift with full load's, node by node, on one rail. Both come
from scripts/ir_grid.tcl on the same grid and feed points. The full-load figure must first agree
with sign-off's for the same power run to within the tolerance; then no node may drop more in
shift than at full load."""
import argparse
import csv
import json
import re
import sys


def drops(path, net, volts, places=None):
    """{(instance, terminal): drop in volts} from a voltage file of the grid analyzer, and each
    node's place in um into places where given."""
    found = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
            sys.exit(f"shift_ir: unexpected header in {path}: {header}")
        for row in reader:
            if len(row) != len(header):
                sys.exit(f"shift_ir: unparsed line in {path}: {row}")
            voltage = float(row[-1])
            found[(row[0], row[1])] = volts - voltage if net == "VDD" else voltage
            if places is not None:
                places[(row[0], row[1])] = (float(row[3]), float(row[4]))
    if not found:
        sys.exit(f"shift_ir: no node in {path}")
    return found


def signoff_drop(report, net):
    """sign-off's drop of one rail in percent, from its report's ir check"""
    data = json.load(open(report))
    items = data.get("checks", {}).get("ir", {}).get("items", [])
    for item in items:
        if item.get("name") == f"drop/{net}":
            match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
            if match:
                return float(match.group(1))
    sys.exit(f"shift_ir: no drop of {net} in the ir check of {report}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shift", required=True, help="voltage file of the shift run")
    parser.add_argument("--full", required=True, help="voltage file of the full-load run")
    parser.add_argument("--signoff", required=True, help="report.json of sign-off's full-load power run")
    parser.add_argument("--net", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=0.1, help="agreement with sign-off, percentage points")
    parser.add_argument("--limit", type=float, required=True, help="the level's drop limit in percent")
    parser.add_argument("--pending", help="pending list whose row KEY leaves the node bound open")
    parser.add_argument("--key", default="shift_drop_bound")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    places = {}
    shift = drops(args.shift, args.net, args.volts, places)
    full = drops(args.full, args.net, args.volts)
    if shift.keys() != full.keys():
        only = sorted(set(shift) ^ set(full))
        sys.exit(f"SHIFT IR FAIL {args.label} {args.net}: {len(only)} nodes in one run only, such as {only[0]}")

    percent = lambda volts: 100.0 * volts / args.volts
    full_worst = max(full.items(), key=lambda item: item[1])
    shift_worst = max(shift.items(), key=lambda item: item[1])
    reference = signoff_drop(args.signoff, args.net)
    print(f"{args.label} {args.net}: full load {percent(full_worst[1]):.4f}% at {full_worst[0][0]}, "
          f"sign-off {reference:.4f}%")
    print(f"{args.label} {args.net}: shift {percent(shift_worst[1]):.4f}% at {shift_worst[0][0]}, "
          f"against the level's limit of {args.limit}%")

    faults = []
    if abs(percent(full_worst[1]) - reference) > args.tolerance:
        faults.append(f"full load {percent(full_worst[1]):.4f}% against sign-off's {reference:.4f}%, "
                      f"more than {args.tolerance} points apart")
    over = [(node, shift[node] - full[node]) for node in shift if shift[node] > full[node]]
    if over:
        node, excess = max(over, key=lambda item: item[1])
        xs = [places[item][0] for item, _ in over]
        ys = [places[item][1] for item, _ in over]
        faults.append(f"{len(over)} nodes drop more in shift than at full load, the most by "
                      f"{excess * 1e3:.4f} mV at {node[0]}, all within ({min(xs):.1f}, {min(ys):.1f}) to "
                      f"({max(xs):.1f}, {max(ys):.1f}) um")
        for item, extra in sorted(over, key=lambda pair: -pair[1])[:10]:
            print(f"  over: {item[0]} at ({places[item][0]:.3f}, {places[item][1]:.3f}) um, shift "
                  f"{shift[item] * 1e3:.4f} mV, full load {full[item] * 1e3:.4f} mV")
    ratio = max(shift[node] / full[node] for node in shift if full[node] > 0)
    if percent(shift_worst[1]) > args.limit:
        print(f"SHIFT IR FAIL {args.label} {args.net}: shift drops {percent(shift_worst[1]):.4f}%, over the "
              f"limit of {args.limit}%" + "".join(f"; {fault}" for fault in faults))
        sys.exit(1)
    listed = False
    if args.pending:
        with open(args.pending) as handle:
            listed = any(line.split()[:1] == [args.key] for line in handle)
    if faults and listed:
        print(f"SHIFT IR OPEN {args.label} {args.net}: " + "; ".join(faults) + f"; listed in {args.pending} as "
              f"{args.key}; shift drops {percent(shift_worst[1]):.4f}% at worst, within the limit of {args.limit}%")
        return
    if faults:
        print(f"SHIFT IR FAIL {args.label} {args.net}: " + "; ".join(faults))
        sys.exit(1)
    print(f"SHIFT IR PASS {args.label} {args.net}: shift drops {percent(shift_worst[1]):.4f}% at worst, "
          f"full load {percent(full_worst[1]):.4f}%; every node drops less in shift, at most "
          f"{ratio:.3f} of its full-load drop")


if __name__ == "__main__":
    main()
