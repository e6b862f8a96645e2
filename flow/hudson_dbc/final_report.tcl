# Final report settings

source $::env(HUDSON_FLOW)/final_rc.tcl

# Read the constraints again on the repair stage's extraction, whose wires the final database keeps.
# The constraints written with the database count the port budgets from the register that the tree
# step chose, and the seventh pass's report read -45.5 ps from it where sign-off read -69.5 ps.
set spef $::env(RESULTS_DIR)/5_4_eco.spef
if {![file exists $spef]} {
  error "final_report.tcl: $spef is missing"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(HUDSON_SDC)
