# Hold patch after global route

source [file join $::env(HUDSON_FLOW) .. dbc_tile hold_patch.tcl]

# Buffer the register inputs that repair left under 5 ps of hold slack, then route the new nets
global_route -start_incremental
set patched [patch_hold 5.0 placement]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_patch.rpt
estimate_parasitics -global_routing

# Record the timing that detailed routing starts from, for the routing gate
set figures [open $::env(REPORTS_DIR)/grt_timing.txt w]
puts $figures "hold_patch_buffers $patched"
puts $figures [format "setup_ws_ps %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $figures [format "setup_tns_ps %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $figures [format "hold_ws_ps %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $figures [format "hold_tns_ps %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $figures
puts [exec cat $::env(REPORTS_DIR)/grt_timing.txt]
