# Scan-input repeaters

# The scan inputs of tile B0 enter on the west edge in the channel between rows 1 and 2 and reach
# the tile's east edge in row 3. Placement repair leaves one buffer on each, wherever it finds room,
# and on the twenty-second pass two of them stood beside their ports and drove about 280 um of wire,
# 147 ps short of setup at global route. Run each such input east along its channel and north up the
# channel beside the tile, with a repeater in every channel crossing, at the turn and beside the
# port, so that no repeater drives more than one slot of wire. Uses the procedures of
# lane_repeaters.tcl.
set column_centres {}
for {set column 0} {$column < $::slot_columns - 1} {incr column} {
  lappend column_centres [expr {([slot_x $column] + $::tile_width + [slot_x [expr {$column + 1}]]) / 2.0}]
}

set first_serial $::serial
set scan_inputs 0
set scan_removed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name]} {
    continue
  }
  lassign [follow_loads [$bterm getNet]] buffers tile_iterm
  set tile [$tile_iterm getInst]
  if {[[$tile getMaster] getName] ne "dbc_tile"} {
    continue
  }
  set pin [get_pins [$tile getName]/[[$tile_iterm getMTerm] getName]]
  lassign [pin_location $pin] pin_x pin_y
  set port_y [ord::dbu_to_microns [[$bterm getBBox] yMin]]
  set pin_row [tile_row $pin_y]
  set port_row [tile_row $port_y]
  if {$pin_row == $port_row} {
    continue
  }
  foreach inst $buffers {
    bypass $inst
    incr scan_removed
  }

  # Find the channel beside the tile edge that holds the pin
  set tile_box [$tile getBBox]
  set tile_middle [ord::dbu_to_microns [expr {([$tile_box xMin] + [$tile_box xMax]) / 2}]]
  if {$pin_x > $tile_middle} {
    set turn_x [expr {[ord::dbu_to_microns [$tile_box xMax]] + $::slot_channel / 2.0}]
  } else {
    set turn_x [expr {[ord::dbu_to_microns [$tile_box xMin]] - $::slot_channel / 2.0}]
  }

  # Buffer from the tile back to the port: the row channels up the turn, the turn, the column
  # channels along the port's channel, and the ring beside the port
  set loads [list $pin]
  for {set channel [expr {$pin_row - 1}]} {$channel > $port_row} {incr channel -1} {
    set repeater [place_repeater -load_pins $loads [list $turn_x [lindex $channel_centres $channel]]]
    set loads [get_pins -of_objects $repeater -filter "direction == input"]
  }
  set repeater [place_repeater -load_pins $loads [list $turn_x $port_y]]
  set loads [get_pins -of_objects $repeater -filter "direction == input"]
  foreach centre [lreverse $column_centres] {
    if {$centre < $turn_x - $::slot_channel} {
      set repeater [place_repeater -load_pins $loads [list $centre $port_y]]
      set loads [get_pins -of_objects $repeater -filter "direction == input"]
    }
  }
  place_repeater -load_pins $loads [list [expr {$::slot_ring / 2.0}] $port_y]
  incr scan_inputs
}
detailed_placement
puts "scan_repeaters.tcl: [expr {$::serial - $first_serial}] repeaters on $scan_inputs scan inputs, $scan_removed buffers taken out"
