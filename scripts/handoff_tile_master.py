#!/usr/bin/env python3
# Tile master of the top against the tile's LEF

import argparse
import sys

# The odb module comes with OpenROAD: run this under 'openroad -python -exit -no_splash'.
import odb


def describe(master):
    """Outline, class, symmetry, pins with their shapes, and obstructions of a master, in database units."""
    symmetry = [axis for axis, has in (("X", master.getSymmetryX()), ("Y", master.getSymmetryY()),
                                       ("R90", master.getSymmetryR90())) if has]
    pins = {}
    for mterm in master.getMTerms():
        # OpenROAD marks a pin that the Liberty calls a clock as CLOCK when it reads the timing
        # views, so a SIGNAL pin of the LEF reads CLOCK in the top
        use = "SIGNAL" if mterm.getSigType() == "CLOCK" else mterm.getSigType()
        shapes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[mterm.getName()] = (mterm.getIoType(), use, sorted(shapes))
    obstructions = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                          for box in master.getObstructions())
    return {
        "size": (master.getWidth(), master.getHeight()),
        "class": master.getType(),
        "symmetry": symmetry,
        "pins": pins,
        "obstructions": obstructions,
    }


parser = argparse.ArgumentParser()
parser.add_argument("--top-odb", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--master", default="dbc_tile")
parser.add_argument("--report", required=True)
args = parser.parse_args()

lines = []


def note(line):
    print(line)
    lines.append(line)


def finish(failed):
    note(f"result {'FAIL' if failed else 'PASS'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


# Read the LEF and the top's database
views = odb.dbDatabase.create()
odb.read_lef(views, args.tech_lef)
odb.read_lef(views, args.lef)
from_lef = views.findMaster(args.master)
top = odb.dbDatabase.create()
odb.read_db(top, args.top_odb)
in_top = top.findMaster(args.master)
if from_lef is None or in_top is None:
    note(f"FAIL master: {args.master} is missing from {args.lef if from_lef is None else args.top_odb}")
    finish(True)
note(f"handoff_tile_master: {args.master} of {args.top_odb} against {args.lef}")

# Compare the masters
lef_view = describe(from_lef)
top_view = describe(in_top)
failed = False
for key in ("size", "class", "symmetry", "obstructions"):
    if lef_view[key] != top_view[key]:
        note(f"FAIL {key}: the top holds {top_view[key]}, the LEF {lef_view[key]}")
        failed = True
lef_pins, top_pins = lef_view["pins"], top_view["pins"]
if set(lef_pins) != set(top_pins):
    note(f"FAIL pins: {sorted(set(top_pins) - set(lef_pins))[:5]} only in the top, "
         f"{sorted(set(lef_pins) - set(top_pins))[:5]} only in the LEF")
    failed = True
differing = sorted(pin for pin in set(lef_pins) & set(top_pins) if lef_pins[pin] != top_pins[pin])
if differing:
    note(f"FAIL pins: {len(differing)} pins differ in direction, use or shapes, first {differing[:5]}")
    failed = True
if not failed:
    shapes = sum(len(pin[2]) for pin in top_pins.values())
    width, height = (value / top.getTech().getDbUnitsPerMicron() for value in top_view["size"])
    note(f"master: {width} by {height} um, {top_view['class']}, symmetry {' '.join(top_view['symmetry'])}, "
         f"{len(top_pins)} pins with {shapes} shapes and {len(top_view['obstructions'])} obstructions, as in the LEF")
finish(failed)
