import pya

# a routed level by threshold flavour: SLVT implant red, LVT implant yellow, other cells grey
view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
for source, colour in ((100, 0x404040), (98, 0xffd040), (97, 0xff3030)):
    layer = pya.LayerPropertiesNode()
    layer.source = f"{source}/0@1"
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 0
    view.insert_layer(view.end_layers(), layer)
view.set_config("background-color", "#000000")

view.zoom_fit()
view.save_image(image, int(width), int(height))
print(f"picture: {image}")
