# CI database of the top's floorplan: 2_floorplan.odb with its pins and the sample output registers
# placed, without global placement, so that the floorplan rules can be checked before placement.
#
# Run through the flow's run target with the top's configuration (see ci-top-floorplan in the
# Makefile), which sets HUDSON_FLOW, PLACE_PINS_ARGS and the platform's IO_PLACER_H and IO_PLACER_V:
#   HUDSON_CI_INPUT   the floorplan database (2_floorplan.odb)
#   HUDSON_CI_OUTPUT  the database to write
#
# The flow's placement does the same two steps on its own database: io_placement (3_2) places the
# pins with these arguments after the hub's scan stitching and a global placement without pins, and
# flow/hudson_dbc/outputs.tcl, its PRE_GLOBAL_PLACE_TCL, then places the registers of the sample
# ports and the reset synchronizers. Here the pins are placed with every standard cell still
# unplaced, so their order within each constrained region may differ from the placed top's; the
# regions, and so the edges that the floorplan check judges, are the same.

foreach name {HUDSON_CI_INPUT HUDSON_CI_OUTPUT HUDSON_FLOW IO_PLACER_H IO_PLACER_V} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "place_outputs.tcl: $name is not set"
  }
}

read_db $::env(HUDSON_CI_INPUT)
set block [ord::get_db_block]

# Pins, as the flow's io_placement places them
set pin_args {}
if {[info exists ::env(PLACE_PINS_ARGS)]} {
  set pin_args $::env(PLACE_PINS_ARGS)
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) {*}$pin_args
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced
  }
}
puts "Pins placed: [llength [$block getBTerms]] ports, $unplaced without a pin"

# Sample output registers and reset synchronizers, by the flow's own script
source $::env(HUDSON_FLOW)/outputs.tcl

write_db $::env(HUDSON_CI_OUTPUT)
puts "Written $::env(HUDSON_CI_OUTPUT)"
