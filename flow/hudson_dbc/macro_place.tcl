# Tiles on the slot grid, SRAMs in the hub

source $::env(HUDSON_FLOW)/slot_grid.tcl
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster dbc_tile]
slot_grid_init [ord::dbu_to_microns [$tile_master getWidth]] [ord::dbu_to_microns [$tile_master getHeight]]

# Allow the mirror: the abstract carries no SYMMETRY line, and the tile's east pins sit at the offsets of its west ones.
if {![$tile_master getSymmetryY]} {
  $tile_master setSymmetryY
  puts "dbc_tile: symmetry about the y axis set for the mirrored tiles"
}

# Place each tile in the slot of its chain position
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dbc_tile"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_tile_([ab])([0-7])$} $name -> channel position]} {
    error "tile instance $name does not name its channel and position"
  }
  lassign [tile_slot $channel $position] column row orient
  set x [slot_x $column]
  if {$orient eq "MY"} {
    set x [expr {$x + [mirror_shift]}]
  }
  set y [slot_y $row]
  puts [format "Tile %-12s slot c%d r%d %-2s at (%.3f, %.3f)" $name $column $row $orient $x $y]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  incr placed
}
if {$placed != 16} {
  error "expected 16 dbc_tile instances, found $placed"
}

# Set the SRAMs side by side at the foot of the hub, pin edge west towards the loaders
lassign [hub_box] hub_x0 hub_y0 hub_x1 hub_y1
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 2} {
  error "expected 2 SRAM instances in the hub, found [llength $srams]"
}

# Leave a quarter of the hub width west of each pin edge for the loaders and the SRAM ports.
set sram_x [snap_nearest [expr {$hub_x0 + ($hub_x1 - $hub_x0) / 4.0}] $::slot_snap_y]
set sram_y [snap_nearest [expr {$hub_y0 + $::slot_channel / 2.0}] $::slot_snap_y]
foreach sram $srams {
  set width [ord::dbu_to_microns [[$sram getMaster] getWidth]]
  puts [format "SRAM %s at (%.3f, %.3f)" [$sram getName] $sram_x $sram_y]
  place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
  set sram_x [snap_nearest [expr {$sram_x + $width + ($hub_x1 - $hub_x0) / 4.0}] $::slot_snap_y]
}
if {$sram_x - ($hub_x1 - $hub_x0) / 4.0 > $hub_x1} {
  error "the SRAMs do not fit side by side in the hub"
}
