import pya

palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x7f7f7f, 0xbcbd22, 0x17becf, 0x393b79, 0xad494a, 0x637939, 0x7b4173]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
with open(shapes) as stream:
    for line in stream:
        kind, x1, y1, x2, y2 = line.split()
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"

# outlines in black, units in colours, macros grey
units = 0
for kind, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.name = kind
    properties.width = 1
    if kind in ("die", "notch"):
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    elif kind == "macro":
        properties.frame_color = 0x404040
        properties.fill_color = 0xb0b0b0
        properties.dither_pattern = 0
    elif kind == "pin":
        properties.frame_color = 0x000000
        properties.fill_color = 0x000000
        properties.dither_pattern = 0
    else:
        colour = palette[units % len(palette)]
        units += 1
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))

# the colours of the units, beside the picture
with open(image.rsplit(".", 1)[0] + "_legend.txt", "w") as legend:
    for node in view.each_layer():
        legend.write(f"{node.name} #{node.fill_color & 0xffffff:06x}\n")
