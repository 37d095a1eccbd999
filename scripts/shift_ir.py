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


def drops(path, net, volts):
    """{(instance, terminal): drop in volts} from a voltage file of the grid analyzer."""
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
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    shift = drops(args.shift, args.net, args.volts)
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
    print(f"{args.label} {args.net}: shift {percent(shift_worst[1]):.4f}% at {shift_worst[0][0]}")

    faults = []
    if abs(percent(full_worst[1]) - reference) > args.tolerance:
        faults.append(f"full load {percent(full_worst[1]):.4f}% against sign-off's {reference:.4f}%, "
                      f"more than {args.tolerance} points apart")
    over = [(node, shift[node] - full[node]) for node in shift if shift[node] > full[node]]
    if over:
        node, excess = max(over, key=lambda item: item[1])
        faults.append(f"{len(over)} nodes drop more in shift than at full load, the most by "
                      f"{excess * 1e3:.4f} mV at {node[0]}")
    ratio = max(shift[node] / full[node] for node in shift if full[node] > 0)
    if faults:
        print(f"SHIFT IR FAIL {args.label} {args.net}: " + "; ".join(faults))
        sys.exit(1)
    print(f"SHIFT IR PASS {args.label} {args.net}: shift drops {percent(shift_worst[1]):.4f}% at worst, "
          f"full load {percent(full_worst[1]):.4f}%; every node drops less in shift, at most "
          f"{ratio:.3f} of its full-load drop")


if __name__ == "__main__":
    main()
