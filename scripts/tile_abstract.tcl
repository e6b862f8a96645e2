# Tile abstract for the top

set abstract_dir $::env(DBC_ABSTRACT_DIR)
file mkdir $abstract_dir

# Load the placed tile at the slow corner, clock port undriven so that no arc includes its driver
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set ::env(DBC_SDC_VIEW) 1
set ::env(DBC_SDC_MODE) func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing model and the LEF
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dbc_tile_ss -cell_name dbc_tile $abstract_dir/dbc_tile_ss.lib
write_abstract_lef -bloat_occupied_layers $abstract_dir/dbc_tile.lef
puts "tile_abstract.tcl: wrote $abstract_dir/dbc_tile.lef and $abstract_dir/dbc_tile_ss.lib"
