# Slew violators on the routed top

# Return the pins over their slew limit, from the timer's own report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Return the driving cell pin of a pin's net, or an empty list. The pin is looked up by its exact
# name, since get_pins would read a bus bit such as x[3] as a pattern.
proc slew_driver {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "slew_common.tcl: pin $name of the slew report is not in the design"
  }
  return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
}
