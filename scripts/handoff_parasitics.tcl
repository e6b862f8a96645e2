# Hand-off parasitics and netlist

set odb_file $::env(HANDOFF_ODB)
set spef_file $::env(HANDOFF_SPEF)
set netlist_file $::env(HANDOFF_NETLIST)
file mkdir [file dirname $spef_file] [file dirname $netlist_file]

# Read the slow libraries first, since the layer resistances below are given in their units
foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty $library
}
read_db $odb_file
puts "handoff_parasitics.tcl: read $odb_file"

# Set layer and cut resistances as the flow does
foreach script $::env(HANDOFF_RC_SCRIPTS) {
  source $script
}

# Extract with the platform's single model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $spef_file
puts "handoff_parasitics.tcl: wrote $spef_file"

# Write the netlist without physical cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist_file
puts "handoff_parasitics.tcl: wrote $netlist_file without [llength $physical] physical masters"
