# Top settings that break the floorplan rules: signals routed on the supply mesh, and an overfull core
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export PLACE_DENSITY = 0.80
