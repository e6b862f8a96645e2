# Tile pin plan

source [file join [file dirname [info script]] grid.tcl]

# The platform sources this file inside a procedure, so the shared tables are global
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
lassign [ord::get_core_area] ::core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# Track grids, as the platform makes them (offset, pitch)
set ::tracks(M4) {0.012 0.048}
set ::tracks(M5) {0.012 0.048}
set ::tracks(M6) {0.016 0.064}
set ::pin_size(M4) {0.240 0.024}
set ::pin_size(M5) {0.024 0.240}
set ::pin_size(M6) {0.240 0.032}

# Strap bands on each layer as {low high} offsets from the core origin, with one track of clearance.
# A strap offset is the centre of the first strap of the pair.
set ::straps(M4) {}
set ::straps(M5) [list [expr {$::m5_strap_offset - $::m5_strap_width / 2 - 0.048}] \
  [expr {$::m5_strap_offset + 1.5 * $::m5_strap_width + $::m5_strap_spacing + 0.048}]]
set ::straps(M6) [list [expr {$::m6_strap_offset - $::m6_strap_width / 2 - 0.064}] \
  [expr {$::m6_strap_offset + 1.5 * $::m6_strap_width + $::m6_strap_spacing + 0.064}]]

# Snap a coordinate to the layer's tracks, stepping clear of the supply straps
proc free_track {layer position core_origin} {
  lassign $::tracks($layer) offset pitch
  set index [expr {round(($position - $offset) / $pitch)}]
  for {set step 0} {$step < 64} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
      set snapped [expr {$offset + $candidate * $pitch}]
      if {![llength $::straps($layer)]} {
        return $snapped
      }
      lassign $::straps($layer) low high
      set phase [expr {fmod($snapped - $core_origin, $::strap_pitch)}]
      if {$phase < 0} {
        set phase [expr {$phase + $::strap_pitch}]
      }
      if {$phase < $low || $phase > $high} {
        return $snapped
      }
    }
  }
  error "pins.tcl: no free $layer track near $position"
}

proc put_pin {port layer x y} {
  place_pin -pin_name [get_name $port] -layer $layer -location [list $x $y] \
    -pin_size $::pin_size($layer) -force_to_die_boundary
}

# Order the bits of a bus from bit 0 upwards
proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $index $port]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Lay out a row of pins along the south or north edge, centred on x
proc edge_row {ports layer centre y pitch} {
  set count [llength $ports]
  set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach port $ports {
    set x [free_track $layer [expr {$first + $index * $pitch}] $::core_x0]
    put_pin $port $layer $x $y
    incr index
  }
}

set row_pitch 1.08
set centre_x [expr {$die_x0 + $die_width / 2.0}]

# South edge: tile position, lane code and dither on M5
set south_ports [concat [bus_bits tile_id*] [bus_bits code_in*] [bus_bits dither_out*]]
edge_row $south_ports M5 $centre_x $die_y0 $row_pitch

# North edge: clock at the centre, samples on both sides, reset and test controls to the west
set clock_x [free_track M5 $centre_x $::core_x0]
put_pin [get_ports clk_core] M5 $clock_x $die_y1
set samples [bus_bits sample_out*]
edge_row [lrange $samples 0 7] M5 [expr {$clock_x - 5.5 * $row_pitch}] $die_y1 $row_pitch
edge_row [lrange $samples 8 15] M5 [expr {$clock_x + 5.5 * $row_pitch}] $die_y1 $row_pitch
set controls [get_ports {rst_n scan_en test_mode}]
edge_row $controls M5 [expr {$clock_x - 13.0 * $row_pitch}] $die_y1 $row_pitch

# West and east edges: chain links and scan in slots, each east pin level with its west twin
set twins {}
foreach west [bus_bits up_out*] east [bus_bits up_in*] {
  lappend twins [list $west $east]
}
lappend twins [list [get_ports strobe_in] [get_ports strobe_out]]
foreach west [bus_bits dn_in*] east [bus_bits dn_out*] {
  lappend twins [list $west $east]
}
set scan_twins {}
foreach west [bus_bits scan_in*] east [bus_bits scan_out*] {
  lappend scan_twins [list $west $east]
}

# Spread the slots from 2 um above the bottom to 2 um below the top
set slot_count [expr {[llength $twins] + [llength $scan_twins]}]
set slot_low [expr {$die_y0 + 2.0}]
set slot_pitch [expr {($die_height - 4.0) / ($slot_count - 1)}]

# Give scan chain i the slot nearest the middle of the i-th quarter, where its flops lie
set scan_slots {}
set chain 0
foreach pair $scan_twins {
  set target [expr {$die_y0 + ($chain + 0.5) * $die_height / [llength $scan_twins]}]
  lappend scan_slots [expr {round(($target - $slot_low) / $slot_pitch)}]
  incr chain
}

set next_twin 0
for {set slot 0} {$slot < $slot_count} {incr slot} {
  set chain [lsearch $scan_slots $slot]
  if {$chain >= 0} {
    lassign [lindex $scan_twins $chain] west east
    set layer M4
  } else {
    lassign [lindex $twins $next_twin] west east
    incr next_twin
    set layer [expr {$slot % 2 ? "M6" : "M4"}]
  }
  set y [free_track $layer [expr {$slot_low + $slot * $slot_pitch}] $core_y0]
  put_pin $west $layer $die_x0 $y
  put_pin $east $layer $die_x1 $y
}

# Check that every port is placed and that twins are level
set block [ord::get_db_block]
proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    error "pins.tcl: port $name has no pin"
  }
  set box [[lindex $pins 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  pin_box $block [$bterm getName]
}
foreach pair [concat $twins $scan_twins] {
  lassign $pair west east
  set west_box [pin_box $block [get_name $west]]
  set east_box [pin_box $block [get_name $east]]
  if {[lindex $west_box 1] != [lindex $east_box 1] || [lindex $west_box 3] != [lindex $east_box 3]} {
    error "pins.tcl: [get_name $east] is not level with [get_name $west]"
  }
}
puts "pins.tcl: placed [llength [$block getBTerms]] pins, [llength [concat $twins $scan_twins]] west/east twins level"
