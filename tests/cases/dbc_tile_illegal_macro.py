#!/usr/bin/env python3
# Illegal macro in the placed tile

# Deliberately bad input: drops a table SRAM macro onto the placed standard cells of the tile.
# scripts/check_placed.tcl must fail 'placement' on it.

import os
import sys

# The odb module comes with OpenROAD: run this under 'openroad -python -exit -no_splash'.
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

# Read the kit's SRAM abstract and place one across the core
odb.read_lef(db, os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/fakeram_256x64.lef"))
master = db.findMaster("fakeram_256x64")
macro = odb.dbInst_create(block, master, "u_stray_sram")
macro.setLocation(int(10.0 * scale), int(10.0 * scale))
macro.setPlacementStatus("FIRM")
for supply in ("VDD", "VSS"):
    macro.findITerm(supply).connect(block.findNet(supply))
print(f"{master.getName()} placed over the cells at (10, 10) um")

odb.write_db(db, sys.argv[2])
