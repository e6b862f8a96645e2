# Top floorplan with its output registers

foreach name {HUDSON_CI_INPUT HUDSON_CI_OUTPUT HUDSON_FLOW IO_PLACER_H IO_PLACER_V} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "place_outputs.tcl: $name is not set"
  }
}

read_db $::env(HUDSON_CI_INPUT)
set block [ord::get_db_block]

# Place the pins as the flow's io_placement does. Here every standard cell is still unplaced, so a
# pin may sit elsewhere in its region than in the placed top, but on the same edge, which is what
# the floorplan check judges.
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

# Place the sample output registers and reset synchronizers with the flow's own script
source $::env(HUDSON_FLOW)/outputs.tcl

write_db $::env(HUDSON_CI_OUTPUT)
puts "Written $::env(HUDSON_CI_OUTPUT)"
