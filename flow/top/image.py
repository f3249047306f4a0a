import pya

# kind of box: fill colour, frame colour, dither pattern (0 solid, 1 hollow, 5 hatched)
STYLE = {
    "lane": (0xc8e6c0, 0x408040, 0),
    "cell": (0x808080, 0x808080, 0),
    "corner": (0x3070d0, 0x3070d0, 0),
    "leg": (0x9040b0, 0x9040b0, 0),
    "transit": (0xd03030, 0xd03030, 0),
    "south_strip": (0xe09020, 0xe09020, 0),
    "blockage": (0xe0c080, 0xc09040, 5),
    "pin": (0x000000, 0x000000, 0),
    "outline": (0xffffff, 0x000000, 1),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("hte")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLE, 1)}

with open(boxes) as stream:  # noqa: F821, boxes and png come from klayout -rd
    for line in stream:
        kind, *values = line.split()
        values = [int(value) for value in values]
        if kind == "outline":
            points = [pya.Point(values[index], values[index + 1]) for index in range(0, len(values), 2)]
            top.shapes(layers[kind]).insert(pya.Polygon(points))
        else:
            top.shapes(layers[kind]).insert(pya.Box(*values))

view = pya.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
kinds = {layout.get_info(index).layer: kind for kind, index in layers.items()}
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    fill, frame, dither = STYLE[kinds[properties.source_layer]]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.set_layer_properties(node, properties)
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, 2000, 700)  # noqa: F821
