# Clock tree settings

# Time clock wires as M5, where the tree is routed, instead of the platform's 51 ohm/um average
set_wire_rc -clock -layer M5
