# Lane-code and dither repeaters

# The lane codes of the upper rows cross one to three tile rows on M7 between the south ring and
# their tile. Placement repair left two or three small buffers on each, wherever it found room, and
# on the ninth pass the last one stood 90 um short of tile B1 and drove the rest of the wire in
# 111 ps once extracted. Replace those buffers with one repeater in every channel that the code
# crosses, straight under its tile pin, so that each repeater drives one tile height of M7 and the
# last one drives only the hop into the tile. The dither outputs get the same repeaters, driving
# south. The port buffers in the south ring stay.
source $::env(HUDSON_FLOW)/slot_grid.tcl
source $::env(HUDSON_FLOW)/clock_common.tcl

set ::repeater_cell BUFx12f_ASAP7_75t_L
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster dbc_tile]
slot_grid_init [ord::dbu_to_microns [$tile_master getWidth]] [ord::dbu_to_microns [$tile_master getHeight]]

# Channel centres between tile rows, from the south
set channel_centres {}
for {set row 0} {$row < $::slot_rows - 1} {incr row} {
  lappend channel_centres [expr {([slot_y $row] + $::tile_height + [slot_y [expr {$row + 1}]]) / 2.0}]
}
set ring_top [slot_y 0]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc inst_y {inst} {
  lassign [$inst getLocation] x y
  return [ord::dbu_to_microns $y]
}

# Follow a single-fanout chain of buffers from a net and return the buffers and the last load
proc follow_loads {net} {
  set buffers {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "lane_repeaters.tcl: net [$net getName] has [llength $loads] loads, one expected"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {![is_buffer $inst]} {
      return [list $buffers $load]
    }
    lappend buffers $inst
    set net [[$inst findITerm Y] getNet]
  }
}

# Take a buffer out of its chain: its loads move to its input net
proc bypass {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc tile_row {y} {
  for {set row [expr {$::slot_rows - 1}]} {$row > 0} {incr row -1} {
    if {$y >= [slot_y $row] - 1.0} {
      return $row
    }
  }
  return 0
}

# Insert a repeater in front of the given loads, or behind the driver of the given net, and return
# it. insert_buffer appends a number to the name that it is given.
proc place_repeater {option objects location} {
  incr ::serial
  insert_buffer $option $objects -buffer_cell $::repeater_cell -location $location \
    -buffer_name lane_repeater_${::serial}_ -net_name lane_repeater_net_${::serial}_
  return [get_cells lane_repeater_${::serial}_*]
}

# Legalize first, since insert_buffer places each cell through the placer's grid
detailed_placement

set ::serial 0
set removed 0
set moved 0
set codes 0
set dithers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match lane_code* $name] && ![string match lane_dither* $name]} {
    continue
  }
  set port_net [$bterm getNet]

  # Find the chain between the port and the tile pin
  if {[string match lane_code* $name]} {
    lassign [follow_loads $port_net] buffers tile_iterm
  } else {
    set buffers {}
    set tile_iterm [$port_net getFirstOutput]
    while {[is_buffer [$tile_iterm getInst]]} {
      set buffers [linsert $buffers 0 [$tile_iterm getInst]]
      set tile_iterm [[[[$tile_iterm getInst] findITerm A] getNet] getFirstOutput]
    }
  }
  if {[[[$tile_iterm getInst] getMaster] getName] ne "dbc_tile"} {
    error "lane_repeaters.tcl: $name reaches [[$tile_iterm getInst] getName], not a tile"
  }
  set pin [get_pins [[$tile_iterm getInst] getName]/[[$tile_iterm getMTerm] getName]]
  lassign [pin_location $pin] pin_x pin_y
  set row [tile_row $pin_y]
  if {$row == 0} {
    continue
  }

  # Keep the port buffer and take out the rest. Taking out a dither output's port buffer would also
  # delete the port's net with the port. A port buffer that placement moved north of the ring goes
  # back to it, beside its port: on the tenth pass a code whose buffer had been taken out for that
  # reason was driven from its port across row 0 with a 208 ps edge.
  if {[string match lane_code* $name]} {
    set port_buffer [lindex $buffers 0]
    set others [lrange $buffers 1 end]
  } else {
    set port_buffer [lindex $buffers end]
    set others [lrange $buffers 0 end-1]
  }
  set port_box [$bterm getBBox]
  set port_x [ord::dbu_to_microns [$port_box xMin]]
  if {$port_buffer ne "" && [inst_y $port_buffer] > $ring_top} {
    puts "lane_repeaters.tcl: $name port buffer moved from y = [inst_y $port_buffer] um to the ring"
    $port_buffer setLocation [$port_box xMin] [ord::microns_to_dbu [expr {$ring_top / 2.0}]]
    incr moved
  }
  foreach inst $others {
    bypass $inst
    incr removed
  }

  # Put a repeater in each channel between the ring and the tile. Codes are buffered from the tile
  # back to the ring, each new repeater in front of the last; dither from the tile down.
  if {[string match lane_code* $name]} {
    set loads [list $pin]
    for {set channel [expr {$row - 1}]} {$channel >= 0} {incr channel -1} {
      set repeater [place_repeater -load_pins $loads [list $pin_x [lindex $channel_centres $channel]]]
      set loads [get_pins -of_objects $repeater -filter "direction == input"]
    }
    if {$port_buffer eq ""} {
      place_repeater -load_pins $loads [list $port_x [expr {$ring_top / 2.0}]]
    }
    incr codes
  } else {
    set driver $pin
    for {set channel [expr {$row - 1}]} {$channel >= 0} {incr channel -1} {
      set net [get_nets -of_objects $driver]
      set repeater [place_repeater -net [get_full_name $net] [list $pin_x [lindex $channel_centres $channel]]]
      set driver [get_pins -of_objects $repeater -filter "direction == output"]
    }
    if {$port_buffer eq ""} {
      place_repeater -net [get_full_name [get_nets -of_objects $driver]] [list $port_x [expr {$ring_top / 2.0}]]
    }
    incr dithers
  }
}
detailed_placement
puts "lane_repeaters.tcl: $::serial repeaters on $codes lane codes and $dithers dither outputs, $removed buffers taken out, $moved moved"
