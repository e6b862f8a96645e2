# Tile abstract for the top

set abstract_dir $::env(DBC_ABSTRACT_DIR)
set corner $::env(DBC_VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
file mkdir $abstract_dir

# Load the placed tile at this corner alone, clock port undriven so that no arc includes its driver
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
set ::env(DBC_SDC_VIEW) 1
set ::env(DBC_SDC_MODE) func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing model, and the LEF from the slow session
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dbc_tile_$suffix -cell_name dbc_tile $abstract_dir/dbc_tile_$suffix.lib
puts "tile_abstract.tcl: wrote $abstract_dir/dbc_tile_$suffix.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/dbc_tile.lef
  puts "tile_abstract.tcl: wrote $abstract_dir/dbc_tile.lef"
}
