# Timing repair after the clock tree

# Read the constraints again so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(DBC_TILE_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold with the margin, and legalize the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
