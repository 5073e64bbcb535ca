import pya

# M2 to M4 of the final layout, below the straps, one colour a layer
colours = {20: 0x3060d0, 30: 0x30a040, 40: 0xd04030}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# the memories have no layout, and their empty cells would show as named frames
view.set_config("ghost-cells-visible", "false")
view.set_config("min-inst-label-size", "100000")

properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    node.visible = node.source_layer in colours and node.source_datatype == 0
    if node.visible:
        node.fill_color = colours[node.source_layer]
        node.frame_color = colours[node.source_layer]
        node.dither_pattern = 0
    properties.next()

view.zoom_fit()
view.save_image(png, 300, 480)
