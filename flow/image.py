# Placement picture: klayout -zz -rd shapes=TSV -rd png=FILE -r flow/image.py
# Each line of the table is a group name and a box in um; groups are drawn in the order of first use.

import pya

palette = [0x9a9a9a, 0x4a78c8, 0xe08a2c, 0x2ca05a, 0xc0392b, 0x8e44ad, 0x16a0b0, 0xb8a02c, 0x7f5a3a,
           0xd35fa0, 0x5a6e2c, 0x2c3e90]
frames = {"die": 0x000000, "region": 0x000000, "keepout": 0xd04040}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
for line in open(shapes):
    name, x1, y1, x2, y2 = line.split("\t")
    if name not in layers:
        layers[name] = layout.layer(pya.LayerInfo(len(layers) + 1, 0, name))
    top.shapes(layers[name]).insert(pya.DBox(float(x1), float(y1), float(x2), float(y2)))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
fill = 0
for name, layer in layers.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{name} {layer + 1}/0@1"
    props.source_layer = layer + 1
    props.source_datatype = 0
    if name in frames:
        props.frame_color = frames[name]
        props.fill_color = frames[name]
        props.dither_pattern = 1 if name != "keepout" else 5
        props.width = 2
    else:
        props.fill_color = palette[fill % len(palette)]
        props.frame_color = palette[fill % len(palette)]
        props.dither_pattern = 0
        fill += 1
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1000, 520)
