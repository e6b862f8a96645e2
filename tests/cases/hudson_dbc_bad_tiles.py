#!/usr/bin/env python3
# Misplaced tile in the placed top

# Deliberately bad input: shifts u_tile_a2 by 0.5 um east and one 0.192 um step north, which widens
# the channel to u_tile_a1 past 10 um and lifts its west and east pins off their neighbours' twins.
# scripts/check_top_placed.py must fail 'channels' and 'twins' on it.

import sys

# The odb module comes with OpenROAD: run this under 'openroad -python -exit -no_splash'.
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

tile = block.findInst("u_tile_a2")
x, y = tile.getLocation()
tile.setPlacementStatus("PLACED")
tile.setLocation(x + int(0.5 * scale), y + int(0.192 * scale))
tile.setPlacementStatus("FIRM")
print("u_tile_a2 moved 0.5 um east and 0.192 um north")

odb.write_db(db, sys.argv[2])
