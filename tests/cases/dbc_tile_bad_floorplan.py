#!/usr/bin/env python3
# Broken tile floorplan

# Deliberately bad input: breaks a placed tile in five ways that scripts/check_tile_floorplan.py
# must each report (utilization, pins, twins, clock and scan).

import sys

# The odb module comes with OpenROAD: run this under 'openroad -python -exit -no_splash'.
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def move_pin(name, dx, dy, layer=None):
    pin = block.findBTerm(name).getBPins()[0]
    box = pin.getBoxes()[0]
    shape_layer = layer or box.getTechLayer()
    x0, y0, x1, y1 = box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy
    odb.dbBox.destroy(box)
    odb.dbBox_create(pin, shape_layer, x0, y0, x1, y1)


# Fill the core past its utilization with decap cells stacked at its origin
decap = db.findMaster("DECAPx10_ASAP7_75t_R")
target = 0.03 * core.dx() * core.dy()
added = 0
count = 0
while added < target:
    inst = odb.dbInst_create(block, decap, f"bad_decap_{count}")
    inst.setLocation(core.xMin(), core.yMin())
    inst.setPlacementStatus("PLACED")
    added += decap.getWidth() * decap.getHeight()
    count += 1
print(f"{count} decap cells added")

# Lift an east scan pin one M4 track above its west twin
move_pin("scan_out[2]", 0, int(0.048 * scale))
print("scan_out[2] moved up one track")

# Move the clock pin 1 um east of the centre
move_pin("clk_core", int(1.0 * scale), 0)
print("clk_core moved 1 um east")

# Put a sample pin on M4
move_pin("sample_out[0]", 0, 0, db.getTech().findLayer("M4"))
print("sample_out[0] moved to M4")

# Cut scan chain 1 a few flops after its input
net = block.findBTerm("scan_in[1]").getNet()
cut = None
for step in range(10):
    follower = None
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI":
            follower = iterm
        elif iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
            net = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal()).getNet()
            break
    else:
        cut = follower
        net = follower.getInst().findITerm("QN").getNet()
cut.disconnect()
print(f"scan chain 1 cut at {cut.getInst().getName()}")

odb.write_db(db, sys.argv[2])
