# Setup repair after global placement

# The stock flow repairs setup only after the clock tree. Repairing here, before detailed placement,
# gives the tree a placed tile that already meets its ideal-clock timing.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 100
report_worst_slack -max -digits 1
