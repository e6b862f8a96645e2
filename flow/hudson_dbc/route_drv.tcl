# Slew repair on the routed top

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
