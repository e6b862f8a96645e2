# Deliberately bad input: tile settings that route signals on M7, above the tile's top layer.
# scripts/check_tile_floorplan.py must fail 'layers' on them.
export MAX_ROUTING_LAYER = M7
