# Timing after global route

# Buffer the register inputs that repair left under 5 ps of hold slack (RSZ-0064), a round at a time.
# Each round is routed and estimated on the global-route wires before the next is measured: on
# placement estimates, the rounds after the first found over 1,800 inputs that global routing passes.
set patched 0
for {set round 1} {$round <= 4} {incr round} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 5.0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [get_property $path_end endpoint]
  }

  # Leave out output ports, and inputs whose setup slack is under 40 ps
  set pins {}
  foreach pin $ends {
    if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin slack_max] >= 40.0} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    break
  }
  global_route -start_incremental
  foreach pin $pins {
    incr patched
    insert_buffer -load_pins $pin -buffer_cell $::env(HOLD_BUF_CELL) -buffer_name grt_hold_patch_$patched \
      -net_name grt_hold_patch_net_$patched
  }
  detailed_placement
  global_route -end_incremental -resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_patch.rpt
  estimate_parasitics -global_routing
  puts "grt_hold.tcl: round $round, [llength $pins] hold buffers"
}

# Record the timing that detailed routing starts from, for the routing gate
estimate_parasitics -global_routing
set figures [open $::env(REPORTS_DIR)/grt_timing.txt w]
puts $figures "hold_patch_buffers $patched"
puts $figures [format "setup_ws_ps %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $figures [format "setup_tns_ps %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $figures [format "hold_ws_ps %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $figures [format "hold_tns_ps %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $figures
puts [exec cat $::env(REPORTS_DIR)/grt_timing.txt]
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
