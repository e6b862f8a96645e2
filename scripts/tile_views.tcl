# Tile views for the top

set views_dir $::env(DBC_VIEWS_DIR)
set corner $::env(DBC_VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
file mkdir $views_dir

# Load the final tile at this corner alone. With several corners loaded, every view would get the
# slow corner's clock-to-output.
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the functional constraints with the clock port undriven, so that no arc includes its driver
set ::env(DBC_SDC_VIEW) 1
set ::env(DBC_SDC_MODE) func
set ::env(DBC_SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(DBC_TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] read_extracted.tcl]
read_extracted_parasitics $views_dir/dbc_tile_$suffix.spef

# Write the timing model
set library_file $views_dir/dbc_tile_$suffix.lib
write_timing_model -library_name dbc_tile_$suffix -cell_name dbc_tile $library_file
puts "tile_views.tcl: wrote $library_file"

# Write the LEF once, from the slow session, and let the top mirror the tile about either axis
if {$corner eq "slow"} {
  set lef_file $views_dir/dbc_tile.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set handle [open $lef_file]
  set text [read $handle]
  close $handle
  if {![regsub {(\n\s*CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
    error "tile_views.tcl: no CLASS BLOCK line in $lef_file"
  }
  set handle [open $lef_file w]
  puts -nonewline $handle $text
  close $handle
  puts "tile_views.tcl: wrote $lef_file"
}
