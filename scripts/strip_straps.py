#!/usr/bin/env python3
"""Find M7 tracks over the top's SRAMs that are free of every other M7 shape from a low to a high y
around the chip's first feed row, and write them as the grid stage's strap plan (net, x, y_low and
y_high in um, one strap a line)."""
import argparse
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d+) \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)")
VIA = re.compile(r"(?:ROUTED|NEW) M\d+ \( (\d+) (\d+)(?: \d+)? \) (VIA\w+)")
PATCH = re.compile(r"NEW M7 \( (\d+) (\d+) \) RECT \( (\S+) (\S+) (\S+) (\S+) \)")
STRAP = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", re.M)


def section(text, name):
    found = re.search(rf"^{name} .*?^END {name}", text, re.M | re.S)
    if not found:
        sys.exit(f"strip_straps: no {name} section")
    return found.group(0)


def m7_shapes(text, wire_half, pad_half):
    """Every M7 rectangle of the routed DEF as (x0, y0, x1, y1, net), in DEF units."""
    shapes = []
    net = None
    for line in section(text, "NETS").split("\n"):
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        segment = SEGMENT.search(line)
        if segment and segment.group(1) == "M7":
            x0, y0 = int(segment.group(2)), int(segment.group(3))
            x1 = x0 if segment.group(4) == "*" else int(segment.group(4))
            y1 = y0 if segment.group(5) == "*" else int(segment.group(5))
            shapes.append((min(x0, x1) - wire_half, min(y0, y1) - wire_half,
                           max(x0, x1) + wire_half, max(y0, y1) + wire_half, net))
        via = VIA.search(line)
        if via and via.group(3).startswith(("VIA67", "VIA78")):
            x, y = int(via.group(1)), int(via.group(2))
            shapes.append((x - pad_half[0], y - pad_half[1], x + pad_half[0], y + pad_half[1], net))
        patch = PATCH.search(line)
        if patch:
            x, y = int(patch.group(1)), int(patch.group(2))
            dx0, dy0, dx1, dy1 = (int(value) for value in patch.groups()[2:])
            shapes.append((x + dx0, y + dy0, x + dx1, y + dy1, net))
    for block in re.split(r"^\s*- ", section(text, "SPECIALNETS"), flags=re.M)[1:]:
        name = block.split()[0]
        for strap in STRAP.finditer(block):
            if strap.group(1) != "M7":
                continue
            half = int(strap.group(2)) // 2
            x0, y0 = int(strap.group(3)), int(strap.group(4))
            x1 = x0 if strap.group(5) == "*" else int(strap.group(5))
            y1 = y0 if strap.group(6) == "*" else int(strap.group(6))
            if x0 == x1:
                shapes.append((x0 - half, min(y0, y1), x0 + half, max(y0, y1), name))
            else:
                shapes.append((min(x0, x1), y0 - half, max(x0, x1), y0 + half, name))
    return shapes


def m6_rows(text, net):
    """y of the net's horizontal M6 straps that cross the strip, in DEF units."""
    block = next((item for item in re.split(r"^\s*- ", section(text, "SPECIALNETS"), flags=re.M)[1:]
                  if item.split()[0] == net), None)
    if block is None:
        sys.exit(f"strip_straps: no special net {net}")
    rows = set()
    for strap in STRAP.finditer(block):
        if strap.group(1) == "M6" and strap.group(6) != "*" and strap.group(4) == strap.group(6):
            rows.add(int(strap.group(4)))
        elif strap.group(1) == "M6" and strap.group(6) == "*":
            rows.add(int(strap.group(4)))
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--cells", nargs="+", required=True, help="masters of the SRAMs")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the SRAM sizes")
    parser.add_argument("--feed-y", type=float, required=True, help="y of the first feed row, um")
    parser.add_argument("--top", type=float, required=True, help="highest y of a strap, um")
    parser.add_argument("--bottom", type=float, required=True, help="lowest y of a strap, um")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--spacing", type=float, required=True, help="clearance to other M7 shapes across the strap")
    parser.add_argument("--end-spacing", type=float, required=True, help="clearance beyond the strap's ends")
    parser.add_argument("--pitch", type=float, required=True, help="least distance to another strap of the net")
    parser.add_argument("--track-offset", type=float, required=True)
    parser.add_argument("--track-pitch", type=float, required=True)
    parser.add_argument("--min-rows", type=int, required=True, help="least M6 straps of the net that a strap must cross")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    dbu = lambda um: int(round(um * scale))
    sizes = {}
    for path in args.lef:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", open(path).read(), re.M | re.S):
            sizes[name] = (dbu(float(width)), dbu(float(height)))
    srams = [(name, master, int(x), int(y), orient) for name, master, x, y, orient in COMPONENT.findall(text)
             if master in args.cells]
    if not srams:
        sys.exit("strip_straps: no SRAM placed")

    shapes = m7_shapes(text, dbu(0.016), (dbu(0.016), dbu(0.027)))
    half = dbu(args.width) // 2
    side = dbu(args.spacing)
    end = dbu(args.end_spacing)
    feed = dbu(args.feed_y)
    low_limit, high_limit = dbu(args.bottom), dbu(args.top)
    rows = {net: m6_rows(text, net) for net in ("VDD", "VSS")}
    planned = []

    def free(x):
        low, high = low_limit, high_limit
        for x0, y0, x1, y1, _ in shapes + [(px - half, pl, px + half, ph, pn) for pn, px, pl, ph in planned]:
            if x1 <= x - half - side or x0 >= x + half + side:
                continue
            if y1 + end <= feed - half:
                low = max(low, y1 + end)
            elif y0 - end >= feed + half:
                high = min(high, y0 - end)
            else:
                return None
        return low, high

    lines = ["# generated by scripts/strip_straps.py from the routed top's DEF; net, x, y low, y high in um"]
    for name, master, x, y, orient in sorted(srams, key=lambda item: item[2]):
        width, height = sizes[master]
        for net in ("VDD", "VSS"):
            candidates = []
            track = dbu(args.track_offset)
            step = dbu(args.track_pitch)
            position = track + ((x + half - track) // step + 1) * step
            while position + half <= x + width:
                interval = free(position)
                if interval:
                    low, high = interval
                    crossed = [row for row in rows[net] if low + half <= row <= high - half and row <= y + height]
                    candidates.append((len(crossed), high - low, position, low, high))
                position += step
            candidates.sort(key=lambda item: (-item[0], -item[1], item[2]))
            chosen = []
            existing = [(x0 + x1) // 2 for x0, y0, x1, y1, owner in shapes
                        if owner == net and x1 - x0 == 2 * half and y0 <= feed <= y1]
            for crossed, _, position, low, high in candidates:
                if crossed < args.min_rows:
                    break
                if any(abs(position - other) < dbu(args.pitch) for other in chosen + existing):
                    continue
                if free(position) != (low, high):
                    continue
                chosen.append(position)
                planned.append((net, position, low, high))
                lines.append(f"{net} {position / scale:.3f} {low / scale:.3f} {high / scale:.3f}")
            print(f"{name}: {len(chosen)} straps of {net}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
