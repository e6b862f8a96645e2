# Driver sizing and tile trunk balance on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HUDSON_SIZE_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(HUDSON_ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(HUDSON_SDC)
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
source $::env(HUDSON_FLOW)/slew_common.tcl
source $::env(HUDSON_FLOW)/clock_common.tcl
source $::env(HUDSON_FLOW)/route_eco_patch.tcl
set block [ord::get_db_block]

# Return the stronger cells of the same family and flavor as a cell (BUFx3 to BUFx4, BUFx4f and on),
# smallest first, leaving out the cells that the flow does not use
proc stronger_cells {lib_cell} {
  set name [get_name $lib_cell]
  if {![regexp {^(.+)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $name -> family flavor]} {
    return {}
  }
  set area [get_property $lib_cell area]
  set cells {}
  foreach other [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavor] {
    set other_name [get_name $other]
    if {![regexp "^${family}x\\d+f?_ASAP7_75t_$flavor\$" $other_name] || [get_property $other area] <= $area} {
      continue
    }
    set excluded 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $other_name]} {
        set excluded 1
      }
    }
    if {!$excluded && [lsearch -exact [lmap entry $cells {get_name [lindex $entry 1]}] $other_name] < 0} {
      lappend cells [list [get_property $other area] $other]
    }
  }
  return [lmap entry [lsort -real -index 0 $cells] {lindex $entry 1}]
}

# Size up the driver of each net over its slew limit, one size at a time, until the net's pins
# are a tenth under the limit. Global routing repairs to four fifths of the limit, and a 153 um
# sample wire from tile A0 to the sample row that it put within that read 330.9 ps extracted
# against 320 ps (eighteenth pass), beyond what the slew stage's flavor swap can mend.
#
# Pins within a twentieth under the limit are taken too: the reroute and the slew stage's new
# extraction moved such pins over it, and on the twenty-second pass the final report read 13 pins
# over the limit into the aligner's sample row, which the slew stage could only swap by flavor.
set hold_margin $::env(HUDSON_ECO_HOLD_MARGIN_PS)
set limit_ps 320.0
set sized {}
set unmended {}
set_max_transition [expr {$::env(HUDSON_ECO_SLEW_SHARE) * $limit_ps}] [current_design]
set violators [slew_violators]
puts "route_eco_size.tcl: [llength $violators] pins over [expr {$::env(HUDSON_ECO_SLEW_SHARE) * 100}]% of their slew limit"
foreach name $violators {
  set driver [slew_driver $name]
  if {![llength $driver]} {
    puts "route_eco_size.tcl: $name has no driving cell pin, left alone"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst getName] in [lmap entry $sized {lindex $entry 0}]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]
  set chosen ""
  foreach candidate [stronger_cells [lindex [get_lib_cells */$master] 0]] {
    replace_cell $cell $candidate
    set worst [tcl::mathfunc::max {*}[lmap load $loads {get_property $load slew_max}]]
    set hold [get_property [sta::find_pin [get_full_name $driver]] slack_min]
    if {$hold < $hold_margin} {
      break
    }
    if {$worst <= 0.9 * $limit_ps} {
      set chosen [get_name $candidate]
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    puts "route_eco_size.tcl: $name driven by [$inst getName] ($master), no stronger cell mends it"
    lappend unmended [get_full_name $driver]
    continue
  }
  puts [format "route_eco_size.tcl: %s driven by %s, %s to %s, slew %.1f ps, hold %.1f ps" \
    $name [$inst getName] $master $chosen $worst $hold]
  lappend sized [list [$inst getName] $inst]
}

# Split the nets that no stronger driver mends, nor one that keeps its hold slack, by a repeater
# midway along them
set repeaters [eco_split_nets [lmap name [lsort -unique $unmended] {sta::find_pin $name}] \
  [expr {$::env(HUDSON_ECO_SLEW_SHARE) * $limit_ps}] eco_slew_repeater]

# Find the tile trunk's root, the delay cells ahead of it and the clock port's net
set roots {}
foreach cell [get_cells -quiet clk_core_tile_root*] {
  if {[regexp {^clk_core_tile_root\d+$} [get_full_name $cell]]} {
    lappend roots $cell
  }
}
if {[llength $roots] != 1} {
  error "route_eco_size.tcl: [llength $roots] tile trunk roots, 1 expected"
}
set trunk_root [lindex $roots 0]
set root_net [get_nets -of_objects [get_pins -of_objects $trunk_root -filter "direction == output"]]
set delay_cells {}
set net [get_nets -of_objects [buffer_input $trunk_root]]
while {[llength [set driver [get_pins -quiet -of_objects $net -filter "direction == output"]]]} {
  lappend delay_cells [get_cells -of_objects $driver]
  set net [get_nets -of_objects [buffer_input [lindex $delay_cells end]]]
}
if {[get_full_name $net] ne [[[$block findBTerm clk_core] getNet] getName]} {
  error "route_eco_size.tcl: the trunk root is not fed from the clk_core port"
}
set port_net $net
set root_inst [sta::sta_to_db_inst $trunk_root]
lassign [$root_inst getLocation] root_x root_y
set root_point [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]
if {[llength $delay_cells]} {
  set delay_master [get_property [lindex $delay_cells 0] ref_name]
  set port_arrival [get_property [buffer_input [lindex $delay_cells end]] arrival_max_rise]
  set delay_step [expr {([get_property [buffer_input $trunk_root] arrival_max_rise] - $port_arrival) / [llength $delay_cells]}]
} else {

  # Measure the tree step's delay cell ahead of the root and take it out again, since the tree
  # step put none there on the twenty-second pass
  set delay_master $::env(HUDSON_TRUNK_DELAY_CELL)
  set root_pin [buffer_input $trunk_root]
  set port_arrival [get_property $root_pin arrival_max_rise]
  set probe [buffer_loads [list $root_pin] $delay_master $root_point clk_core_tile_probe]
  set delay_step [expr {[get_property $root_pin arrival_max_rise] - $port_arrival}]
  set probe_inst [sta::sta_to_db_inst $probe]
  set probe_net [[$probe_inst findITerm Y] getNet]
  set root_iterm [sta::sta_to_db_pin $root_pin]
  $root_iterm disconnect
  $root_iterm connect [sta::sta_to_db_net $port_net]
  odb::dbInst_destroy $probe_inst
  odb::dbNet_destroy $probe_net
  puts [format "route_eco_size.tcl: no delay cell ahead of the root, %s measured at %.1f ps" $delay_master $delay_step]
}

# Group the tile clock pins by the trunk side above them, the root's loads
set sides [dict create]
foreach cell [get_cells -filter "ref_name == dbc_tile" *] {
  set pin [get_pins [get_full_name $cell]/clk_core]
  set net [get_nets -of_objects $pin]
  set head ""
  while {[get_full_name $net] ne [get_full_name $root_net]} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      error "route_eco_size.tcl: [get_full_name $pin] is not on the tile trunk"
    }
    set head [get_cells -of_objects $driver]
    set net [get_nets -of_objects [buffer_input $head]]
  }
  dict lappend sides [get_full_name $head] [get_property $pin arrival_max_rise]
}

# Balance the sides of the trunk on the extracted wires. Global routing estimates every wire of a
# layer at one resistance and capacitance. On the nineteenth pass the west side's spans through the
# hub read up to 0.21 fF/um extracted against 0.12 fF/um on the east side's first span, and
# channel B's tile pins came 30 ps after channel A's. Each side can be fed from the clock port
# through a root buffer and delay cells of its own. Of the choices that keep every tile pin within
# the limits, the one whose mean comes nearest the target is taken: the hub's register mean less
# the tile's insertion.
set hub_pins {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {[regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend hub_pins $pin
  }
}
set trunk_target [expr {[mean_arrival $hub_pins] - [tile_insertion $::env(HUDSON_TILE_LIB_SLOW)]}]
set max_pin $::env(HUDSON_TRUNK_MAX_PIN_PS)
set max_spread $::env(HUDSON_TRUNK_MAX_SPREAD_PS)
set present [llength $delay_cells]
puts [format "route_eco_size.tcl: tile pin target %.1f ps, delay step %.1f ps, %d delay cells ahead of the root" \
  $trunk_target $delay_step $present]

# Try every count of delay cells on every side, from none to one more than now, with one side at
# least left on the present root
set choices [list {}]
dict for {head arrivals} $sides {
  puts [format "route_eco_size.tcl: side %s, %d tile pins at %.1f to %.1f ps" $head [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  set longer {}
  foreach choice $choices {
    for {set count 0} {$count <= $present + 1} {incr count} {
      lappend longer [concat $choice $count]
    }
  }
  set choices $longer
}
set best {}
set best_distance 1e9
foreach choice $choices {
  if {[lsearch -exact $choice $present] < 0} {
    continue
  }
  set pins {}
  foreach count $choice arrivals [dict values $sides] {
    lappend pins {*}[lmap time $arrivals {expr {$time + ($count - $present) * $delay_step}}]
  }
  set latest [tcl::mathfunc::max {*}$pins]
  set spread [expr {$latest - [tcl::mathfunc::min {*}$pins]}]
  set distance [expr {abs([tcl::mathop::+ {*}$pins] / [llength $pins] - $trunk_target)}]
  if {$latest <= $max_pin && $spread <= $max_spread && $distance < $best_distance} {
    set best $choice
    set best_distance $distance
  }
}
if {![llength $best]} {
  puts "route_eco_size.tcl: no count of delay cells keeps the tile pins within $max_pin ps and $max_spread ps, trunk left as it is"
  set best [lrepeat [dict size $sides] $present]
}
set trunk_cells {}
set trunk_nets {}
foreach count $best head [dict keys $sides] {
  if {$count == $present} {
    continue
  }

  # Move the side's head to the port's net, then put the root buffer and the delay cells ahead of it
  set head_pin [buffer_input [get_cells $head]]
  set head_iterm [sta::sta_to_db_pin $head_pin]
  $head_iterm disconnect
  $head_iterm connect [sta::sta_to_db_net $port_net]
  set name [string map {clk_core_tiles_ {}} [regsub {_repeater_\d+$|\d+$} $head {}]]
  set feed [buffer_loads [list $head_pin] [get_property $trunk_root ref_name] $root_point clk_core_tile_root_$name]
  lappend trunk_cells $feed
  for {set index 1} {$index <= $count} {incr index} {
    set feed [buffer_loads [list [buffer_input $feed]] $delay_master $root_point \
      clk_core_tile_delay_${name}_$index]
    lappend trunk_cells $feed
  }
  lappend trunk_nets [get_full_name $root_net]
  puts "route_eco_size.tcl: side $head fed from the clock port through a root and $count delay cells of its own"
}

# Put delay cells in front of the endpoints still under the hold margin, after the trunk's balance
# has set the tile clock pins. The flavor swaps of the repair step leave such endpoints: on the
# twenty-second pass the final report read -24.4 ps of hold on 9 endpoints, which the swaps had
# brought only from -33.6 ps to -24.2 ps.
set hold_cells [eco_patch_hold $::env(HUDSON_ECO_PATCH_HOLD_PS) $::env(HUDSON_ECO_HOLD_ROOM_PS) \
  $::env(HUDSON_ECO_PATCH_SETUP_PS) $::env(HOLD_BUF_CELL) eco_hold_delay]
puts [format "route_eco_size.tcl: %d repeaters, %d delay cells, estimated setup %.1f ps, hold %.1f ps" \
  [llength $repeaters] [llength $hold_cells] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Legalize the sized and the new cells alone: fillers out, every other cell locked, fillers back in
set nets [lsort -unique $trunk_nets]
set new_cells [concat $trunk_cells $repeaters $hold_cells]
set changed [concat [lmap entry $sized {lindex $entry 1}] [lmap cell $new_cells {sta::sta_to_db_inst $cell}]]
if {[llength $changed]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  check_placement

  # Name the nets of the changed cells, which the reroute stage routes again
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $nets} {
        lappend nets [$net getName]
      }
    }
  }
}

# Route the changed nets globally again, from their new pins. The reroute stage routes a net along
# its guides, and a net made here has none. The global router keeps the old guides of any net that
# still has wires, so those of the changed nets are taken away first: on the twenty-third pass a net
# split by a repeater north of tile B3 kept the guides to its old load east of the tile, and the
# reroute ran it across the tile on M6 (47 shorts). The layers are set as the global-route stage
# sets them, and detailed routing gets M7 back on top.
if {[llength $changed]} {
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(FASTROUTE_TCL)
  set_routing_layers -signal M2-M8
  set_global_routing_layer_adjustment M8 1.0
  global_route -congestion_iterations 30 -resistance_aware
  set_routing_layers -signal M2-M7
  foreach name $nets {
    if {![llength [[$block findNet $name] getGuides]]} {
      error "route_eco_size.tcl: global routing gave $name no guides"
    }
  }
  puts "route_eco_size.tcl: [llength $nets] changed nets routed globally again"
}

set handle [open $::env(HUDSON_SIZE_NETS) w]
foreach name $nets {
  puts $handle $name
}
close $handle
puts "route_eco_size.tcl: [llength $sized] drivers sized, [llength $trunk_cells] trunk cells, [llength $repeaters] repeaters and [llength $hold_cells] delay cells added, [llength $nets] nets to reroute"
orfs_write_db $::env(RESULTS_DIR)/$::env(HUDSON_SIZE_OUTPUT)
