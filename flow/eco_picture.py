import pya

# routed top from its GDS, with the used spares or a new trunk wire (red) and the rerouted wires
# (yellow) drawn over it
view = pya.LayoutView()
view.load_layout(gds, True)
layout = view.cellview(0).layout()
top = layout.top_cell()
dbu_per_micron = 1000.0
scale = 1.0 / (dbu_per_micron * layout.dbu)

spares = layout.layer(pya.LayerInfo(1000, 0, "ECO spares or trunk"))
wires = layout.layer(pya.LayerInfo(1001, 0, "ECO wires"))
for line in open(marks):
    fields = line.split()
    if fields[0] == "cell":
        box = [int(int(value) * scale) for value in fields[2:6]]
        top.shapes(spares).insert(pya.Box(*box))
    elif fields[0] == "wire":
        box = [int(int(value) * scale) for value in fields[3:7]]
        top.shapes(wires).insert(pya.Box(*box))
    elif fields[0] == "trunk":
        box = [int(int(value) * scale) for value in fields[3:7]]
        top.shapes(spares).insert(pya.Box(*box))
    else:
        raise ValueError(f"unknown mark: {line.strip()}")

view.add_missing_layers()
view.max_hier()
for layer in view.each_layer():
    if layer.source_layer in (1000, 1001):
        layer.fill_color = 0xff2020 if layer.source_layer == 1000 else 0xffff00
        layer.frame_color = layer.fill_color
        layer.dither_pattern = 0
        layer.width = 3
    else:
        layer.visible = layer.source_layer in (20, 30, 40)
view.set_config("background-color", "#000000")

view.zoom_fit()
view.save_image(image, 1800, 900)
view.zoom_box(pya.DBox(*[float(value) for value in area.split()]))
view.save_image(detail, 1600, 800)
print(f"picture: {image}, {detail}")
