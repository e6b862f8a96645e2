# Tile trunk trim and slew repair on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HUDSON_DRV_INPUT) 5_1_grt.sdc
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

# Return the cells from the clock port down to a pin, the port's load first
proc clock_path {pin} {
  set cells {}
  set net [get_nets -of_objects $pin]
  while {[llength [set driver [get_pins -quiet -of_objects $net -filter "direction == output"]]]} {
    set cell [get_cells -of_objects $driver]
    set cells [linsert $cells 0 [get_full_name $cell]]
    set net [get_nets -of_objects [buffer_input $cell]]
  }
  return $cells
}

# Return the latest arrival at the tile clock pins, their spread, the worst slew at them and the
# worst hold slack
proc trunk_state {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  set latest [tcl::mathfunc::max {*}$times]
  set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  return [list $latest [expr {$latest - [tcl::mathfunc::min {*}$times]}] $slew [worst_slack -min]]
}

# Trim the sides of the tile trunk on the rerouted wires, whose new nets the repair step could only
# estimate. On the twentieth pass the west side, fed from the port through its own root, came
# 23.4 ps ahead of the east side, while the next delay cell (21 ps) would have taken its latest pin
# to the plan's limit. The early side's buffers are swapped to a slower flavor, which keeps the
# layout, a level at a time from its root, while the spread between the tile pins shrinks and the
# latest pin, their slew and the hold slack stay within their limits.
set tile_pins [lmap cell [get_cells -filter "ref_name == dbc_tile" *] {get_pins [get_full_name $cell]/clk_core}]
set sides [dict create]
set levels [dict create]
foreach pin $tile_pins {
  set path [clock_path $pin]
  set side [lindex $path 0]
  dict lappend sides $side $pin
  for {set index 0} {$index < [llength $path]} {incr index} {
    dict set levels $side $index [lindex $path $index] 1
  }
}
lassign [trunk_state $tile_pins] latest spread slew hold
puts [format "route_drv.tcl: tile clock pins %.1f ps spread, latest %.1f ps, slew %.1f ps, hold %.1f ps, %d sides" \
  $spread $latest $slew $hold [dict size $sides]]
set early ""
set early_mean 1e9
dict for {side pins} $sides {
  set mean [mean_arrival $pins]
  puts [format "route_drv.tcl: side from %s, %d tile pins at %.1f ps mean" $side [llength $pins] $mean]
  if {$mean < $early_mean} {
    set early $side
    set early_mean $mean
  }
}
set max_pin $::env(HUDSON_TRUNK_MAX_PIN_PS)
set max_slew $::env(HUDSON_TRUNK_MAX_SLEW_PS)
set hold_floor [expr {min($hold, $::env(HUDSON_ECO_HOLD_MARGIN_PS))}]
set improved [expr {[dict size $sides] > 1}]
while {$improved} {
  set improved 0
  foreach index [lsort -integer [dict keys [dict get $levels $early]]] {
    set swaps {}
    foreach name [dict keys [dict get $levels $early $index]] {
      set master [get_property [get_cells $name] ref_name]
      if {[regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_R slower] || [regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L slower]} {
        lappend swaps [list $name $master $slower]
      }
    }
    if {![llength $swaps]} {
      continue
    }
    foreach swap $swaps {
      replace_cell [get_cells [lindex $swap 0]] [sta::find_liberty_cell [lindex $swap 2]]
    }
    lassign [trunk_state $tile_pins] now_latest now_spread now_slew now_hold
    if {$now_spread < $spread && $now_latest <= $max_pin && $now_slew <= $max_slew && $now_hold >= $hold_floor} {
      puts [format "route_drv.tcl: level %d of the side from %s (%d cells) to %s, spread %.1f ps, latest %.1f ps, slew %.1f ps, hold %.1f ps" \
        $index $early [llength $swaps] [lindex $swaps 0 2] $now_spread $now_latest $now_slew $now_hold]
      lassign [list $now_latest $now_spread $now_slew $now_hold] latest spread slew hold
      set improved 1
      continue
    }
    foreach swap $swaps {
      replace_cell [get_cells [lindex $swap 0]] [sta::find_liberty_cell [lindex $swap 1]]
    }
  }
}
puts [format "route_drv.tcl: tile clock pins %.1f ps spread, latest %.1f ps after the trim" $spread $latest]

# Swap the driver of each net over its slew limit to SLVT, which shares the layout, where its hold
# slack allows. Detailed routing can leave a long repeater net a few ps over the limit that the
# repair at global route kept a fifth under (7.5 ps over on the fourteenth pass).
set hold_margin $::env(HUDSON_ECO_HOLD_MARGIN_PS)
set violators [slew_violators]
puts "route_drv.tcl: [llength $violators] pins over their slew limit"
foreach name $violators {
  set driver [slew_driver $name]
  if {![llength $driver]} {
    puts "route_drv.tcl: $name has no driving cell pin, left alone"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R)$} $master "_ASAP7_75t_SL" faster
  set hold [get_property $driver slack_min]
  if {$faster eq $master || $hold < $hold_margin} {
    puts [format "route_drv.tcl: %s driven by %s (%s), hold %.1f ps, left alone" $name [$inst getName] $master $hold]
    continue
  }
  replace_cell [get_cells -of_objects $driver] [sta::find_liberty_cell $faster]

  # Undo a swap that takes the driver's hold slack under the margin
  set after [get_property [sta::find_pin [get_full_name $driver]] slack_min]
  if {$after < $hold_margin} {
    replace_cell [get_cells -of_objects $driver] [sta::find_liberty_cell $master]
    puts [format "route_drv.tcl: %s driven by %s, %s kept, hold %.1f ps as %s" $name [$inst getName] $master $after $faster]
    continue
  }
  puts [format "route_drv.tcl: %s driven by %s, %s to %s, hold %.1f ps before and %.1f ps after" \
    $name [$inst getName] $master $faster $hold $after]
}
puts "route_drv.tcl: [llength [slew_violators]] pins over their slew limit after the swaps"
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/$::env(HUDSON_DRV_OUTPUT)
