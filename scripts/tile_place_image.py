# Placed tile picture

import pya

if "outlines" not in globals() or "image" not in globals():
    raise SystemExit("usage: klayout -zz -rd outlines=OUTLINES.tsv -rd image=PICTURE.png -r tile_place_image.py")

COLOURS = {
    "die": (0x000000, False),
    "logic": (0xb0b0b0, True),
    "buffer": (0x2ca02c, True),
    "flop": (0x1f77b4, True),
    "clock_gate": (0xd62728, True),
    "tap": (0x404040, True),
    "supply": (0xff7f0e, True),
    "pin": (0x9467bd, True),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("dbc_tile")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(COLOURS, start=1)}

# Read the outlines
with open(outlines) as handle:
    for line in handle:
        kind, _, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                                       pya.DPoint(box.right, box.bottom), box.p1], 0.1))
        else:
            if kind == "pin":
                box = box.enlarged(0.3, 0.3)
            top.shapes(layers[kind]).insert(box)

# Draw them
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("dbc_tile").cell_index(), index)
for kind, (colour, filled) in COLOURS.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(COLOURS).index(kind) + 1}/0@{index + 1}"
    properties.name = kind
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1600)
print(f"tile_place_image: wrote {image}")
