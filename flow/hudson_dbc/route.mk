# Top routing

# Global route with repair at global-route parasitics and antenna repair, then detailed route.
# Repair every failing endpoint but skip the last gasp. With the worst fifth alone, repair reached
# 6 of the 31 lane codes that missed and left the rest at -25.6 ps.
export TNS_END_PERCENT = 100

# Assign long nets to the low-resistance layers. Without it the lane codes of the row-3 tiles and the
# reset and clock wires across the hub stayed on M2 and M3, and setup read -233 ps before repair
# (2,656 failing endpoints) against -22.5 ps with it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -resistance_aware
export SKIP_LAST_GASP = 1

# Keep the repeaters on long nets. With every endpoint repaired, buffer removal took them off the
# lane codes of the eighth pass, whose single wires then read 279 ps once extracted.
export SKIP_BUFFER_REMOVAL = 1

# Repair slew and capacitance to four fifths of their limits on global-route parasitics. Extraction
# read 38 pins over the 320 ps slew limit on wires that global routing had put within it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Take the tree's non-default rules off before routing, so that incremental routes work, and place
# the lane-code and dither repeaters
export PRE_GLOBAL_ROUTE_TCL = $(HUDSON_FLOW)/grt_rules.tcl

# Balance the clock on the routed wires before any repair, then repair, in the hook after routing
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(HUDSON_FLOW)/grt_balance.tcl

# Antennas are repaired after detailed routing only, since their repair routes incrementally
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# Fill with the LVT fillers first. The platform appends the fillers and decaps of the other flavors
# to this list, so decaps go in too, and DRC passes with them.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# Give M8 and M9 their resistance and the cuts theirs, then time the final report from the
# extraction's mean clock arrival
export PRE_FINAL_REPORT_TCL = $(HUDSON_FLOW)/final_report.tcl

# Repair on the routed database, hashed as a stage of its own
include $(HUDSON_FLOW)/eco.mk
