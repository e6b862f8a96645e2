# Tile timing, size and utilization after a stage

# Read the settings
set database $::env(DBC_CHECK_ODB)
set report_file $::env(DBC_CHECK_REPORT)
set corner [expr {[info exists ::env(DBC_CHECK_CORNER)] ? $::env(DBC_CHECK_CORNER) : "slow"}]
set mode [expr {[info exists ::env(DBC_CHECK_MODE)] ? $::env(DBC_CHECK_MODE) : "func"}]
set parasitics [expr {[info exists ::env(DBC_CHECK_PARASITICS)] ? $::env(DBC_CHECK_PARASITICS) : "placement"}]
set max_utilization [expr {[info exists ::env(DBC_MAX_UTILIZATION_PCT)] ? $::env(DBC_MAX_UTILIZATION_PCT) : 75.0}]
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
file mkdir [file dirname $report_file]
file delete -force $report_file

# Load one corner and the sign-off constraints of the mode, with scan_en and test_mode held
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $database
set ::env(DBC_SDC_MODE) $mode
set ::env(DBC_SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(DBC_TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
switch $parasitics {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  extracted {
    source [file join [file dirname [info script]] read_extracted.tcl]
    read_extracted_parasitics [file rootname $report_file].spef
  }
  default {
    error "tile_stage_report.tcl: unknown parasitics '$parasitics' (placement or extracted)"
  }
}
puts "tile_stage_report.tcl: $database, $corner corner, $mode mode, $parasitics parasitics"

# Count cells and area, leaving out taps and fill
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set buffers 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob [$master getName] {
    TAPCELL* {
      set tap_area [expr {$tap_area + $area}]
    }
    FILLER* -
    DECAP* {
    }
    default {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match BUF* [$master getName]]} {
        incr buffers
      }
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area) / $core_area}]

# Measure setup and hold
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set setup_failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
set hold_failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
set stem [file rootname $report_file]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${stem}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${stem}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stem}_electrical.txt

# Judge the utilization
set failures {}
if {$utilization > $max_utilization} {
  lappend failures [format "FAIL utilization: %.1f%%, limit %.1f%%" $utilization $max_utilization]
}

# Write the report
set report [open $report_file w]
puts $report "database $database"
puts $report "corner $corner"
puts $report "mode $mode"
puts $report "parasitics $parasitics"
puts $report [format "setup_wns_ps %.1f" $setup_wns]
puts $report [format "setup_tns_ps %.1f" $setup_tns]
puts $report "setup_failing_endpoints $setup_failing"
puts $report [format "hold_wns_ps %.1f" $hold_wns]
puts $report [format "hold_tns_ps %.1f" $hold_tns]
puts $report "hold_failing_endpoints $hold_failing"
puts $report "cells $cells"
puts $report "buffers $buffers"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.1f" $utilization]
puts $report [format "utilization_limit_pct %.1f" $max_utilization]
foreach line $failures {
  puts $report $line
}
puts $report "result [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $report
puts [exec cat $report_file]
