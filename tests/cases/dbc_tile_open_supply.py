#!/usr/bin/env python3
# Open ground in the placed tile

# Deliberately bad input: removes the ground connection rule of the placed tile and takes every cell
# off VSS, as a power grid script without its VSS connection would leave it.
# scripts/check_placed.tcl must fail 'supply' on it.

import sys

# The odb module comes with OpenROAD: run this under 'openroad -python -exit -no_splash'.
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# Drop the ground rule
for rule in list(block.getGlobalConnects()):
    if rule.getNet().getName() == "VSS":
        odb.dbGlobalConnect_destroy(rule)
        print("VSS connection rule removed")

# Take the cells off the ground net
opened = 0
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() == "GROUND" and iterm.getNet() is not None:
            iterm.disconnect()
            opened += 1
print(f"{opened} ground pins disconnected")

odb.write_db(db, sys.argv[2])
