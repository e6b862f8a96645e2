# Clock balance and repair at global route

# The tree step balances the tree on wires estimated as M5. Global routing then puts the long clock
# nets on M6 and M7 and leaves the short ones lower, which moved the tile pins 41 ps apart and the
# hub's gated branches 90 ps ahead of its free registers. Trim both here on the routed wires, then
# repair setup and hold, so that the repair works on the clock that detailed routing keeps.
source $::env(HUDSON_FLOW)/clock_common.tcl
source /opt/signoff/sdc.tcl

set delay_cell BUFx4f_ASAP7_75t_L
set tolerance_ps 8.0
set first_step_ps 20.0
set slow_corner [lindex $::env(CORNERS) 0]
set tile_insertion [tile_insertion $::env(HUDSON_TILE_LIB_SLOW)]

# Reroute changed nets with the same layer costs as the first route. Without -resistance_aware the
# nets that repair touched went back to M3, and a lane code to tile B1 read 4.2 kohm extracted.
proc route_changes {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt
  estimate_parasitics -global_routing
}

# Legalize before a round of insertions. insert_buffer places each cell through the placer's grid,
# and stopped with a floating-point exception in a session where the placer had not run yet.
proc start_changes {} {
  global_route -start_incremental
  detailed_placement
}

proc end_changes {} {
  detailed_placement
  global_route -end_incremental -resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt
  estimate_parasitics -global_routing
}

# Take a buffer out of its chain: its loads move to its input net
proc bypass_buffer {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set input_net [[sta::sta_to_db_pin [buffer_input $cell]] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Mean arrival of the registers midway between early and late, in ps, as the port skew check counts
# it. The eleventh pass balanced the sample row on its late arrival against the midway mean, which
# put the row 23 ps early before extraction.
proc midway_arrival {pins corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr {$sum + [dict get $times clk_core $corner]}]
  }
  return [sta::time_sta_ui [expr {$sum / [llength $pins]}]]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Group the hub's clk_core registers by the clock gate above them. Registers on no gate stay as they
# are and set the target.
set gated [dict create]
set free_pins {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "dbc_tile" || [string match fakeram* $master]} {
    continue
  }
  set gate ""
  set net [get_nets -of_objects $pin]
  while {[llength [set driver [get_pins -quiet -of_objects $net -filter "direction == output"]]]} {
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gate [get_full_name $cell]
      break
    }
    set net [get_nets -of_objects [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
  }
  if {$gate eq ""} {
    lappend free_pins $pin
  } else {
    dict lappend gated $gate $pin
  }
}
set tile_pins [lmap cell [get_cells -filter "ref_name == dbc_tile" *] {get_pins [get_full_name $cell]/clk_core}]
if {[llength $tile_pins] != 16} {
  error "grt_balance.tcl: [llength $tile_pins] tile clock pins, 16 expected"
}

set reg_pins {}
foreach pin [all_registers -clock clk_reg -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "dbc_tile"} {
    lappend reg_pins $pin
  }
}
set free_arrivals [lmap pin $free_pins {get_property $pin arrival_max_rise}]
set tile_arrivals [lmap pin $tile_pins {get_property $pin arrival_max_rise}]
puts [format "grt_balance.tcl: %d free registers at %.1f ps median (%.1f to %.1f), %d clock gates" \
  [llength $free_pins] [median $free_arrivals] [tcl::mathfunc::min {*}$free_arrivals] \
  [tcl::mathfunc::max {*}$free_arrivals] [dict size $gated]]
puts [format "grt_balance.tcl: tile pins at %.1f ps mean (%.1f to %.1f), clk_reg registers at %.1f ps mean" \
  [mean_arrival $tile_pins] [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals] \
  [mean_arrival $reg_pins]]

# Balance to the later of the free registers' median and the latest tile's flops
set target [expr {max([median $free_arrivals], [tcl::mathfunc::max {*}$tile_arrivals] + $tile_insertion)}]
puts [format "grt_balance.tcl: target %.1f ps at the registers, %.1f ps at the tile pins" $target \
  [expr {$target - $tile_insertion}]]

# Each group: the pins that delay cells go in front of, the pins that are measured, and the target
# The tiles are trimmed in pairs, ahead of the row buffer that drives two of them: delay cells in
# front of a single tile pin could only be placed away from it, and cost about 48 ps each.
set groups [dict create]
set quarters [dict create]
foreach pin $tile_pins {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  dict lappend quarters [get_full_name [get_cells -of_objects $driver]] $pin
}
dict for {quarter pins} $quarters {
  dict set groups $quarter [list [buffer_input [get_cells $quarter]] $pins [expr {$target - $tile_insertion}]]
}
dict for {gate pins} $gated {
  dict set groups $gate [list [list [get_pins $gate/CLK]] $pins $target]
}
set clk_reg_loads {}
foreach iterm [[[[ord::get_db_block] findBTerm clk_reg] getNet] getITerms] {
  lappend clk_reg_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
dict set groups clk_reg [list $clk_reg_loads $reg_pins $target]

# The sample row hangs on the clock port on a tree of its own, with delay cells ahead of its root
# from the tree step. It is held to the sign-off mean, and gives cells back where routing made it
# late: the fifth pass left it 57 ps after the mean at SS against 47 ps, and its hold at FF failed.
set row_pins {}
foreach pin $free_pins {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[string match clk_core_row* [get_full_name [get_cells -of_objects $driver]]]} {
    lappend row_pins $pin
  }
}
set row_root [get_cells clk_core_row_root*]
if {![llength $row_pins] || [llength $row_root] != 1} {
  error "grt_balance.tcl: [llength $row_pins] registers and [llength $row_root] root buffers on the sample row's tree"
}
set row_step $first_step_ps

# Trim in rounds with delay cells ahead of what is early. The first round counts short of the goal
# with a step of 20 ps (a BUFx4f and its wire read about 19 ps on global-route parasitics), and later
# rounds use the step measured for each group.
set steps [dict create]
set serial 0
for {set round 1} {$round <= 3} {incr round} {
  set changes 0
  set before [dict create]
  start_changes
  dict for {name group} $groups {
    lassign $group trim_pins measured goal
    set arrival [mean_arrival $measured]
    set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : $first_step_ps}]
    if {$goal - $arrival < $tolerance_ps} {
      continue
    }
    if {[dict exists $steps $name]} {
      set count [expr {int(round(($goal - $arrival) / $step))}]
    } else {
      set count [expr {int(floor(($goal - $arrival) / $step))}]
    }
    if {$count < 1} {
      continue
    }
    set location [pin_location [lindex $trim_pins 0]]
    set loads $trim_pins
    for {set index 0} {$index < $count} {incr index} {
      incr serial
      set buffer [buffer_loads $loads $delay_cell $location grt_clock_trim_$serial]
      set loads [list [buffer_input $buffer]]
    }
    dict set before $name [list $arrival $count]
    incr changes
  }

  # Move the sample row towards the mean, either way
  set row_before [midway_arrival $row_pins $slow_corner]
  set row_goal [mean_clock_arrival clk_core $slow_corner]
  set row_count [expr {int(round(($row_goal - $row_before) / $row_step))}]
  if {abs($row_goal - $row_before) < $tolerance_ps} {
    set row_count 0
  }
  if {$row_count < 0} {
    set delays [get_cells -quiet clk_core_row_delay*]
    set row_count [expr {-min(-$row_count, [llength $delays])}]
    foreach cell [lrange $delays 0 [expr {-$row_count - 1}]] {
      bypass_buffer $cell
    }
  }
  for {set index 0} {$index < $row_count} {incr index} {
    incr serial
    buffer_loads [list [buffer_input $row_root]] $delay_cell [pin_location [buffer_input $row_root]] \
      grt_clock_trim_$serial
  }
  if {$row_count != 0} {
    incr changes
  }

  puts "grt_balance.tcl: round $round, $changes groups trimmed"
  end_changes
  if {$row_count != 0} {
    set row_now [midway_arrival $row_pins $slow_corner]
    if {abs($row_now - $row_before) > 1.0} {
      set row_step [expr {abs($row_now - $row_before) / abs($row_count)}]
    }
    puts [format "grt_balance.tcl: %-70s %6.1f to %6.1f ps, %+d cells, mean %.1f ps" sample_row $row_before \
      $row_now $row_count $row_goal]
  }
  if {!$changes} {
    break
  }
  dict for {name entry} $before {
    lassign $entry arrival count
    set now [mean_arrival [lindex [dict get $groups $name] 1]]
    if {$now - $arrival > 1.0} {
      dict set steps $name [expr {($now - $arrival) / $count}]
    }
    puts [format "grt_balance.tcl: %-70s %6.1f to %6.1f ps, %d cells" $name $arrival $now $count]
  }
}

# Report what remains apart
set late {}
dict for {name group} $groups {
  lassign $group trim_pins measured goal
  set offset [expr {[mean_arrival $measured] - $goal}]
  if {abs($offset) >= $tolerance_ps} {
    lappend late [format "%s %+.1f" $name $offset]
  }
}
set free_arrivals [lmap pin $free_pins {get_property $pin arrival_max_rise}]
set tile_arrivals [lmap pin $tile_pins {get_property $pin arrival_max_rise}]
puts [format "grt_balance.tcl: tile pins %.1f to %.1f ps, clk_core mean %.1f ps, clk_reg mean %.1f ps (%s)" \
  [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals] \
  [mean_clock_arrival clk_core $slow_corner] [mean_clock_arrival clk_reg $slow_corner] $slow_corner]
puts "grt_balance.tcl: [llength $late] groups still apart: [join $late {, }]"

puts [format "grt_balance.tcl: sample row %.1f ps against the mean at %.1f ps" [midway_arrival $row_pins $slow_corner] \
  [mean_clock_arrival clk_core $slow_corner]]

# Take far registers off long clock wires with a buffer at their centre. The register clock's reset
# synchronizers sat 105 um from their leaf buffer, and their clock edge read 66.8 ps at TT against
# 60 ps. Where every load of a net is slow, the buffer repeats the net. The limit is taken at SS on
# global-route wires, which read low: 11 registers behind a difference engine's clock gate read
# up to 60.1 ps here and 73.5 ps at SS (69.3 ps at TT) extracted (eighteenth pass), where 60 ps
# at TT is about 68 ps at SS.
set split_cell BUFx16f_ASAP7_75t_SL
set slew_limit_ps 58.0
set slow [dict create]
set slow_nets [dict create]
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "dbc_tile" || [string match fakeram* $master]} {
    continue
  }
  if {[get_property $pin slew_max] > $slew_limit_ps} {
    set net [get_nets -of_objects $pin]
    dict lappend slow [get_full_name $net] $pin
    dict set slow_nets [get_full_name $net] $net
  }
}
start_changes
dict for {net pins} $slow {
  set loads [get_pins -of_objects [dict get $slow_nets $net] -filter "direction == input"]
  set slews [lmap pin $pins {get_property $pin slew_max}]
  incr serial
  buffer_loads $pins $split_cell [centroid [lmap pin $pins {pin_location $pin}]] grt_clock_split_$serial
  puts [format "grt_balance.tcl: %s, %d of %d loads at up to %.1f ps split off" $net [llength $pins] \
    [llength $loads] [tcl::mathfunc::max {*}$slews]]
}
end_changes

# Estimate M7 at the capacitance that extraction gave it, for repair. The platform's 0.147 fF/um is
# a third of what the seventh pass extracted on the lane codes over the tiles (0.35 fF/um, above the
# tiles' M6), so repair took the codes to the row-3 tiles as met and left them 70 ps short. The clock
# is balanced before this, with the platform's value, which matched the extracted clock within 5 ps,
# where 0.35 fF/um put every arrival 11 to 15 ps late.
set_layer_rc -layer M7 -capacitance 3.5E-01

# Read the constraints again, so that the port budgets count from the mean arrival on the routed
# clock wires, as sign-off counts them. On the seventh pass the register that the tree step chose
# stood 26 ps before the routed mean.
set ::clock_tree_built 1
read_sdc $::env(HUDSON_SDC)
estimate_parasitics -global_routing

# Repair slew and capacitance on global-route parasitics with test_mode free. The resizer leaves
# alone a net whose driver the timer holds constant, and with test_mode at 0 the test-mode net to
# the estimator's clock gates kept 361 ps of slew against the limit of 320 ps, which sign-off
# measures in both modes (sixteenth pass).
unset_case_analysis [get_ports test_mode]

# Keep slew repair off the nets whose pins lie on both sides of a tile and within its rows. No
# horizontal layer crosses a tile for the router, so such a net goes round through a channel, and a
# piece that a new buffer leaves on both sides of the tile must leave the box of its pins. The
# resizer's incremental route keeps to that box and stopped with GRT-0183 (heap underflow in the
# maze search) on the twenty-second pass, which ends the session. The routed stage's slew step
# sizes the drivers of these nets where they need it.
set block [ord::get_db_block]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dbc_tile"} {
    lappend tile_boxes [$inst getBBox]
  }
}
set crossing_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  foreach box $tile_boxes {
    if {$y_low < [$box yMax] && $y_high > [$box yMin] && $x_low < [$box xMin] && $x_high > [$box xMax]} {
      lappend crossing_nets [$net getName]
      break
    }
  }
}
puts "grt_balance.tcl: slew repair leaves [llength $crossing_nets] nets across a tile alone"
if {[llength $crossing_nets]} {
  set_dont_touch [get_nets $crossing_nets]
}
repair_design_helper
if {[llength $crossing_nets]} {
  unset_dont_touch [get_nets $crossing_nets]
}
route_changes

# Hold test_mode at 0 again, as from the clock tree step on, then repair setup and hold
set_case_analysis 0 [get_ports test_mode]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper
route_changes
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Patch hold, size up lane-code buffers, and record the timing that detailed routing starts from
source $::env(HUDSON_FLOW)/grt_hold.tcl
