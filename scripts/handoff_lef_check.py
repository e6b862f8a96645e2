# Top abstract against the top GDS

import re

import pya

if not all(name in globals() for name in ("lef", "gds", "notch", "layer_map", "supply_layers", "report")):
    raise SystemExit("usage: klayout -zz -rd lef=TOP.lef -rd gds=TOP.gds -rd notch='X0 Y0 X1 Y1' -rd layer_map=KIT.lyt "
                     "-rd supply_layers='M8 M9' -rd report=REPORT -r handoff_lef_check.py")
if len(notch.split()) != 4:
    raise SystemExit(f"handoff_lef_check: the notch needs four coordinates, got '{notch}'")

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


# Read the abstract
text = open(lef).read()
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
if not macro:
    raise SystemExit(f"handoff_lef_check: no MACRO in {lef}")
name, body = macro.group(1), macro.group(2)
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
pins = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
    use = re.search(r"USE (\w+) ;", pin.group(2))
    shapes = []
    layer = None
    for line in pin.group(2).splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found:
            shapes.append((layer, tuple(float(value) for value in found.groups())))
    pins[pin.group(1)] = (use.group(1) if use else "", shapes)
obstructions = {}
section = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
layer = None
for line in section.group(1).splitlines() if section else []:
    found = re.match(r"\s*LAYER (\S+) ;", line)
    if found:
        layer = found.group(1)
        obstructions.setdefault(layer, [])
    found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
    if found:
        obstructions[layer].append(tuple(float(value) for value in found.groups()))
note(f"handoff_lef_check: {lef}: macro {name}, {len(pins)} pins, OBS on {len(obstructions)} layers")

# Read the layout and layer map
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
kit = dict((layer, (int(number), int(datatype)))
           for layer, number, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", open(layer_map).read()))


def box(rect):
    return pya.Box(*(round(value / dbu) for value in rect))


def region_of(rects):
    region = pya.Region()
    for rect in rects:
        region.insert(box(rect))
    return region


def layer_index(key):
    number, datatype = kit[key]
    index = layout.find_layer(number, datatype)
    return index


# Check the size
die = top.dbbox()
check(size is not None and abs(float(size.group(1)) - die.width()) < 1e-6 and abs(float(size.group(2)) - die.height()) < 1e-6,
      "size", f"SIZE {size.groups() if size else None} against the layout's {die.width()} by {die.height()}")
die_region = pya.Region(pya.Box(0, 0, round(die.right / dbu), round(die.top / dbu)))

# Check the notch and the L
x0, y0, x1, y1 = (float(value) for value in notch.split())
notch_region = pya.Region(box((x0, y0, x1, y1)))
outline = die_region - notch_region
placed = True
for label, rects in [(f"OBS {layer}", rects) for layer, rects in obstructions.items()] + \
        [(f"PIN {pin}", [rect for _, rect in shapes]) for pin, (_, shapes) in pins.items()]:
    shapes = region_of(rects)
    placed &= check((shapes & notch_region).is_empty(), "notch", f"{label} reaches into the notch")
    placed &= check((shapes - outline).is_empty(), "outline", f"{label} lies outside the L")
if placed:
    note(f"notch: no OBS or pin rectangle in ({x0}, {y0}) to ({x1}, {y1}) on any of {len(obstructions)} OBS layers")

# Check the supply pins
supply = [pin for pin, (use, _) in pins.items() if use in ("POWER", "GROUND")]
check(sorted(supply) == ["VDD", "VSS"], "supply", f"supply pins {supply}, expected VDD and VSS")
for pin in supply:
    layers = sorted({layer for layer, _ in pins[pin][1]})
    if check(layers and set(layers) <= set(supply_layers.split()), "supply",
             f"{pin} on {layers}, expected {supply_layers}"):
        note(f"supply: {pin} has {len(pins[pin][1])} rectangles on {' '.join(layers)}")

# Match pins with the layout
pin_layers = sorted({layer for _, shapes in pins.values() for layer, _ in shapes})
matched = True
for layer in pin_layers:
    rects = [rect for _, shapes in pins.values() for shape_layer, rect in shapes if shape_layer == layer]
    ours = sorted(box(rect) for rect in rects)
    index = layer_index(f"{layer}.PIN")
    theirs = sorted(shape.box for shape in top.shapes(index).each() if shape.is_box()) if index is not None else []
    matched &= check(ours == theirs, "pins",
                     f"{len(ours)} pin rectangles on {layer} in the abstract, {len(theirs)} in the layout")
labels = set()
for key in kit:
    if key.endswith(".LABEL") and layer_index(key) is not None:
        labels |= {shape.text_string for shape in top.shapes(layer_index(key)).each() if shape.is_text()}
matched &= check(labels == set(pins), "pins", f"{len(set(pins) - labels)} pins without a label in the layout, "
                                              f"{len(labels - set(pins))} labels without a pin")
if matched:
    note(f"pins: {len(pins)} pins on {' '.join(pin_layers)} match the layout's pin shapes and labels")

# Look for metal of the block where the abstract has neither OBS nor pin, since a router outside
# would take that area as free
for layer, rects in obstructions.items():
    if layer not in kit:
        continue
    open_area = outline - region_of(rects)
    pin_region = region_of([rect for _, shapes in pins.values() for shape_layer, rect in shapes if shape_layer == layer])
    index = layer_index(layer)
    metal = pya.Region()
    if index is not None:
        for piece in open_area.each():
            metal.insert(pya.Region(top.begin_shapes_rec_overlapping(index, piece.bbox())))
    hidden = (metal & open_area).not_interacting(pin_region)
    if check(hidden.is_empty(), "open", f"{hidden.count()} pieces of {layer} metal lie where the abstract has no OBS, "
                                       f"within {hidden.bbox().to_dtype(dbu)}") and not open_area.is_empty():
        note(f"open: {layer} is open over {open_area.count()} areas at its pins, with no other metal there")

note(f"result {'FAIL' if failures else 'PASS'}")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
if failures:
    raise SystemExit(1)
