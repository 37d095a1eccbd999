#!/usr/bin/env python3
"""Compares the supply current of scan shift with that of full load, tile by tile.

In a resistive grid the static drop at every node is a sum of sink currents with non-negative
weights, so it cannot be larger in shift if no sink draws more in shift than at full load. The
comparison sums the instances in tiles no larger than the strap pitch, which approximates that
per-instance bound. A tile where shift draws more than full load fails the check.
"""

import argparse
import math
import sys
from collections import defaultdict

FULL_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SHIFT_COLUMNS = FULL_COLUMNS + ["x0_um", "y0_um", "x1_um", "y1_um"]
LISTED_TILES = 20
LISTED_CELLS = 8
LISTED_NAMES = 10
# relative margin for rounding in the sums alone
ROUNDING = 1e-9


class InputError(Exception):
    pass


def read_table(path, columns):
    """Reads a tab-separated power table; every line must parse."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"can't read {path}: {error.strerror}")
    rows = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise InputError(f"{path}:1: header is {' '.join(header)}, expected {' '.join(columns)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}: {line.strip()[:120]}")
            name, cell = fields[0], fields[1]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a number does not parse: {line.strip()[:120]}")
            if any(math.isnan(value) or value < 0 for value in values[:4]):
                raise InputError(f"{path}:{number}: negative or undefined power: {line.strip()[:120]}")
            if not name or name in rows:
                raise InputError(f"{path}:{number}: instance {name!r} is empty or repeated")
            rows[name] = (cell, values)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def parse_figures(items, option):
    figures = {}
    for item in items or []:
        master, separator, value = item.partition("=")
        try:
            figures[master] = float(value)
        except ValueError:
            separator = ""
        if not separator or not master:
            raise InputError(f"{option} {item}: expected MASTER=MW")
    return figures


def tile_shares(box, tile_x, tile_y, origin_x, origin_y):
    """Splits a footprint into the tiles it overlaps, by area."""
    x0, y0, x1, y1 = box
    if x1 <= x0 or y1 <= y0:
        raise InputError(f"empty footprint {box}")
    area = (x1 - x0) * (y1 - y0)
    shares = []
    for column in range(math.floor((x0 - origin_x) / tile_x), math.ceil((x1 - origin_x) / tile_x)):
        left = max(x0, origin_x + column * tile_x)
        right = min(x1, origin_x + (column + 1) * tile_x)
        for row in range(math.floor((y0 - origin_y) / tile_y), math.ceil((y1 - origin_y) / tile_y)):
            low = max(y0, origin_y + row * tile_y)
            high = min(y1, origin_y + (row + 1) * tile_y)
            if right > left and high > low:
                shares.append(((column, row), (right - left) * (high - low) / area))
    return shares


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--shift", required=True, help="shift power per instance, with footprints")
    parser.add_argument("--full", required=True, help="full-load power per instance")
    parser.add_argument("--label", default="", help="level and corner, for the report")
    parser.add_argument("--tile", nargs=2, type=float, required=True, metavar=("X_UM", "Y_UM"))
    parser.add_argument("--origin", nargs=2, type=float, default=[0.0, 0.0], metavar=("X_UM", "Y_UM"))
    parser.add_argument("--volts", type=float, required=True, help="supply of the corner")
    parser.add_argument("--macro-mw", action="append", help="MASTER=MW added to every instance in both")
    parser.add_argument("--shift-macro-mw", action="append", help="MASTER=MW added to every instance in shift")
    parser.add_argument("--full-macro-mw", action="append", help="MASTER=MW added to every instance at full load")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on the shift activity (internal and switching)")
    parser.add_argument("--report", required=True, help="tile table and details of tiles over")
    args = parser.parse_args()
    label = f" {args.label}" if args.label else ""

    try:
        tile_x, tile_y = args.tile
        if tile_x <= 0 or tile_y <= 0 or args.volts <= 0 or args.scale <= 0:
            raise InputError("tile size, supply and scale must be positive")
        both = parse_figures(args.macro_mw, "--macro-mw")
        added_shift = dict(both, **parse_figures(args.shift_macro_mw, "--shift-macro-mw"))
        added_full = dict(both, **parse_figures(args.full_macro_mw, "--full-macro-mw"))
        if set(added_shift) != set(added_full):
            raise InputError("macro figures name different masters in shift and at full load")
        shift = read_table(args.shift, SHIFT_COLUMNS)
        full = read_table(args.full, FULL_COLUMNS)

        only_shift = sorted(set(shift) - set(full))
        only_full = sorted(set(full) - set(shift))
        if only_shift or only_full:
            lines = [f"{len(only_shift)} instances only in {args.shift}, {len(only_full)} only in {args.full}"]
            lines += [f"  only in shift: {name}" for name in only_shift[:LISTED_NAMES]]
            lines += [f"  only in full load: {name}" for name in only_full[:LISTED_NAMES]]
            raise InputError("\n".join(lines))
        other_cell = sorted(name for name in shift if shift[name][0] != full[name][0])
        if other_cell:
            name = other_cell[0]
            raise InputError(f"{len(other_cell)} instances have another cell at full load, first {name}: "
                             f"{shift[name][0]} in shift, {full[name][0]} at full load")
        for master in added_shift:
            if not any(cell == master for cell, _ in shift.values()):
                raise InputError(f"macro figure for {master}, which no instance uses")
    except InputError as error:
        print(f"error: {error}")
        print(f"SHIFT DROP FAIL{label}: inputs unusable")
        return 1

    # power per instance as sign-off counts it, then spread over the tiles by footprint area
    tiles = defaultdict(lambda: [0.0, 0.0])
    members = defaultdict(list)
    instance_over = 0
    totals = [0.0, 0.0]
    for name, (cell, values) in shift.items():
        internal, switching, _, total = values[:4]
        shift_w = total + (internal + switching) * (args.scale - 1.0) + added_shift.get(cell, 0.0) * 1e-3
        full_w = full[name][1][3] + added_full.get(cell, 0.0) * 1e-3
        totals[0] += shift_w
        totals[1] += full_w
        if shift_w > full_w * (1.0 + ROUNDING):
            instance_over += 1
        try:
            shares = tile_shares(values[4:], tile_x, tile_y, *args.origin)
        except InputError as error:
            print(f"error: {name}: {error}")
            print(f"SHIFT DROP FAIL{label}: inputs unusable")
            return 1
        for key, share in shares:
            tiles[key][0] += shift_w * share
            tiles[key][1] += full_w * share
            if shift_w > 0 or full_w > 0:
                members[key].append((name, cell, shift_w * share, full_w * share))

    def ratio(key):
        shift_w, full_w = tiles[key]
        if full_w > 0:
            return shift_w / full_w
        return math.inf if shift_w > 0 else 0.0

    def place(key):
        column, row = key
        x = args.origin[0] + column * tile_x
        y = args.origin[1] + row * tile_y
        return f"({x:.2f}, {y:.2f}) to ({x + tile_x:.2f}, {y + tile_y:.2f}) um"

    drawing = [key for key in tiles if tiles[key][0] > 0 or tiles[key][1] > 0]
    ranked = sorted(drawing, key=ratio, reverse=True)
    over = [key for key in ranked if ratio(key) > 1.0 + ROUNDING]
    milliamps = 1e3 / args.volts

    with open(args.report, "w") as report:
        report.write(f"# shift against full load{label}, tiles {tile_x:g} x {tile_y:g} um from "
                     f"({args.origin[0]:g}, {args.origin[1]:g}), {args.volts:g} V, shift activity x{args.scale:g}\n")
        report.write("# tile sums approximate the per-instance bound; shift power is the project's own figure\n")
        report.write("x0_um\ty0_um\tshift_ma\tfull_ma\tratio\n")
        for key in sorted(drawing):
            column, row = key
            report.write(f"{args.origin[0] + column * tile_x:.2f}\t{args.origin[1] + row * tile_y:.2f}\t"
                         f"{tiles[key][0] * milliamps:.6f}\t{tiles[key][1] * milliamps:.6f}\t{ratio(key):.4f}\n")
        for key in over:
            report.write(f"\n# over: {place(key)}, shift {tiles[key][0] * milliamps:.6f} mA, full load "
                         f"{tiles[key][1] * milliamps:.6f} mA, ratio {ratio(key):.4f}\n")
            report.write("instance\tcell\tshift_ma\tfull_ma\n")
            for name, cell, shift_w, full_w in sorted(members[key], key=lambda m: m[3] - m[2]):
                report.write(f"{name}\t{cell}\t{shift_w * milliamps:.6f}\t{full_w * milliamps:.6f}\n")

    print(f"shift{label}: {totals[0] * 1e3:.3f} mW, full load {totals[1] * 1e3:.3f} mW, "
          f"ratio {totals[0] / totals[1]:.4f}")
    print(f"tiles: {len(drawing)} of {tile_x:g} x {tile_y:g} um draw current; the tile sums approximate the "
          f"per-instance bound, which {instance_over} of {len(shift)} instances miss on their own")
    worst = ranked[0]
    print(f"worst tile: {place(worst)}, shift {tiles[worst][0] * milliamps:.4f} mA against "
          f"{tiles[worst][1] * milliamps:.4f} mA, ratio {ratio(worst):.4f}")
    if over:
        largest = max(over, key=lambda key: tiles[key][0] - tiles[key][1])
        print(f"largest excess: {place(largest)}, {(tiles[largest][0] - tiles[largest][1]) * milliamps:.4f} mA over "
              f"(ratio {ratio(largest):.3f}); all tiles over together {sum(tiles[k][0] - tiles[k][1] for k in over) * milliamps:.4f} mA")
    for key in over[:LISTED_TILES]:
        excess = (tiles[key][0] - tiles[key][1]) * milliamps
        print(f"over: {place(key)}, shift {tiles[key][0] * milliamps:.4f} mA, full load "
              f"{tiles[key][1] * milliamps:.4f} mA, {excess:.4f} mA over (ratio {ratio(key):.3f})")
        for name, cell, shift_w, full_w in sorted(members[key], key=lambda m: m[3] - m[2])[:LISTED_CELLS]:
            print(f"  {name} ({cell}): {shift_w * milliamps:.5f} mA in shift, {full_w * milliamps:.5f} mA at full load")
    if len(over) > LISTED_TILES:
        print(f"over: {len(over) - LISTED_TILES} more tiles in {args.report}")

    if over:
        print(f"SHIFT DROP FAIL{label}: {len(over)} of {len(drawing)} tiles draw more in shift than at full load, "
              f"worst ratio {ratio(worst):.4f} at {place(worst)}")
        return 1
    print(f"SHIFT DROP PASS{label}: {len(drawing)} tiles, worst ratio {ratio(worst):.4f} at {place(worst)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
