# Top clock arrival at the tiles' flops

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the settings
set corner [setting FLAT_CORNER slow]
set check_name top_clock_check.tcl
set report_file [setting CLOCK_REPORT build/top_checks/top_clock_check_$corner.rpt]
set max_insertion [setting CLOCK_MAX_INSERTION_PS 595.0]
set max_skew [setting CLOCK_MAX_SKEW_PS 100.0]
set max_tile_pin [setting CLOCK_MAX_TILE_PIN_PS 245.0]
set max_pin_spread [setting CLOCK_MAX_TILE_SPREAD_PS 20.0]
file mkdir [file dirname $report_file]
set report [open $report_file w]

# Load the flat design in functional mode
set ::env(SIGNOFF_MODE) func
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Late rising arrival from the clk_core port, which includes the port's driving cell as the constraints set it
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    stop "arrival: [get_full_name $pin] has no clock arrival"
  }
  return $time
}

# Sort the flops: tile flops, hub flops of each clock
set tile_flops {}
set hub_core {}
set hub_reg {}
foreach clock {clk_core clk_reg} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(SDFH|DFF)} $master]} {
      continue
    }
    if {[regexp {^u_tile_[ab]\d/} $name]} {
      lappend tile_flops [list [arrival $pin] $name]
    } elseif {$clock eq "clk_core"} {
      lappend hub_core [arrival $pin]
    } else {
      lappend hub_reg [arrival $pin]
    }
  }
}
if {![llength $tile_flops] || ![llength $hub_core] || ![llength $hub_reg]} {
  stop "registers: [llength $tile_flops] tile flops, [llength $hub_core] hub clk_core flops, [llength $hub_reg] hub clk_reg flops"
}
set tile_gates 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  if {[regexp {^u_tile_[ab]\d/} [get_full_name $cell]]} {
    incr tile_gates
  }
}
note "[llength $tile_flops] tile flops, $tile_gates tile clock gates (not counted), [llength $hub_core] hub clk_core flops,\
  [llength $hub_reg] hub clk_reg flops"

# Insertion and skew over the flops of all tiles
set sorted [lsort -real -index 0 $tile_flops]
lassign [lindex $sorted 0] earliest earliest_pin
lassign [lindex $sorted end] latest latest_pin
set skew [expr {$latest - $earliest}]
set tile_mean [mean [lmap entry $tile_flops { lindex $entry 0 }]]
note [format "tile flops: insertion min %.1f ps at %s" $earliest $earliest_pin]
note [format "tile flops: insertion max %.1f ps at %s, limit %.1f ps" $latest $latest_pin $max_insertion]
note [format "tile flops: skew %.1f ps, limit %.1f ps, mean %.1f ps" $skew $max_skew $tile_mean]

# Arrival at each tile's clock pin, taken at the first cell inside, because the timer has no point on a module pin
set tile_pins {}
foreach tile $tiles {
  set inside {}
  foreach load [leaf_loads [get_pins $tile/clk_core]] {
    if {[string match $tile/* [get_full_name $load]]} {
      lappend inside [arrival $load]
    }
  }
  if {![llength $inside]} {
    stop "arrival: $tile/clk_core reaches no cell inside the tile"
  }
  set time [tcl::mathfunc::max {*}$inside]
  lappend tile_pins [list $time $tile]
  note [format "%s clk_core %.1f ps" $tile $time]
}
set sorted_pins [lsort -real -index 0 $tile_pins]
lassign [lindex $sorted_pins end] pin_latest pin_latest_tile
set pin_spread [expr {$pin_latest - [lindex $sorted_pins 0 0]}]
note [format "tile clock pins, taken at the first cell inside: max %.1f ps at %s, limit %.1f ps, spread %.1f ps, limit %.1f ps" \
  $pin_latest $pin_latest_tile $max_tile_pin $pin_spread $max_pin_spread]

# Balance of the hub's registers against the tiles
set core_mean [mean $hub_core]
set reg_mean [mean $hub_reg]
note [format "hub clk_core flops mean %.1f ps, %+.1f ps from the tile flop mean" $core_mean [expr {$core_mean - $tile_mean}]]
note [format "hub clk_reg flops mean %.1f ps, %+.1f ps from the tile flop mean" $reg_mean [expr {$reg_mean - $tile_mean}]]

# Judge against the limits
set failures {}
if {$latest > $max_insertion} {
  lappend failures [format "insertion: %.1f ps at %s, limit %.1f ps" $latest $latest_pin $max_insertion]
}
if {$skew > $max_skew} {
  lappend failures [format "skew: %.1f ps from %s to %s, limit %.1f ps" $skew $earliest_pin $latest_pin $max_skew]
}
if {$pin_latest > $max_tile_pin} {
  lappend failures [format "tile clock pin: %.1f ps at %s/clk_core, limit %.1f ps" $pin_latest $pin_latest_tile $max_tile_pin]
}
if {$pin_spread > $max_pin_spread} {
  lappend failures [format "tile clock spread: %.1f ps from %s to %s, limit %.1f ps" $pin_spread \
    [lindex $sorted_pins 0 1] $pin_latest_tile $max_pin_spread]
}
foreach line $failures {
  puts $report "FAIL $line"
  puts "$check_name: FAIL $line"
}
set result [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $report "result $result"
close $report
puts "$check_name: result $result, report $report_file"
exit [expr {$result eq "PASS" ? 0 : 1}]
