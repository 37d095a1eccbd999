import sys
import time

try:
    import pya
except ImportError:
    import klayout.db as pya

# klayout -zz -r scripts/gds_xor.py -rd a=OLD.gds -rd b=NEW.gds -rd top=CELL -rd allowed="97/0 98/0"
# or python3 scripts/gds_xor.py a=OLD.gds b=NEW.gds top=CELL allowed="97/0 98/0"
settings = {"allowed": "", "tile": "100", "threads": "4"}
for key in ("a", "b", "top", "allowed", "tile", "threads"):
    if key in globals():
        settings[key] = str(globals()[key])
for argument in sys.argv[1:]:
    key, equals, value = argument.partition("=")
    if equals and key in ("a", "b", "top", "allowed", "tile", "threads"):
        settings[key] = value


def fail(message):
    print(f"GDS XOR FAIL: {message}")
    sys.exit(1)


for key in ("a", "b", "top"):
    if not settings.get(key):
        fail(f"no {key} given")

allowed = set()
for item in settings["allowed"].split():
    layer, slash, datatype = item.partition("/")
    if not slash or not layer.isdigit() or not datatype.isdigit():
        fail(f"allowed layer {item} is not LAYER/DATATYPE")
    allowed.add((int(layer), int(datatype)))

# both files, flattened below the same top cell
start = time.time()
layouts = []
tops = []
for path in (settings["a"], settings["b"]):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    cell = layout.cell(settings["top"])
    if cell is None:
        fail(f"no cell {settings['top']} in {path}")
    layouts.append(layout)
    tops.append(cell)
if abs(layouts[0].dbu - layouts[1].dbu) > 1e-9:
    fail(f"database units differ, {layouts[0].dbu} and {layouts[1].dbu}")
dbu = layouts[0].dbu
read_seconds = time.time() - start

# every layer of either file, created empty in the file that lacks it
numbers = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        numbers.add((info.layer, info.datatype))
numbers = sorted(numbers)
if not numbers:
    fail("no layers in either file")
indexes = [[layout.layer(pya.LayerInfo(*number)) for number in numbers] for layout in layouts]

# The top GDS is too large to flatten at once, so the polygons are compared tile by tile.
processor = pya.TilingProcessor()
processor.dbu = dbu
processor.tile_size(float(settings["tile"]), float(settings["tile"]))
processor.threads = int(settings["threads"])
results = []
for position in range(len(numbers)):
    processor.input(f"a{position}", tops[0].begin_shapes_rec(indexes[0][position]))
    processor.input(f"b{position}", tops[1].begin_shapes_rec(indexes[1][position]))
    result = pya.Region()
    results.append(result)
    processor.output(f"x{position}", result)
    processor.queue(f"_output(x{position}, a{position} ^ b{position})")
processor.execute("layer XOR")
xor_seconds = time.time() - read_seconds - start


# Labels are compared as sets of text and position, because some kit cells carry a pin label
# twice in one threshold flavour and once in another.
def labels(cell, index):
    found = set()
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = pya.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


differing = []
for position, number in enumerate(numbers):
    result = results[position]
    result.merge()
    area = result.area() * dbu * dbu
    label_sets = [labels(tops[side], indexes[side][position]) for side in (0, 1)]
    label_changes = len(label_sets[0] ^ label_sets[1])
    name = f"{number[0]}/{number[1]}"
    if result.is_empty() and label_changes == 0:
        verdict = "same"
    else:
        verdict = "differs, allowed" if number in allowed else "differs"
        differing.append(number)
    print(f"{name:8} xor {area:14.4f} um2 {result.count():9d} polygons {label_changes:7d} labels  {verdict}")

print(f"gds xor: {len(numbers)} layers, read {read_seconds:.0f} s, xor {xor_seconds:.0f} s on "
      f"{processor.threads} threads, {time.time() - start:.0f} s in all")
unexpected = [number for number in differing if number not in allowed]
if unexpected:
    fail("differences on " + " ".join(f"{layer}/{datatype}" for layer, datatype in unexpected))
print(f"GDS XOR PASS: {len(differing)} layers differ, all allowed")
