#!/usr/bin/env python3
# Top abstract with the notch left free

import argparse
import pathlib
import re
import sys

# The odb and openroad modules come with OpenROAD: run this under 'openroad -python -exit -no_splash'.
import odb
from openroad import Design, Tech


def fail(message):
    print(f"handoff_lef.py: FAIL {message}")
    sys.exit(1)


def microns(value, dbu):
    return f"{value / dbu:.4f}".rstrip("0").rstrip(".")


# Rectangles that cover a base rectangle less the holes, cut in horizontal slabs and merged upwards
def subtract(base, holes):
    x0, y0, x1, y1 = base
    inside = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in holes]
    inside = [hole for hole in inside if hole[0] < hole[2] and hole[1] < hole[3]]
    levels = sorted({y0, y1} | {hole[1] for hole in inside} | {hole[3] for hole in inside})
    pieces = []
    open_pieces = {}
    for low, high in zip(levels, levels[1:]):
        covered = sorted((hole[0], hole[2]) for hole in inside if hole[1] <= low and hole[3] >= high)
        free = []
        x = x0
        for start, end in covered:
            if start > x:
                free.append((x, start))
            x = max(x, end)
        if x < x1:
            free.append((x, x1))
        current = {}
        for span in free:
            if span in open_pieces:
                piece = open_pieces[span]
                piece[3] = high
            else:
                piece = [span[0], low, span[1], high]
                pieces.append(piece)
            current[span] = piece
        open_pieces = current
    return pieces


# A pin grown by its layer's spacing, and for a signal pin that stops short of the outline, the strip
# to the nearest edge. The clock pins sit 0.5 um inside the notch's edges, and without the strip the
# OBS would close them off.
def pin_cutout(box, spacing, outline, notch, signal):
    x0, y0, x1, y1 = box
    width, height = outline
    notch_x, notch_y = notch
    if signal:
        reaches = [(x0, "west"), (y0, "south")]
        if y1 <= notch_y:
            reaches.append((width - x1, "east"))
        if x1 <= notch_x:
            reaches.append((height - y1, "north"))
        if x0 >= notch_x and y1 <= notch_y:
            reaches.append((notch_y - y1, "notch south"))
        if y0 >= notch_y and x1 <= notch_x:
            reaches.append((notch_x - x1, "notch west"))
        distance, edge = min(reaches)
        if distance > 0:
            if edge == "west":
                x0 = 0
            elif edge == "south":
                y0 = 0
            elif edge == "east":
                x1 = width
            elif edge == "north":
                y1 = height
            elif edge == "notch south":
                y1 = notch_y
            else:
                x1 = notch_x
    return (x0 - spacing, y0 - spacing, x1 + spacing, y1 + spacing)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--notch", required=True, type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", required=True, type=pathlib.Path)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"handoff_lef.py: read {args.odb}")

# Check that the notch is the die's north-east corner
die = block.getDieArea()
notch = [round(value * dbu) for value in args.notch]
if die.xMin() != 0 or die.yMin() != 0 or notch[2] != die.xMax() or notch[3] != die.yMax():
    fail(f"the notch {args.notch} is not the north-east corner of the die")
width, height = die.xMax(), die.yMax()
notch_x, notch_y = notch[0], notch[1]
outline = [(0, 0, width, notch_y), (0, notch_y, notch_x, height)]

# Drop the notch's routing obstructions in this session only. The flow put them there to keep its
# own router out, and the abstract would carry them as OBS over the notch.
dropped = 0
for obstruction in list(block.getObstructions()):
    box = obstruction.getBBox()
    if [box.xMin(), box.yMin(), box.xMax(), box.yMax()] == notch:
        odb.dbObstruction_destroy(obstruction)
        dropped += 1
print(f"handoff_lef.py: left out {dropped} routing obstructions of the notch")

# Write OpenROAD's abstract, one OBS over the die on each occupied layer
args.lef.parent.mkdir(parents=True, exist_ok=True)
raw_file = args.lef.with_name(args.lef.name + ".raw")
design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {raw_file}")
raw = raw_file.read_text()
raw_file.unlink()
section = re.search(r"\n  OBS\n(.*?)\n  END\n", raw, re.S)
if not section:
    fail("the abstract has no OBS section")
layers = re.findall(r"^\s*LAYER (\S+) ;", section.group(1), re.M)
print(f"handoff_lef.py: occupied layers {' '.join(layers)}")

# Collect pin cut-outs by layer
cutouts = {}
for bterm in block.getBTerms():
    signal = bterm.getSigType() not in ("POWER", "GROUND")
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            cutout = pin_cutout((box.xMin(), box.yMin(), box.xMax(), box.yMax()), layer.getSpacing(),
                                (width, height), (notch_x, notch_y), signal)
            cutouts.setdefault(layer.getName(), []).append(cutout)

# Cover the L less the cut-outs
lines = ["  OBS"]
count = 0
for layer in layers:
    lines.append(f"    LAYER {layer} ;")
    for base in outline:
        for piece in subtract(base, cutouts.get(layer, [])):
            lines.append("     RECT  " + " ".join(microns(value, dbu) for value in piece) + " ;")
            count += 1
lines.append("  END")
text = raw[:section.start()] + "\n" + "\n".join(lines) + "\n" + raw[section.end():]
args.lef.write_text(text)
print(f"handoff_lef.py: wrote {args.lef} with {count} OBS rectangles on {len(layers)} layers, the notch free")

# Read the abstract back
readback = odb.dbDatabase.create()
odb.read_lef(readback, args.tech_lef)
odb.read_lef(readback, str(args.lef))
master = readback.findMaster(block.getName())
if master is None:
    fail(f"{args.lef} holds no macro {block.getName()}")
if (master.getWidth(), master.getHeight()) != (width, height):
    fail(f"the macro reads back {master.getWidth()} by {master.getHeight()}, the die is {width} by {height}")
if len(master.getMTerms()) != len(block.getBTerms()) or len(master.getObstructions()) != count:
    fail(f"the macro reads back {len(master.getMTerms())} pins and {len(master.getObstructions())} obstructions")
print(f"handoff_lef.py: {args.lef} reads back with {len(master.getMTerms())} pins and {count} obstructions")
