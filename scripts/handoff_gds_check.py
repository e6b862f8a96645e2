# Tile cell in the top GDS

import pya

if not all(name in globals() for name in ("top_gds", "tile_gds", "notch", "tiles", "report")):
    raise SystemExit("usage: klayout -zz -rd top_gds=TOP.gds -rd tile_gds=TILE.gds -rd notch='X0 Y0 X1 Y1' "
                     "-rd tiles=COUNT -rd report=REPORT -r handoff_gds_check.py")
if len(notch.split()) != 4:
    raise SystemExit(f"handoff_gds_check: the notch needs four coordinates, got '{notch}'")

lines = []
failures = []


def note(line):
    print(line)
    lines.append(line)


def check(ok, rule, message):
    if not ok:
        failures.append(rule)
        note(f"FAIL {rule}: {message}")
    return ok


def own_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            counts[str(layout.get_info(index))] = count
    return counts


def children(cell):
    counts = {}
    for instance in cell.each_inst():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + instance.size()
    return counts


# Read both layouts
top = pya.Layout()
top.read(top_gds)
tile = pya.Layout()
tile.read(tile_gds)
for layout, path in ((top, top_gds), (tile, tile_gds)):
    names = [cell.name for cell in layout.top_cells()]
    check(len(names) == 1, "layout", f"{path} has {len(names)} top cells, first {names[:4]}")
top_cell = max(top.top_cells(), key=lambda cell: cell.bbox().area())
tile_cell = max(tile.top_cells(), key=lambda cell: cell.bbox().area())
note(f"handoff_gds_check: read {top_gds} (top cell {top_cell.name}) and {tile_gds} (top cell {tile_cell.name})")

# Find the tile cell in the top and its instances
merged = top.cell(tile_cell.name)
if check(merged is not None, "tile", f"{top_gds} has no cell {tile_cell.name}"):
    placed = children(top_cell).get(tile_cell.name, 0)
    check(placed == int(tiles), "tile", f"{top_cell.name} places {placed} instances of {tile_cell.name}, expected {tiles}")

    # Compare outline, own shapes and subcells
    check(merged.dbbox() == tile_cell.dbbox(), "tile", f"outline {merged.dbbox()} against {tile_cell.dbbox()}")
    merged_shapes = own_shapes(top, merged)
    tile_shapes = own_shapes(tile, tile_cell)
    check(sum(merged_shapes.values()) > 0, "tile", f"{tile_cell.name} in the top holds no shape of its own")
    check(merged_shapes == tile_shapes, "tile",
          f"own shapes by layer differ: {merged_shapes} against {tile_shapes}")
    merged_children = children(merged)
    tile_children = children(tile_cell)
    check(merged_children == tile_children, "tile",
          f"{len(merged_children)} kinds of subcell against {len(tile_children)}")

    # Compare own geometry by layer
    differing = []
    for index in tile.layer_indexes():
        info = tile.get_info(index)
        theirs = pya.Region(tile_cell.shapes(index))
        mine_index = top.find_layer(info)
        mine = pya.Region(merged.shapes(mine_index)) if mine_index is not None else pya.Region()
        if not (theirs ^ mine).is_empty():
            differing.append(str(info))
    check(not differing, "tile", f"own geometry differs on {differing}")
    if not failures:
        note(f"tile: {placed} instances of {tile_cell.name}, {sum(merged_shapes.values())} own shapes on "
             f"{len(merged_shapes)} layers and {sum(merged_children.values())} subcell instances, as in {tile_gds}")

# Look for shapes in the notch. Two rectangles may cover it: the die boundary and the placement
# blockage that the GDS merge writes on a layer of its own. They mark and draw nothing.
x0, y0, x1, y1 = (float(value) for value in notch.split())
notch_box = pya.DBox(x0, y0, x1, y1)
notch_region = pya.Region(notch_box.to_itype(top.dbu))
markers = (notch_box, top_cell.dbbox())
found = []
for index in top.layer_indexes():
    info = top.get_info(index)
    shapes = top_cell.begin_shapes_rec_overlapping(index, notch_box)
    while not shapes.at_end():
        shape = shapes.shape()
        box = shape.dbbox().transformed(shapes.dtrans())
        if shape.is_text():
            found.append(f"{info} label {shape.text_string}")
        elif not (pya.Region(shape.polygon.transformed(shapes.trans())) & notch_region).is_empty():
            if shape.is_box() and box in markers:
                note(f"notch: {info} holds a marker rectangle {box}")
            else:
                found.append(f"{info} {box}")
        shapes.next()
if check(not found, "notch", f"{len(found)} shapes in the notch, first {found[:3]}"):
    note(f"notch: no other shape in ({notch_box})")

note(f"result {'FAIL' if failures else 'PASS'}")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
if failures:
    raise SystemExit(1)
