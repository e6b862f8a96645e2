# Top clock tree settings

# Time clock wires as M5, where the tree is routed, instead of the platform's 51 ohm/um average
set_wire_rc -clock -layer M5

# Hold back the tile and SRAM clock pins. The tree builder then balances the hub's registers and
# clock gates alone; the tiles get a trunk of their own and the SRAMs join the hub's leaves afterwards.
set ::held_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dbc_tile"} {
    set pin_name clk_core
  } elseif {[string match fakeram* $master]} {
    set pin_name clk
  } else {
    continue
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "clock_tree.tcl: [$inst getName]/$pin_name is not connected"
  }
  lappend ::held_clock_pins [list [$inst getName] $pin_name [$net getName]]
  $iterm disconnect
}
puts "clock_tree.tcl: held back [llength $::held_clock_pins] macro clock pins"
