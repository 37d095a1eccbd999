import pya

# M7 supply straps of the top with the outlines of the partitions and SRAMs: the straps of release 1.3's top in grey,
# those that the grid stage adds in orange
old = pya.Layout()
old.read(before)
view = pya.LayoutView()
view.load_layout(after, False)
view.max_hier()
view.clear_layers()
layout = view.cellview(0).layout()
top = layout.top_cell()

region_old = pya.Region(old.top_cell().begin_shapes_rec(old.layer(70, 0)))
region_new = pya.Region(top.begin_shapes_rec(layout.layer(70, 0)))
added = layout.layer(1070, 0)
kept = layout.layer(1071, 0)
top.shapes(added).insert(region_new - region_old)
top.shapes(kept).insert(region_new & region_old)

outline = layout.layer(1072, 0)
for inst in top.each_inst():
    if inst.cell.name == "duc_partition" or inst.cell.name.startswith("fake"):
        top.shapes(outline).insert(inst.bbox())

for source, colour, fill in (("1072/0", 0x3060ff, False), ("1071/0", 0x909090, True), ("1070/0", 0xff8020, True)):
    node = pya.LayerPropertiesNode()
    node.source = f"{source}@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")

view.zoom_box(pya.DBox(float(x0), float(y0), float(x1), float(y1)))
view.save_image(image, int(width), int(height))
print(f"picture: {image}")
