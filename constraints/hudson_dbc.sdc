# Hudson-DBC top constraints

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
  error "hudson_dbc.sdc: unknown mode '$sdc_mode' (func or shift)"
}

# Core and register clocks, both from zero so that every clk_reg edge meets a clk_core edge
if {$sdc_mode eq "func"} {
  set core_period 941.175
  set reg_period 1882.35
} else {
  set core_period 10000.0
  set reg_period 10000.0
}
create_clock -name clk_core -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk_core]
create_clock -name clk_reg -period $reg_period -waveform [list 0 [expr {$reg_period / 2.0}]] [get_ports clk_reg]
set_clock_uncertainty -setup 28.0 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk_core clk_reg}]

# Test pins
if {$sdc_mode eq "shift"} {
  # Hold the scan enable at 1 in shift, so every flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
  # Hold the test mode at 1 in shift, so every clock gate is open and the reset synchronizers are bypassed.
  set_case_analysis 1 [get_ports test_mode]
} elseif {![info exists ::env(DBC_SCAN_FREE)] || !$::env(DBC_SCAN_FREE)} {
  # Hold the scan enable at 0 in functional mode, so the scan paths are not timed at speed.
  set_case_analysis 0 [get_ports scan_en]
  # Hold the test mode at 0 in functional mode, so the clock gates and reset synchronizers work.
  set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has only a typical view, so it gets twice the cell derate.
set sram_masters {}
foreach sram [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
  set master [get_property $sram ref_name]
  if {$master ni $sram_masters} {
    lappend sram_masters $master
  }
}
foreach master $sram_masters {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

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
  error "hudson_dbc.sdc: no BUFx4_ASAP7_75t_* cell is loaded"
}
set clock_ports [get_ports {clk_core clk_reg}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk_core clk_reg}} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell $port_driver -pin Y $data_inputs
# Leave the clock ports undriven for timing views, whose arcs would otherwise include the driver.
if {![info exists ::env(DBC_SDC_VIEW)] || !$::env(DBC_SDC_VIEW)} {
  set_driving_cell -lib_cell $port_driver -pin Y $clock_ports
}
set_load 10.0 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
if {[info exists ::env(DBC_REFERENCE_PINS)]} {
  # Flat timing counts the tiles' flops among its registers, so it takes the reference registers that
  # the top chose with the tiles as blocks, given as clock and pin pairs.
  array set reference_pins $::env(DBC_REFERENCE_PINS)
  # Build the timing graph first: a reference pin without a vertex crashes the timer.
  sta::worst_slack_cmd max
  set core_edge [list -clock clk_core -reference_pin [get_pins $reference_pins(clk_core)]]
  set reg_edge [list -clock clk_reg -reference_pin [get_pins $reference_pins(clk_reg)]]
} else {
  set core_edge [at_mean_arrival clk_core]
  set reg_edge [at_mean_arrival clk_reg]
}

# Lane codes and dither
set_input_delay {*}$core_edge -max 375.0 [get_ports lane_code*]
set_input_delay {*}$core_edge -min 0.0 [get_ports lane_code*]
set_output_delay {*}$core_edge -max 330.0 [get_ports lane_dither*]
set_output_delay {*}$core_edge -min 0.0 [get_ports lane_dither*]

# Sample stream and multiblock reference
set_output_delay {*}$core_edge -max 470.0 [get_ports smp_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports smp_*]
set_input_delay {*}$core_edge -max 375.0 [get_ports jesd_sysref]
set_input_delay {*}$core_edge -min 0.0 [get_ports jesd_sysref]

# AXI4-Lite register port
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$reg_edge -max 850.0 $axi_inputs
set_input_delay {*}$reg_edge -min 0.0 $axi_inputs
set_output_delay {*}$reg_edge -max 850.0 $axi_outputs
set_output_delay {*}$reg_edge -min 0.0 $axi_outputs

# Scan chains
set_input_delay {*}$core_edge -max 375.0 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 470.0 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# Test controls, static while the clocks run at speed
set_input_delay {*}$core_edge -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en test_mode}]

# Asynchronous resets
set_input_delay {*}$core_edge 0.0 [get_ports rst_core_n]
set_input_delay {*}$reg_edge 0.0 [get_ports rst_reg_n]
# Bound each reset pin to one period of its clock. The pin has no phase relation to the clock, so its
# input delay means nothing, and the bound makes every flop that it reaches see an edge within one cycle:
# the synchronizer in functional mode, and the logic behind it in shift mode, where test_mode bypasses it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]
# Drop the hold check from each reset pin, which has no phase relation to the clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
