# Port registers at the mean arrival

# Sign-off counts port budgets from the mean arrival and holds the registers on port paths within
# 5% of the period of it. The hub's tree spreads its registers over about 150 ps, so the registers
# of the sample row and of the register port get trees of their own, started at their clock pins.

# Return the clock pins of the registers that launch to or capture from the given ports
proc port_register_pins {ports} {
  set outputs {}
  set inputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "output"} {
      lappend outputs $port
    } else {
      lappend inputs $port
    }
  }
  set cells {}
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
      lappend cells [get_cells -quiet -of_objects [get_property $path startpoint]]
    }
  }
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
      lappend cells [get_cells -quiet -of_objects [get_property $path endpoint]]
    }
  }
  set pins [dict create]
  foreach cell $cells {
    if {![llength $cell]} {
      continue
    }
    set master [get_property $cell ref_name]
    if {$master eq "dbc_tile" || [string match fakeram* $master]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      dict set pins [get_full_name $pin] 1
    }
  }
  return [lmap name [dict keys $pins] {get_pins $name}]
}

# Split pins at the widest gap along the longer side of their box until each group lies within span um
proc span_groups {pins span} {
  set points [lmap pin $pins {pin_location $pin}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] == 1 || max($width, $height) <= $span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set order [lsort -real -indices [lmap point $points {lindex $point $axis}]]
  set cut 1
  set widest -1.0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set gap [expr {[lindex $points [lindex $order $index] $axis] - [lindex $points [lindex $order [expr {$index - 1}]] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set sorted [lmap index $order {lindex $pins $index}]
  return [concat [span_groups [lrange $sorted 0 [expr {$cut - 1}]] $span] [span_groups [lrange $sorted $cut end] $span]]
}

# Build a balanced binary tree over the pins, split across the longer side of their box at each
# level down to groups of at most size pins, and return the buffers at its top. A group wider than
# span um gets a leaf buffer for each part, all at the same depth.
proc row_tree {pins cell size span name} {
  set points [lmap pin $pins {pin_location $pin}]
  if {[llength $pins] <= $size} {
    set leaves {}
    foreach group [span_groups $pins $span] {
      set suffix [expr {[llength $leaves] ? "_[llength $leaves]" : ""}]
      lappend leaves [buffer_loads $group $cell [centroid [lmap pin $group {pin_location $pin}]] ${name}_leaf$suffix]
    }
    return $leaves
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -real -indices [lmap point $points {lindex $point $axis}]]
  set pins [lmap index $order {lindex $pins $index}]
  set half [expr {[llength $pins] / 2}]
  set children [concat [row_tree [lrange $pins 0 [expr {$half - 1}]] $cell $size $span ${name}_0] \
    [row_tree [lrange $pins $half end] $cell $size $span ${name}_1]]
  set points [lmap child $children {cell_location $child}]
  return [list [buffer_loads [lmap child $children {buffer_input $child}] $cell [centroid $points] $name]]
}

proc cell_location {cell} {
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Move the pins onto the clock port's net, where the trees start
proc to_port_net {pins clock} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $port_net
  }
  estimate_parasitics -placement
}

# Build a tree from a clock pin to the registers that serve the given ports, and delay it to the target
proc port_tree {ports clock offset name} {
  upvar trunk_cell trunk_cell delay_cell delay_cell max_span max_span trim_ps trim_ps target target
  set block [ord::get_db_block]
  set pins [port_register_pins $ports]
  foreach pin $pins {
    dict set ::port_tree_pins [get_full_name $pin] 1
  }
  to_port_net $pins $clock

  # Keep each leaf within 40 um. The register port's registers stand by the west edge and, for the
  # read data and the responses, about 150 um east of it, and a leaf of 12 that took in both groups
  # read 72 ps of clock slew at SS and 63.9 ps at TT, against 60 ps (sixteenth pass).
  set tops [row_tree $pins $trunk_cell 16 40.0 $name]
  if {[llength $tops] != 1} {
    error "port_registers.tcl: $name has [llength $tops] top buffers, expected one"
  }
  set top [lindex $tops 0]
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set root_point [list [expr {[ord::dbu_to_microns [$box xMin]] + [lindex $offset 0]}] \
    [expr {[ord::dbu_to_microns [$box yMin]] + [lindex $offset 1]}]]
  set root [buffer_loads [list [buffer_input $top]] $trunk_cell $root_point ${name}_root]
  set repeaters [add_repeaters $top $root_point [cell_location $top] $trunk_cell $max_span $name]
  set added [delay_to_target [list [buffer_input $root]] $target [list mean_arrival $pins] \
    $delay_cell $root_point $trim_ps ${name}_delay]
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  puts [format "port_registers.tcl: %s, %d registers, %d repeaters, %d delay cells, %.1f to %.1f ps" $name \
    [llength $pins] $repeaters $added [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Sample row on clk_core, and the AXI registers on clk_reg
port_tree [get_ports {smp_* jesd_sysref}] clk_core {-5.0 2.0} clk_core_row
port_tree [get_ports s_axi_*] clk_reg {-6.0 -2.0} clk_reg_port
