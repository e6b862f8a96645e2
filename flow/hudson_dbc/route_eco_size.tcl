# Driver sizing on the routed top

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
set hold_margin $::env(HUDSON_ECO_HOLD_MARGIN_PS)
set limit_ps 320.0
set sized {}
set violators [slew_violators]
puts "route_eco_size.tcl: [llength $violators] pins over their slew limit"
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
    puts "route_eco_size.tcl: $name driven by [$inst getName] ($master), no stronger cell mends it, left alone"
    continue
  }
  puts [format "route_eco_size.tcl: %s driven by %s, %s to %s, slew %.1f ps, hold %.1f ps" \
    $name [$inst getName] $master $chosen $worst $hold]
  lappend sized [list [$inst getName] $inst]
}

# Legalize the sized cells alone: fillers out, every other cell locked, fillers back in
set nets {}
if {[llength $sized]} {
  remove_fillers
  set locked {}
  set sized_insts [lmap entry $sized {lindex $entry 1}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $sized_insts} {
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

  # Name the nets of the sized cells, which the reroute stage routes again
  foreach inst $sized_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $nets} {
        lappend nets [$net getName]
      }
    }
  }
}
set handle [open $::env(HUDSON_SIZE_NETS) w]
foreach name $nets {
  puts $handle $name
}
close $handle
puts "route_eco_size.tcl: [llength $sized] drivers sized, [llength $nets] nets to reroute"
orfs_write_db $::env(RESULTS_DIR)/$::env(HUDSON_SIZE_OUTPUT)
