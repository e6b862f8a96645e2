# Supply mesh resistance

# Set M8 and M9 from the extraction rules, since the platform gives them none and the drop analysis stops (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
