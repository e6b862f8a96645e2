# Cells added on the routed top ahead of its reroute: repeaters on nets over their slew limit and
# delay cells in front of hold endpoints. The timer reads a changed net without its extracted wire,
# so the figures printed here are estimates; the reroute stage extracts again and the slew stage and
# the final report judge the result.

# Take out a buffer that insert_buffer put in front of loads, and give the loads back their net
proc eco_unbuffer {buffer} {
  set inst [sta::sta_to_db_inst $buffer]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Put a buffer of the given cell in front of the loads at a location in microns, and return it.
# insert_buffer appends a number to the names that it is given, so the buffer is found from the
# loads' new net.
proc eco_buffer {loads cell location name} {
  set net [get_nets -of_objects [lindex $loads 0]]
  insert_buffer -net [get_full_name $net] -load_pins $loads -buffer_cell $cell -location $location \
    -buffer_name $name -net_name ${name}_net
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "route_eco_patch.tcl: no single driver for the loads after inserting $name"
  }
  return [get_cells -of_objects $driver]
}

proc eco_flavor {cell} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavor]} {
    return $flavor
  }
  return L
}

# Split each net that sizing could not bring under the slew limit by a repeater midway between its
# driver and the loads over the limit (all loads where only the driver's own pin is over). A long
# wire's slew grows with the square of its length, so each half reads about a quarter of it. The
# repeater is the family that the flow's repair uses, in the driver's flavor. Return the repeaters.
proc eco_split_nets {drivers limit_ps prefix} {
  set repeaters {}
  foreach driver $drivers {
    set net [get_nets -of_objects $driver]
    if {[get_property $driver is_clock] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      puts "route_eco_patch.tcl: [get_full_name $net] is a clock net, left to the tree's steps"
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
      continue
    }
    set far [lmap load $loads {if {[get_property $load slew_max] > $limit_ps} {set load} else continue}]
    if {![llength $far]} {
      set far $loads
    }
    set from [pin_location $driver]
    set to [centroid [lmap load $far {pin_location $load}]]
    set middle [list [expr {([lindex $from 0] + [lindex $to 0]) / 2.0}] \
      [expr {([lindex $from 1] + [lindex $to 1]) / 2.0}]]
    set cell BUFx6f_ASAP7_75t_[eco_flavor [get_cells -of_objects $driver]]
    set index [expr {[llength $repeaters] + 1}]
    set before [tcl::mathfunc::max {*}[lmap load $far {get_property $load slew_max}]]
    set repeater [eco_buffer $far $cell $middle ${prefix}_$index]
    lappend repeaters $repeater
    puts [format "route_eco_patch.tcl: %s split at (%.1f, %.1f) um by %s (%s) for %d of %d loads, %.1f ps before" \
      [get_full_name $net] {*}$middle [get_full_name $repeater] $cell [llength $far] [llength $loads] $before]
  }
  return $repeaters
}

# Put delay cells in front of register inputs and block pins under the hold margin whose setup
# slack has room for them, one cell a pin and round, for four rounds at most. A cell that leaves
# its pin's setup slack under the floor is taken out again and the pin left alone. Output ports
# are left alone: their budget holds the hold check. Return the cells that stay.
proc eco_patch_hold {margin_ps setup_room_ps setup_floor_ps cell prefix} {
  set added {}
  set refused {}
  for {set round 1} {$round <= 4} {incr round} {
    # Read the endpoints' names before any other query: a query that updates the timing frees the
    # path ends that find_timing_paths returned
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 1000 \
      -endpoint_path_count 1] {
      lappend ends [get_full_name [get_property $path_end endpoint]]
    }
    set pins {}
    foreach name [lsort -unique $ends] {
      if {[string first / $name] < 0 || $name in $refused} {
        continue
      }
      set pin [sta::find_pin $name]
      if {[get_property $pin slack_max] < $setup_room_ps} {
        puts [format "route_eco_patch.tcl: %s hold %.1f ps, setup %.1f ps, no room for a delay cell" \
          $name [get_property $pin slack_min] [get_property $pin slack_max]]
        lappend refused $name
        continue
      }
      lappend pins $name
    }
    if {![llength $pins]} {
      break
    }
    set kept 0
    foreach name $pins {
      set pin [sta::find_pin $name]
      set hold [get_property $pin slack_min]
      set index [expr {[llength $added] + 1}]
      set patch [eco_buffer [list $pin] $cell [pin_location $pin] ${prefix}_$index]
      set pin [sta::find_pin $name]
      set setup [get_property $pin slack_max]
      if {$setup < $setup_floor_ps} {
        eco_unbuffer $patch
        lappend refused $name
        puts [format "route_eco_patch.tcl: %s delay cell taken out again, setup %.1f ps" $name $setup]
        continue
      }
      lappend added $patch
      incr kept
      puts [format "route_eco_patch.tcl: round %d, %s hold %.1f to %.1f ps, setup %.1f ps" \
        $round $name $hold [get_property $pin slack_min] $setup]
    }
    if {!$kept} {
      break
    }
  }
  return $added
}
