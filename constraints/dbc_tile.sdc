# Lane tile constraints

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(DBC_SDC_MODE)]} {
  set sdc_mode $::env(DBC_SDC_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
  error "dbc_tile.sdc: unknown mode '$sdc_mode' (func or shift)"
}

# Core clock
if {$sdc_mode eq "func"} {
  set period 941.175
} else {
  set period 10000.0
}
set uncertainty_setup 28.0
create_clock -name clk_core -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports clk_core]
set_clock_uncertainty -setup $uncertainty_setup [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# Test pins
if {$sdc_mode eq "shift"} {
  # Hold the scan enable at 1 in shift, so every flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
  # Hold the test mode at 1 in shift, so every clock gate is open.
  set_case_analysis 1 [get_ports test_mode]
} elseif {![info exists ::env(DBC_SCAN_FREE)] || !$::env(DBC_SCAN_FREE)} {
  # Hold the scan enable at 0 in functional mode, so the scan paths are not timed at speed.
  set_case_analysis 0 [get_ports scan_en]
  # Hold the test mode at 0 in functional mode, so the clock gates follow their enables.
  set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set port_driver ""
foreach flavour {L R SL} {
  set found [get_lib_cells -quiet */BUFx4_ASAP7_75t_$flavour]
  if {[llength $found]} {
    set port_driver [get_name [lindex $found 0]]
    break
  }
}
if {$port_driver eq ""} {
  error "dbc_tile.sdc: no BUFx4_ASAP7_75t_* cell is loaded"
}
set data_inputs [get_ports {code_in* tile_id* rst_n dn_in* up_in* strobe_in scan_in* scan_en test_mode}]
set_driving_cell -lib_cell $port_driver -pin Y $data_inputs
# Leave the clock port undriven for timing views, whose arcs would otherwise include the driver.
if {![info exists ::env(DBC_SDC_VIEW)] || !$::env(DBC_SDC_VIEW)} {
  set_driving_cell -lib_cell $port_driver -pin Y [get_ports clk_core]
}
set_load 4.0 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# The tile's share of each cross-boundary path, clock-to-output or setup included
set code_share 230.0
set dither_share 250.0
set sample_share 250.0
set link_share 200.0
set outside_code [expr {$period - $uncertainty_setup - $code_share}]
set outside_dither [expr {$period - $uncertainty_setup - $dither_share}]
set outside_sample [expr {$period - $uncertainty_setup - $sample_share}]
set outside_link [expr {$period - $uncertainty_setup - $link_share}]

# Lane code and dither
set_input_delay {*}$core_edge -max $outside_code [get_ports code_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports code_in*]
set_output_delay {*}$core_edge -max $outside_dither [get_ports dither_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports dither_out*]

# Sample output
set_output_delay {*}$core_edge -max $outside_sample [get_ports sample_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports sample_out*]

# Chain links and the reset from the hub
set link_inputs [get_ports {dn_in* up_in* strobe_in rst_n}]
set link_outputs [get_ports {dn_out* up_out* strobe_out}]
set_input_delay {*}$core_edge -max $outside_link $link_inputs
set_input_delay {*}$core_edge -min 0.0 $link_inputs
set_output_delay {*}$core_edge -max $outside_link $link_outputs
set_output_delay {*}$core_edge -min 0.0 $link_outputs

# Tile position, tied at the top beside the tile so that it never switches: 50 ps covers the tie cell and wire
set_input_delay {*}$core_edge -max 50.0 [get_ports tile_id*]
set_input_delay {*}$core_edge -min 0.0 [get_ports tile_id*]

# Scan chain links
set_input_delay {*}$core_edge -max $outside_link [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $outside_link [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# Test controls, which reach every flop and clock gate, so the tile keeps 500 ps for their buffer trees
set outside_test [expr {$period - $uncertainty_setup - 500.0}]
set_input_delay {*}$core_edge -max $outside_test [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en test_mode}]
