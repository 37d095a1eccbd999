#!/usr/bin/env python3
"""Partition DEF with the top's shapes above one placed instance, for extraction in context."""

import argparse
import re
import sys
from collections import defaultdict

CONTEXT_NET = "top_context"


def fail(text):
    sys.exit(f"context_def: {text}")


def statements(lines):
    """DEF statements from '-' to ';', as token lists."""
    tokens = []
    for line in lines:
        tokens.extend(re.sub(r"([()])", r" \1 ", line).split())
        if tokens and tokens[-1] == ";":
            if tokens[0] == "-":
                yield tokens
            tokens = []


def read_sections(path, names):
    """Lines of the named sections of a DEF, and the header values that are needed."""
    sections = {name: [] for name in names}
    header = {}
    current = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in sections:
                    current = words[0]
                elif words[0] in ("DIEAREA", "DESIGN", "UNITS"):
                    header[words[0]] = words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            sections[current].append(line)
    return header, sections


def read_lef(path):
    """Routing layers in order with their default widths, and the layers of each fixed via."""
    layers = []
    widths = {}
    via_layers = {}
    block = None
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and block is None and len(words) == 2:
                block, name = "layer", words[1]
            elif words[0] == "VIA" and block is None:
                block, name = "via", words[1]
                via_layers[name] = set()
            elif words[0] == "END" and block and len(words) > 1 and words[1] == name:
                block = None
            elif block == "layer" and words[:2] == ["TYPE", "ROUTING"] and name not in layers:
                layers.append(name)
            elif block == "layer" and re.match(r"WIDTH\s+[\d.]+\s*;", line.strip()) and name not in widths:
                widths[name] = float(words[1])
            elif block == "via" and words[0] == "LAYER":
                via_layers[name].add(words[1].rstrip(";"))
    return layers, widths, via_layers


def parse_vias(lines):
    """Via definitions of a DEF's VIAS section: text and layers."""
    vias = {}
    text = []
    for line in lines:
        if line.split()[0] == "-" or text:
            text.append(line)
        if line.rstrip().endswith(";") and text:
            tokens = " ".join(text).split()
            name = tokens[1]
            layers = set()
            for index, token in enumerate(tokens):
                if token == "LAYERS":
                    layers.update(tokens[index + 1:index + 4])
                elif token == "RECT":
                    layers.add(tokens[index + 1])
            vias[name] = ("".join(text), layers)
            text = []
    return vias


def points(tokens, index):
    """Points and vias of one wiring statement from tokens[index], up to the next '+', NEW or ';'."""
    items = []
    last = [None, None, None]
    while index < len(tokens) and tokens[index] not in ("+", "NEW", ";"):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            point = [last[0] if values[0] == "*" else int(values[0]),
                     last[1] if values[1] == "*" else int(values[1]),
                     int(values[2]) if len(values) > 2 and values[2] != "*" else None]
            last = point
            items.append(("point", point))
            index = close + 1
        elif token in ("MASK", "TAPERRULE"):
            index += 2
        elif token == "STYLE":
            fail("wires with a STYLE are not supported")
        elif token == "TAPER":
            index += 1
        elif token == "RECT":
            close = tokens.index(")", index)
            values = [int(value) for value in tokens[index + 2:close]]
            items.append(("rect", values))
            index = close + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            index = close + 1
            items.append(("break", None))
        elif token in ("DO", "BY", "STEP"):
            fail(f"via arrays (DO ... BY) are not supported: {' '.join(tokens[:3])}")
        else:
            items.append(("via", token))
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                if tokens[index] != "N":
                    fail(f"via {token} placed {tokens[index]}, only N is supported")
                index += 1
    return items, index


def segment_box(start, end, width, extension):
    """Rectangle of a straight wire segment; extension is half the width for regular wires."""
    half = width // 2
    start_ext = extension if start[2] is None else start[2]
    end_ext = extension if end[2] is None else end[2]
    (x0, y0), (x1, y1) = start[:2], end[:2]
    if x0 == x1:
        low, high = sorted([(y0, start_ext), (y1, end_ext)])
        return (x0 - half, low[0] - low[1], x0 + half, high[0] + high[1])
    if y0 == y1:
        low, high = sorted([(x0, start_ext), (x1, end_ext)])
        return (low[0] - low[1], y0 - half, high[0] + high[1], y0 + half)
    fail(f"diagonal wire from {start[:2]} to {end[:2]}")


def wiring(tokens, special, default_widths, rule_widths):
    """Shapes of a net statement: ('box', layer, rect, shape) and ('via', layer, point, name, shape)."""
    shapes = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            index += 2 + (tokens[index + 1] == "SHIELD")
        elif token == "NEW":
            index += 1
        elif token == "+" and tokens[index + 1] in ("RECT", "POLYGON", "VIA") and special:
            if tokens[index + 1] != "RECT":
                fail(f"special {tokens[index + 1]} statements are not supported")
            values = [int(value) for value in tokens[index + 3:index + 11] if value not in "()"]
            shapes.append(("box", tokens[index + 2], tuple(values), None))
            index += 11
            continue
        else:
            index += 1
            continue

        layer = tokens[index]
        index += 1
        width = None
        shape = None
        if special:
            width = int(tokens[index])
            index += 1
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if tokens[index + 1] == "STYLE":
                    fail("special wires with a STYLE are not supported")
                if tokens[index + 1] == "SHAPE":
                    shape = tokens[index + 2]
                index += 3
        else:
            width = rule_widths.get(layer) or round(default_widths[layer] * 1000)
        extension = 0 if special else width // 2

        items, index = points(tokens, index)
        previous = None
        for kind, value in items:
            if kind == "point":
                if previous is not None and previous[:2] != value[:2]:
                    shapes.append(("box", layer, segment_box(previous, value, width, extension), shape))
                previous = value
            elif kind == "via":
                shapes.append(("via", layer, previous[:2], value, shape))
            elif kind == "rect":
                x, y = previous[:2]
                shapes.append(("box", layer, (x + value[0], y + value[1], x + value[2], y + value[3]), shape))
            else:
                previous = None
    return shapes


def net_rules(lines):
    """Widths by layer of each non-default rule."""
    rules = {}
    for tokens in statements(lines):
        widths = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = int(tokens[index + 3])
        rules[tokens[1]] = widths
    return rules


def pin_shapes(lines, above):
    """Shapes of the top's supply pins on the layers above, as ('box', layer, rect, None) by net."""
    shapes = defaultdict(list)
    for tokens in statements(lines):
        if "SPECIAL" not in tokens:
            continue
        net = tokens[tokens.index("NET") + 1]
        boxes = []
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 1] in above:
                values = [int(value) for value in tokens[index + 2:index + 10] if value not in "()"]
                boxes.append((tokens[index + 1], values))
            elif token in ("FIXED", "PLACED", "COVER") and tokens[index + 1] == "(":
                x, y = int(tokens[index + 2]), int(tokens[index + 3])
                if tokens[index + 5] != "N" and boxes:
                    fail(f"pin {tokens[1]} placed {tokens[index + 5]}, only N is supported")
                for layer, (x0, y0, x1, y1) in boxes:
                    shapes[net].append(("box", layer, (x + x0, y + y0, x + x1, y + y1), None))
                boxes = []
    return shapes


def clip(rect, box):
    x0, y0 = max(rect[0], box[0]), max(rect[1], box[1])
    x1, y1 = min(rect[2], box[2]), min(rect[3], box[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def union_area(rects):
    """Area covered by a set of rectangles."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def path_text(layer, rect, shape):
    """One special wire as a DEF path along the longer side of its rectangle."""
    x0, y0, x1, y1 = rect
    shape_text = f" + SHAPE {shape}" if shape else ""
    if y1 - y0 >= x1 - x0:
        width = x1 - x0
        if width % 2:
            fail(f"odd width {width} on {layer} at {rect}")
        x = (x0 + x1) // 2
        return f"      NEW {layer} {width}{shape_text} ( {x} {y0} ) ( {x} {y1} )\n"
    width = y1 - y0
    if width % 2:
        fail(f"odd width {width} on {layer} at {rect}")
    y = (y0 + y1) // 2
    return f"      NEW {layer} {width}{shape_text} ( {x0} {y} ) ( {x1} {y} )\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's DEF")
    parser.add_argument("--partition", required=True, help="the partition's DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--out", required=True, help="partition DEF with the shapes above the instance")
    parser.add_argument("--shapes", required=True, help="list of the added wires, in the partition's coordinates")
    args = parser.parse_args()

    layers, default_widths, via_layers = read_lef(args.tech_lef)

    # partition outline and its highest routing layer
    part_header, part_sections = read_sections(args.partition, ["VIAS", "SPECIALNETS", "NETS"])
    die = [int(value) for value in part_header["DIEAREA"] if value.lstrip("-").isdigit()]
    if len(die) != 4:
        fail(f"{args.partition}: no rectangular DIEAREA")
    used = set()
    for section in ("SPECIALNETS", "NETS"):
        for line in part_sections[section]:
            used.update(word for word in line.split() if word in layers)
    highest = max(layers.index(layer) for layer in used)
    above = layers[highest + 1:]
    if not above:
        fail("the partition uses every routing layer")
    part_vias = parse_vias(part_sections["VIAS"])
    for name, (text, found) in part_vias.items():
        via_layers.setdefault(name, found)
    master = part_header["DESIGN"][1]

    # instance in the top
    top_header, top_sections = read_sections(args.top, ["COMPONENTS", "VIAS", "NONDEFAULTRULES", "PINS",
                                                        "SPECIALNETS", "NETS"])
    if top_header["UNITS"] != part_header["UNITS"]:
        fail("the two DEFs use different units")
    placement = None
    for tokens in statements(line for line in top_sections["COMPONENTS"] if args.instance in line
                             or not line.lstrip().startswith("-")):
        if tokens[1] == args.instance:
            placement = tokens
    if placement is None:
        fail(f"no instance {args.instance} in {args.top}")
    if placement[2] != master:
        fail(f"{args.instance} is a {placement[2]}, not {master}")
    status = next(index for index, token in enumerate(placement) if token in ("FIXED", "PLACED"))
    origin_x, origin_y = int(placement[status + 2]), int(placement[status + 3])
    orient = placement[status + 5]
    if orient != "N":
        fail(f"{args.instance} is placed {orient}; only N is supported")
    shift_x, shift_y = die[0] - origin_x, die[1] - origin_y
    box = (origin_x, origin_y, origin_x + die[2] - die[0], origin_y + die[3] - die[1])

    top_vias = parse_vias(top_sections["VIAS"])
    for name, (text, found) in top_vias.items():
        via_layers[name] = found
    rules = net_rules(top_sections["NONDEFAULTRULES"])

    # top shapes above the partition by net
    def above_shape(shape):
        if shape[0] == "box":
            return shape[1] in above
        if shape[3] not in via_layers:
            fail(f"via {shape[3]} is defined neither in the LEF nor in the DEFs")
        return bool(via_layers[shape[3]] & set(above))

    found = defaultdict(list)
    supply_nets = set()
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for tokens in statements(top_sections[section]):
            text = " ".join(tokens)
            if not any(f" {layer} " in text for layer in above) and \
                    not any(name in text for name, found_layers in via_layers.items() if found_layers & set(above)):
                continue
            net = tokens[1]
            if special and "USE" in tokens and tokens[tokens.index("USE") + 1] in ("POWER", "GROUND"):
                supply_nets.add(net)
            rule = tokens[tokens.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in tokens else None
            for shape in wiring(tokens, special, default_widths, rules.get(rule, {})):
                if above_shape(shape):
                    found[(net, special)].append(shape)
    for net, shapes in pin_shapes(top_sections["PINS"], above).items():
        found[(net, True)].extend(shapes)

    # clip to the partition and move into its coordinates
    added = defaultdict(list)
    rects = defaultdict(set)
    vias_used = set()
    for (net, special), shapes in found.items():
        target = net if special and net in supply_nets else CONTEXT_NET
        for shape in shapes:
            if shape[0] == "box":
                rect = clip(shape[2], box)
                if rect is None:
                    continue
                rect = (rect[0] + shift_x, rect[1] + shift_y, rect[2] + shift_x, rect[3] + shift_y)
                if (shape[1], rect) in rects[target]:
                    continue
                rects[target].add((shape[1], rect))
                added[target].append(path_text(shape[1], rect, shape[3]))
            else:
                x, y = shape[2]
                if not (box[0] < x < box[2] and box[1] < y < box[3]):
                    continue
                shape_text = f" + SHAPE {shape[4]}" if shape[4] else ""
                added[target].append(f"      NEW {shape[1]} 0{shape_text} ( {x + shift_x} {y + shift_y} ) {shape[3]}\n")
                vias_used.add(shape[3])

    if not rects:
        fail(f"no top shape on {', '.join(above)} above {args.instance}")

    # partition DEF with the added shapes and the via definitions they need
    new_vias = sorted(name for name in vias_used if name in top_vias and name not in part_vias)
    part_supplies = set()
    for tokens in statements(part_sections["SPECIALNETS"]):
        part_supplies.add(tokens[1])
    new_nets = sorted(net for net in added if net not in part_supplies)
    with open(args.partition) as source, open(args.out, "w") as out:
        section = None
        vias_written = not new_vias
        net = None
        for line in source:
            words = line.split()
            if words[:1] == ["VIAS"] and section is None:
                section = "VIAS"
                out.write(f"VIAS {int(words[1]) + len(new_vias)} ;\n")
                continue
            if words[:2] == ["END", "VIAS"]:
                out.writelines(top_vias[name][0] for name in new_vias)
                vias_written = True
                section = None
            if words[:1] == ["SPECIALNETS"] and section is None:
                section = "SPECIALNETS"
                out.write(f"SPECIALNETS {int(words[1]) + len(new_nets)} ;\n")
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                for name in new_nets:
                    first, *rest = added[name]
                    out.write(f"    - {name} + USE GROUND\n")
                    out.write(first.replace("      NEW", "      + ROUTED", 1))
                    out.writelines(rest)
                    out.write("      ;\n")
                section = None
            if section == "SPECIALNETS":
                if words[:1] == ["-"]:
                    net = words[1]
                if words and words[-1] == ";" and net in added:
                    if words[0] not in ("NEW", "+"):
                        fail(f"the statement of {net} in {args.partition} does not end with its wiring")
                    out.write(line.rstrip().rstrip(";").rstrip() + "\n")
                    out.writelines(added[net])
                    out.write("      ;\n")
                    net = None
                    continue
            out.write(line)
        if section is not None:
            fail(f"{args.partition} ends inside its {section} section")
        if not vias_written:
            fail(f"{args.partition} has no VIAS section for {', '.join(new_vias)}")

    # shape list and coverage
    area = (die[2] - die[0]) * (die[3] - die[1])
    with open(args.shapes, "w") as listing:
        listing.write(f"# {args.instance} at ({origin_x} {origin_y}) N; shapes of the top above {master} "
                      f"in its coordinates (dbu)\n")
        for net in sorted(rects):
            for layer, rect in sorted(rects[net], key=lambda item: (item[0], item[1])):
                listing.write(f"{net} {layer} {' '.join(str(value) for value in rect)}\n")

    print(f"context def: {args.instance} at ({origin_x} {origin_y}) N, layers above the partition: {' '.join(above)}")
    for net in sorted(added):
        wires = len(rects[net])
        vias = len(added[net]) - wires
        print(f"context def: {net}: {wires} wires and {vias} vias added")
    for layer in above:
        shapes = [rect for net in rects for item_layer, rect in rects[net] if item_layer == layer]
        if not shapes:
            print(f"context def: {layer}: no shape")
            continue
        covered = union_area(shapes)
        print(f"context def: {layer}: {len(shapes)} shapes cover {100.0 * covered / area:.2f}% "
              f"of the partition's {area / 1e6:.1f} um2")
        for net in sorted(rects):
            lines = sorted(rect for item_layer, rect in rects[net] if item_layer == layer)
            if not lines:
                continue
            widths = sorted({min(rect[2] - rect[0], rect[3] - rect[1]) for rect in lines})
            centres = sorted({(rect[0] + rect[2]) // 2 for rect in lines if rect[3] - rect[1] > rect[2] - rect[0]})
            gaps = sorted({right - left for left, right in zip(centres, centres[1:])})
            gap_text = ", ".join(f"{gap / 1000:g}" for gap in gaps) if gaps else "none"
            print(f"context def: {layer} {net}: {len(lines)} shapes, width {', '.join(f'{w / 1000:g}' for w in widths)} um, "
                  f"pitch {gap_text} um, {100.0 * union_area(lines) / area:.2f}% of the area")
    print(f"context def: wrote {args.out} and {args.shapes}")


if __name__ == "__main__":
    main()
