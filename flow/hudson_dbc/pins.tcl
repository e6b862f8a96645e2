# Top pin edges

source $::env(HUDSON_FLOW)/slot_grid.tcl
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster dbc_tile]
slot_grid_init [ord::dbu_to_microns [$tile_master getWidth]] [ord::dbu_to_microns [$tile_master getHeight]]
lassign [notch_box] notch_x notch_y die_x1 die_y1

proc port_names {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

proc bus_bits {name high low} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set constrained {}

# Collect the tiles of each column, south to north
set column_tiles [dict create]
foreach channel {a b} {
  for {set position 0} {$position < 8} {incr position} {
    lassign [tile_slot $channel $position] column row orient
    dict lappend column_tiles $column [list $row [expr {($channel eq "b" ? 8 : 0) + $position}]]
  }
}

# Put each lane's code and dither on the south edge, in a share of its tile's column
dict for {column tiles} $column_tiles {
  set tiles [lsort -integer -index 0 $tiles]
  set share [expr {$::tile_width / [llength $tiles]}]
  set index 0
  foreach tile $tiles {
    lassign $tile row lane
    set start [expr {[slot_x $column] + $index * $share}]
    set end [expr {$start + $share}]
    set pins [concat [bus_bits lane_code [expr {19 * $lane + 18}] [expr {19 * $lane}]] \
      [bus_bits lane_dither [expr {2 * $lane + 1}] [expr {2 * $lane}]]]
    set_io_pin_constraint -pin_names $pins -region [format "bottom:%.3f-%.3f" $start $end]
    lappend constrained {*}$pins
    incr index
  }
}

# Put each lane's samples on the north edge west of the notch, in lane order, with the multiblock flags and reference after them
set north_end [expr {$notch_x - $::slot_channel}]
set share [expr {($north_end - $::slot_ring) / 17.0}]
for {set lane 0} {$lane < 16} {incr lane} {
  set start [expr {$::slot_ring + $lane * $share}]
  set pins [bus_bits smp_data [expr {16 * $lane + 15}] [expr {16 * $lane}]]
  set_io_pin_constraint -pin_names $pins -region [format "top:%.3f-%.3f" $start [expr {$start + $share}]] -group -order
  lappend constrained {*}$pins
}
set pins [concat [port_names smp_valid] [port_names smp_mblk] [port_names jesd_sysref]]
set_io_pin_constraint -pin_names $pins -region [format "top:%.3f-%.3f" [expr {$north_end - $share}] $north_end]
lappend constrained {*}$pins

# Put the register port and its reset on the upper west edge, the test ports and core reset on the lower
set west_pins [concat [port_names s_axi_*] [port_names rst_reg_n]]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" $notch_y [expr {$die_y1 - $::slot_ring}]]
set test_pins [concat [port_names scan_*] [port_names test_mode] [port_names rst_core_n]]
set_io_pin_constraint -pin_names $test_pins -region [format "left:%.3f-%.3f" $::slot_ring $notch_y]
lappend constrained {*}$west_pins {*}$test_pins

# Put both clocks at the notch's inner corner: clk_core under its south edge, clk_reg beside its west edge
set offset 1.0
place_pin -pin_name clk_core -layer M5 -location [list [expr {$notch_x + $offset}] [expr {$notch_y - $offset}]] \
  -pin_size {0.024 1.0}
place_pin -pin_name clk_reg -layer M4 -location [list [expr {$notch_x - $offset}] [expr {$notch_y + $offset}]] \
  -pin_size {1.0 0.024}
lappend constrained clk_core clk_reg

# Fail on any port left without an edge
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getName] ni $constrained} {
    error "port [$term getName] has no pin edge"
  }
}
puts "Pin constraints: [llength $constrained] ports"
