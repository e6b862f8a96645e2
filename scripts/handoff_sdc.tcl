# Hand-off constraints of one mode

set mode $::env(HANDOFF_MODE)
set sdc_file $::env(HANDOFF_SDC)
set compare_file $::env(HANDOFF_SDC_COMPARE)
set corners {slow typical fast}
file mkdir [file dirname $sdc_file] [file dirname $compare_file]

# Load all three corners, so that the port budgets count from the register nearest the mean clock
# arrival at every corner. Sign-off resolves the constraints one corner at a time instead.
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBRARIES_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}
puts "handoff_sdc.tcl: read $::env(HANDOFF_ODB) and its parasitics at $corners"

# Read the constraints as sign-off does
foreach name {SIGNOFF_MODE DBC_REFERENCE_PINS} {
  array unset ::env $name
}
set ::env(DBC_SDC_MODE) $mode
set ::env(DBC_SCAN_FREE) 0
set ::env(DBC_SDC_VIEW) 0
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)

# Report the reference registers
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  lassign [::clock_arrival::measure $clock] name registers means
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set arrivals [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock]
  set offsets {}
  dict for {corner mean} $means {
    set offset [sta::time_sta_ui [expr {[dict get $arrivals $corner] - $mean}]]
    lappend offsets [format "%+.1f ps at %s" $offset $corner]
  }
  puts "handoff_sdc.tcl: $mode $clock budgets count from $pin, [join $offsets {, }] from the mean arrival"
}

# Write the constraints, with a set_units line when given. The SRAM's only view is read once for
# each corner, and write_sdc repeats its derates for each copy, so repeated derate lines are dropped.
proc write_constraints {file digits units} {
  write_sdc -no_timestamp -digits $digits $file.tmp
  set handle [open $file.tmp]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set derates {}
  foreach line $lines {
    if {[string match "set_timing_derate *" $line]} {
      if {[dict exists $derates $line]} {
        continue
      }
      dict set derates $line 1
    }
    lappend kept $line
    if {$units ne "" && [string match "current_design *" $line]} {
      lappend kept "set_units $units"
    }
  }
  set handle [open $file w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  file delete $file.tmp
}

# Write in the libraries' units and name them in the file, since write_sdc states none
set units [list -time [sta::unit_scale_abbreviation time][sta::unit_suffix time] \
  -capacitance [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]]
write_constraints $sdc_file 4 $units
puts "handoff_sdc.tcl: wrote $sdc_file in [lindex $units 1] and [lindex $units 3]"

# Write a copy in ns for the comparison
set_cmd_units -time ns -capacitance fF -resistance kohm
write_constraints $compare_file 6 ""
puts "handoff_sdc.tcl: wrote $compare_file in ns"
