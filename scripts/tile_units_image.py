# Routed tile picture by unit

import pya

if "outlines" not in globals() or "image" not in globals():
    raise SystemExit("usage: klayout -zz -rd outlines=UNITS.tsv -rd image=PICTURE.png -r tile_units_image.py")

COLOURS = {
    "die": 0x000000,
    "table1": 0x9ecae1,
    "table2": 0x3182bd,
    "amp1": 0xfdae6b,
    "amp2": 0xe6550d,
    "recombine": 0xd62728,
    "correlator": 0x31a354,
    "chain": 0x756bb1,
    "dither": 0xe7ba52,
    "clock": 0x252525,
    "other": 0xbdbdbd,
}

LEGEND = {
    "table1": "amplifier 1 table",
    "table2": "amplifier 2 table",
    "amp1": "amplifier 1 inverse",
    "amp2": "amplifier 2 inverse",
    "recombine": "recombination",
    "correlator": "correlators",
    "chain": "chain node, settings",
    "dither": "dither",
    "clock": "clock tree, gates",
    "other": "other",
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("dbc_tile")
layers = {unit: layout.layer(number, 0) for number, unit in enumerate(COLOURS, start=1)}

# Read the outlines
count = 0
with open(outlines) as handle:
    for line in handle:
        unit, x0, y0, x1, y1 = line.split()
        if unit not in layers:
            raise SystemExit(f"tile_units_image: unknown unit {unit}")
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if unit == "die":
            top.shapes(layers[unit]).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                                       pya.DPoint(box.right, box.bottom), box.p1], 0.15))
        else:
            top.shapes(layers[unit]).insert(box)
            count += 1
if count == 0:
    raise SystemExit(f"tile_units_image: no cells in {outlines}")

# Add the legend to the right of the die
legend_x = layout.top_cell().dbbox().right + 3.0
legend_y = layout.top_cell().dbbox().top - 3.0
text_layer = layout.layer(len(COLOURS) + 1, 0)
for unit in list(COLOURS)[1:]:
    top.shapes(layers[unit]).insert(pya.DBox(legend_x, legend_y - 2.0, legend_x + 2.5, legend_y))
    top.shapes(text_layer).insert(pya.DText(LEGEND[unit], legend_x + 3.5, legend_y - 1.8))
    legend_y -= 4.0

# Draw them
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "2.0")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("dbc_tile").cell_index(), index)
for unit, colour in COLOURS.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(COLOURS).index(unit) + 1}/0@{index + 1}"
    properties.name = unit
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = f"{len(COLOURS) + 1}/0@{index + 1}"
properties.frame_color = 0x000000
view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = layout.top_cell().dbbox()
view.zoom_box(pya.DBox(frame.left - 2.0, frame.bottom - 2.0, legend_x + 24.0, frame.top + 2.0))
view.save_image(image, 1400, 1100)
print(f"tile_units_image: {count} cells drawn, wrote {image}")
