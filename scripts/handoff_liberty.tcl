# Top timing view at one corner

set corner $::env(HANDOFF_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set library_file $::env(HANDOFF_LIBERTY)
file mkdir [file dirname $library_file]

# Load this corner alone. With several corners loaded, the fast view would get the slow corner's
# clock-to-output and hide hold.
foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
puts "handoff_liberty.tcl: read $::env(HANDOFF_ODB) and its parasitics at $corner"

# Read the functional constraints with the clock ports undriven, so that no arc includes their
# driver, and with the clocks propagated
foreach name {SIGNOFF_MODE DBC_REFERENCE_PINS} {
  array unset ::env $name
}
set ::env(DBC_SDC_MODE) func
set ::env(DBC_SCAN_FREE) 0
set ::env(DBC_SDC_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)

# Write OpenSTA's model
write_timing_model -library_name hudson_dbc_$suffix -cell_name hudson_dbc $library_file
puts "handoff_liberty.tcl: wrote $library_file"

# Check that the model reads back and has a pin for every port. The model's library is already in
# memory under the same name, so the reader's warning of it is silenced.
suppress_message STA 1140
read_liberty $library_file
set handle [open $library_file]
set text [read $handle]
close $handle
set model_pins [lsort [regexp -all -inline {pin\("[^"]+"\)} $text]]
set model_pins [lmap pin $model_pins {regsub {^pin\("([^"]+)"\)$} $pin {\1}}]
set ports [lsort [lmap term [[ord::get_db_block] getBTerms] {$term getName}]]
if {$model_pins ne $ports} {
  error "handoff_liberty.tcl: the model has [llength $model_pins] pins and the block [llength $ports] ports, not the same names"
}

# Count arcs by kind
set counts {}
foreach type [regexp -all -inline {timing_type : \w+} $text] {
  dict incr counts [lindex $type end]
}
foreach type {setup_rising hold_rising rising_edge max_clock_tree_path min_clock_tree_path} {
  if {![dict exists $counts $type]} {
    error "handoff_liberty.tcl: the model has no $type arc"
  }
}
puts "handoff_liberty.tcl: [llength $model_pins] pins, arcs: $counts"
set bare {}
foreach group [regexp -all -inline {pin\("[^"]+"\) \{[^\{\}]*\}} $text] {
  regexp {pin\("([^"]+)"\)} $group -> pin
  lappend bare $pin
}
puts "handoff_liberty.tcl: pins without an arc: [lsort $bare]"
