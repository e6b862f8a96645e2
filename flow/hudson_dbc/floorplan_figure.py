#!/usr/bin/env python3
# Top floorplan figure

import re
import sys

# The odb module comes with OpenROAD: run this under 'openroad -python -exit -no_splash'.
import odb

SCALE = 2.0
MARGIN = 30.0
PIN_COLOURS = (("lane_", "#2b7bba"), ("smp_", "#d95f02"), ("jesd_", "#d95f02"), ("s_axi_", "#7570b3"),
               ("rst_", "#7570b3"), ("scan_", "#1b9e77"), ("test_", "#1b9e77"), ("clk_", "#e7298a"))

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / dbu
height = die.yMax() / dbu
print(f"Die {width:.3f} x {height:.3f} um")


def px(x):
    return MARGIN + x * SCALE


def py(y):
    return MARGIN + (height - y) * SCALE


def box(x0, y0, x1, y1, style):
    return (f'<rect x="{px(x0):.1f}" y="{py(y1):.1f}" width="{(x1 - x0) * SCALE:.1f}" '
            f'height="{(y1 - y0) * SCALE:.1f}" {style}/>')


def outline(x0, y0, x1, y1, colour, thickness):
    edge = thickness / SCALE
    style = f'fill="{colour}" stroke="none"'
    return "\n".join([box(x0, y0, x1, y0 + edge, style), box(x0, y1 - edge, x1, y1, style),
                      box(x0, y0, x0 + edge, y1, style), box(x1 - edge, y0, x1, y1, style)])


def text(x, y, label, size=11, anchor="middle", colour="#000"):
    return (f'<text x="{px(x):.1f}" y="{py(y):.1f}" font-family="sans-serif" font-size="{size}" '
            f'text-anchor="{anchor}" fill="{colour}">{label}</text>')


svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * SCALE + 2 * MARGIN:.0f}" '
       f'height="{height * SCALE + 2 * MARGIN + 45:.0f}">',
       '<rect width="100%" height="100%" fill="white"/>']

# Draw the die and its rows
svg.append(box(0, 0, width, height, 'fill="#f4f4f4" stroke="none"'))
svg.append(outline(0, 0, width, height, "#000", 2))

# Draw the notch from the first row that stops short of the die edge
tile_master = db.findMaster("dbc_tile")
obstruction = next(iter(block.getObstructions()), None)
if obstruction is not None:
    notch = obstruction.getBBox()
    nx, ny = notch.xMin() / dbu, notch.yMin() / dbu
    svg.append(box(nx, ny, width, height, 'fill="#d0d0d0" stroke="#555" stroke-width="1"'))
    notch_label = text((nx + width) / 2, (ny + height) / 2 + 4, "notch: no row, cell, pin or wire", 13)
    svg.append(text(nx + 3, ny + 3, f"({nx:.1f}, {ny:.1f})", 10, "start"))

# Draw every slot of the grid, taken from the tiles' columns and rows
tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "dbc_tile"]
# Mirrored tiles sit 0.024 um off their column's R0 origin, so columns are told apart at 0.1 um.
column_x = sorted({round(inst.getBBox().xMin() / dbu, 1) for inst in tiles})
row_y = sorted({round(inst.getBBox().yMin() / dbu, 1) for inst in tiles})
tile_w = tile_master.getWidth() / dbu if tile_master else 0
tile_h = tile_master.getHeight() / dbu if tile_master else 0
for x in column_x:
    for y in row_y:
        svg.append(outline(x - 1, y - 1, x + tile_w + 1, y + tile_h + 1, "#9a9a9a", 1.5))

# Draw the macros with their names and orientations
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    bbox = inst.getBBox()
    x0, y0, x1, y1 = (value / dbu for value in (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()))
    if master.getName() == "dbc_tile":
        match = re.search(r"u_tile_([ab])(\d)", inst.getName())
        label = f"{match.group(1).upper()}{match.group(2)}" if match else inst.getName()
        fill = "#cfe3f5" if label.startswith("A") else "#d9f0d3"
        svg.append(box(x0, y0, x1, y1, f'fill="{fill}" stroke="#333" stroke-width="1"'))
        svg.append(text((x0 + x1) / 2, (y0 + y1) / 2 + 4, label, 16))
        svg.append(text((x0 + x1) / 2, (y0 + y1) / 2 - 12, inst.getOrient(), 11, colour="#555"))
        # Mark the logical west edge, which faces east on a mirrored tile
        west = x1 if inst.getOrient() == "MY" else x0
        svg.append(box(west - 1.0, y0, west + 1.0, y1, 'fill="#c00" stroke="none"'))
    else:
        svg.append(box(x0, y0, x1, y1, 'fill="#fde0b0" stroke="#333" stroke-width="1"'))
        svg.append(text((x0 + x1) / 2, (y0 + y1) / 2, "SRAM", 9))

# Outline the hub: column 2 of rows 2 and 3
if len(column_x) >= 3 and len(row_y) >= 4:
    hx, hy = column_x[2], row_y[2]
    svg.append(outline(hx, hy, hx + tile_w, row_y[3] + tile_h, "#b8860b", 3))
    svg.append(text(hx + tile_w / 2, row_y[3] + tile_h - 20, "HUB", 16, colour="#b8860b"))
for index, x in enumerate(column_x):
    svg.append(text(x + tile_w / 2, -14, f"c{index}", 12))
for index, y in enumerate(row_y):
    svg.append(text(-4, y + tile_h / 2, f"r{index}", 12, "end"))

if obstruction is not None:
    svg.append(box((nx + width) / 2 - 75, (ny + height) / 2 - 4, (nx + width) / 2 + 75, (ny + height) / 2 + 9,
                   'fill="#d0d0d0" stroke="none"'))
    svg.append(notch_label)

# Draw the pins as ticks on their edges
for bterm in block.getBTerms():
    colour = next((c for prefix, c in PIN_COLOURS if bterm.getName().startswith(prefix)), None)
    if colour is None:
        continue
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            cx = (shape.xMin() + shape.xMax()) / 2 / dbu
            cy = (shape.yMin() + shape.yMax()) / 2 / dbu
            if bterm.getName().startswith("clk_"):
                svg.append(f'<circle cx="{px(cx):.1f}" cy="{py(cy):.1f}" r="4" fill="{colour}"/>')
                below = bterm.getName() == "clk_core"
                svg.append(text(cx + (3 if below else -3), cy + (-7 if below else 3), bterm.getName(), 10,
                                "start" if below else "end", colour))
            else:
                svg.append(f'<circle cx="{px(cx):.1f}" cy="{py(cy):.1f}" r="1.2" fill="{colour}"/>')

# Add the legend
legend = [("lane codes and dither", "#2b7bba"), ("samples, sysref", "#d95f02"), ("AXI, resets", "#7570b3"),
          ("scan, test", "#1b9e77"), ("clocks", "#e7298a"), ("logical west edge", "#c00")]
for index, (label, colour) in enumerate(legend):
    x = index * width / len(legend)
    svg.append(f'<circle cx="{px(x) + 4:.1f}" cy="{py(0) + 52:.1f}" r="4" fill="{colour}"/>')
    svg.append(f'<text x="{px(x) + 12:.1f}" y="{py(0) + 56:.1f}" font-family="sans-serif" font-size="11">{label}</text>')
svg.append("</svg>")

with open(sys.argv[2], "w") as handle:
    handle.write("\n".join(svg) + "\n")
print(f"Floorplan figure written to {sys.argv[2]}")
