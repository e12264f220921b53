import pya

# The window around the four gates of ECO 1: M1 to M4, the gates in red
WINDOW = (30.0, 136.0, 56.0, 152.0)   # um
COLOURS = {10: 0x9a9a9a, 15: 0x404040, 20: 0x3a6fd8, 30: 0xe0782c, 40: 0x2e9e4f}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
for layer in view.each_layer():
    colour = COLOURS.get(layer.source_layer) if layer.source_datatype == 0 else None
    layer.visible = colour is not None
    if colour is not None:
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 1

# MARKERS
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marker_layer = layout.layer(pya.LayerInfo(999, 0))
found = 0
with open(boxes) as lines:
    for line in lines:
        name, *corners = line.split()
        top.shapes(marker_layer).insert(pya.DBox(*map(float, corners)))
        found += 1
view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer == 999:
        layer.visible = True
        layer.fill_color = 0xff0000
        layer.frame_color = 0xff0000
        layer.dither_pattern = 0
        layer.transparent = True

view.zoom_box(pya.DBox(*WINDOW))
view.save_image(png, 1200, 740)
print(f"ECO IMAGE {png}: {found} gates marked")
