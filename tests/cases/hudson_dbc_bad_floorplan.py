#!/usr/bin/env python3
# Broken top floorplan

import sys

# The odb module comes with OpenROAD: run this under 'openroad -python -exit -no_splash'.
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Turn a westbound tile back to R0
tile = block.findInst("u_tile_a4")
tile.setPlacementStatus("PLACED")
tile.setOrient("R0")
tile.setPlacementStatus("LOCKED")
print("u_tile_a4 set to R0")

# Drop a standard cell and a row into the notch
cell = next(inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE" and inst.isPlaced())
# On the floorplan the only placed cells are the fixed output registers and reset synchronizers
status = cell.getPlacementStatus()
cell.setPlacementStatus("PLACED")
cell.setLocation(die.xMax() - 20 * scale, die.yMax() - 20 * scale)
cell.setPlacementStatus(status)
print(f"{cell.getName()} moved into the notch")
row = block.getRows()[0]
odb.dbRow_create(block, "notch_row", row.getSite(), int(die.xMax() - 40 * scale), int(die.yMax() - 30 * scale),
                 "R0", "HORIZONTAL", 100, row.getSite().getWidth())
print("row notch_row added in the notch")

# Move a sample pin to the east edge
pin = block.findBTerm("smp_valid").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
width, height = box.getDX(), box.getDY()
odb.dbBox.destroy(box)
odb.dbBox_create(pin, layer, die.xMax() - height, 20 * scale, die.xMax(), 20 * scale + width)
print("smp_valid moved to the east edge")

# Cut scan chain 8 at its first flop, behind the port's input buffer. The floorplan has no chain 8
# to cut: the flow stitches the hub's chains after global placement.
net = block.findBTerm("scan_in[8]").getNet()
cut = None
while cut is None and net is not None:
    following = None
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI":
            cut = iterm
        elif iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
            following = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal()).getNet()
    net = None if cut else following
if cut is not None:
    cut.disconnect()
    print(f"scan chain 8 cut at {cut.getInst().getName()}")
else:
    print("scan chain 8 not stitched in this database, left as it is")

odb.write_db(db, sys.argv[2])
