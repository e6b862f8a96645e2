# Tile clock insertion and skew

# Read the settings
set database $::env(DBC_CHECK_ODB)
set report_file $::env(DBC_CHECK_REPORT)
set corner [expr {[info exists ::env(DBC_CHECK_CORNER)] ? $::env(DBC_CHECK_CORNER) : "slow"}]
set parasitics [expr {[info exists ::env(DBC_CHECK_PARASITICS)] ? $::env(DBC_CHECK_PARASITICS) : "placement"}]
set max_insertion [expr {[info exists ::env(DBC_MAX_INSERTION_PS)] ? $::env(DBC_MAX_INSERTION_PS) : 350.0}]
set max_skew [expr {[info exists ::env(DBC_MAX_SKEW_PS)] ? $::env(DBC_MAX_SKEW_PS) : 80.0}]
# Clock-pin slew is judged at the typical corner only, as sign-off does
set max_slew [expr {[info exists ::env(DBC_MAX_CLOCK_SLEW_PS)] ? $::env(DBC_MAX_CLOCK_SLEW_PS) : ($corner eq "typical" ? 60.0 : "")}]
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
file mkdir [file dirname $report_file]
file delete -force $report_file

# Load one corner, the functional constraints and the tree's parasitics
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $database
set ::env(DBC_SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(DBC_TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
switch $parasitics {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    source [file join [file dirname [info script]] read_extracted.tcl]
    read_extracted_parasitics [file rootname $report_file].spef
  }
  default {
    error "tile_clock_check.tcl: unknown parasitics '$parasitics' (placement, global_routing or extracted)"
  }
}
puts "tile_clock_check.tcl: $database, $corner corner, $parasitics parasitics"

# Walk up the clock tree through buffers and inverters, to a clock gate or the port
proc behind_clock_gate {net} {
  for {set step 0} {$step < 32} {incr step} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      error "tile_clock_check.tcl: clock net [get_full_name $net] is driven by $master"
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  error "tile_clock_check.tcl: clock path deeper than 32 cells"
}

# Collect the late rising arrival at every flop's clock pin, and whether a clock gate drives it
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![regexp {^(SDFH|DFF)} $master]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e6} {
    error "tile_clock_check.tcl: [get_full_name $pin] has no clock arrival"
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  lappend arrivals [list $arrival [get_full_name $pin] [behind_clock_gate [get_nets -of_objects $pin]] $slew]
}
set flops [llength $arrivals]
if {$flops == 0} {
  error "tile_clock_check.tcl: no flops found"
}

# Summarize insertion and skew over all flops, and the means of gated and free flops
set sorted [lsort -real -index 0 $arrivals]
lassign [lindex $sorted 0] earliest earliest_pin
lassign [lindex $sorted end] latest latest_pin
set total 0.0
set gated 0
set gated_total 0.0
set slowest_edge 0.0
set slowest_pin ""
foreach entry $arrivals {
  lassign $entry arrival pin behind_gate slew
  set total [expr {$total + $arrival}]
  if {$slew > $slowest_edge} {
    set slowest_edge $slew
    set slowest_pin $pin
  }
  if {$behind_gate} {
    incr gated
    set gated_total [expr {$gated_total + $arrival}]
  }
}
set mean [expr {$total / $flops}]
set skew [expr {$latest - $earliest}]
set free [expr {$flops - $gated}]
set free_total [expr {$total - $gated_total}]

# Judge against the limits
set failures {}
if {$latest > $max_insertion} {
  lappend failures [format "FAIL insertion: %.1f ps at %s, limit %.1f ps" $latest $latest_pin $max_insertion]
}
if {$max_slew ne "" && $slowest_edge > $max_slew} {
  lappend failures [format "FAIL slew: %.1f ps at %s, limit %.1f ps" $slowest_edge $slowest_pin $max_slew]
}
if {$skew > $max_skew} {
  lappend failures [format "FAIL skew: %.1f ps from %s to %s, limit %.1f ps" $skew $earliest_pin $latest_pin $max_skew]
}

# Write the report
set report [open $report_file w]
puts $report "database $database"
puts $report "corner $corner"
puts $report "parasitics $parasitics"
puts $report "flops $flops"
puts $report "flops_behind_clock_gates $gated"
puts $report [format "insertion_mean_ps %.1f" $mean]
puts $report [format "insertion_min_ps %.1f" $earliest]
puts $report [format "insertion_max_ps %.1f" $latest]
puts $report [format "skew_ps %.1f" $skew]
if {$gated} {
  puts $report [format "insertion_mean_gated_ps %.1f" [expr {$gated_total / $gated}]]
}
if {$free} {
  puts $report [format "insertion_mean_free_ps %.1f" [expr {$free_total / $free}]]
}
puts $report [format "clock_slew_max_ps %.1f" $slowest_edge]
puts $report "earliest $earliest_pin"
puts $report "latest $latest_pin"
puts $report [format "limits insertion %.1f ps, skew %.1f ps, slew %s" $max_insertion $max_skew \
  [expr {$max_slew eq "" ? "not judged at this corner" : [format "%.1f ps" $max_slew]}]]
foreach line $failures {
  puts $report $line
}
puts $report "result [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $report
puts [exec cat $report_file]
