# Timing after global route

# Buffer the register inputs that repair left under 5 ps of hold slack (RSZ-0064), a round at a time.
# Each round is routed and estimated on the global-route wires before the next is measured: on
# placement estimates, the rounds after the first found over 1,800 inputs that global routing passes.
#
# Paths between the tiles, the sample row and the rest of the hub get a margin of 45 ps, since their
# two clocks run on separate branches that extraction moves apart. On the ninth pass the tile sample
# outputs into the row read +21.4 ps of hold at FF here and -23.0 ps extracted. On the eleventh pass
# the scan hops from the row into the estimator read -27.7 ps extracted, with the row 38 ps before
# the estimator's clock, and tile B0's snapshot outputs into its loader -10.8 ps on flat timing.
# The row's own scan hops, and the rings' own, share a clock and keep the plain patch. On the
# twelfth pass the clock of the estimator's gain rings (ring_ginv) arrived 71 ps after that of the
# registers feeding their scan inputs at FF, and after flavor swaps in the routed repair those hops
# still read -6.9 ps.
set sample_margin_ps 45.0
set ring_pins [get_pins -quiet u_estimator.g_channel*u_channel.ring_ginv*/SI]
if {![llength $ring_pins]} {
  error "grt_hold.tcl: no scan input on the estimator's gain rings"
}
set margin_paths [list \
  [list -through [get_pins u_tile_*/sample_out*]] {} \
  [list -through [get_pins u_tile_*/up_out*]] {} \
  [list -from [get_cells u_aligner.smp_data*]] u_aligner.smp_data* \
  [list -to $ring_pins] u_estimator.g_channel*u_channel.ring_ginv*]
set patched 0
for {set round 1} {$round <= 6} {incr round} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 5.0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [get_property $path_end endpoint]
  }
  foreach {selection same_clock} $margin_paths {
    foreach path_end [find_timing_paths -path_delay min {*}$selection -slack_max $sample_margin_ps \
      -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      set name [get_full_name $pin]
      set start [get_full_name [get_property $path_end startpoint]]
      if {[string match u_tile_* $name]} {
        continue
      }
      if {$same_clock ne "" && [string match $same_clock $name] && [string match $same_clock $start]} {
        continue
      }
      lappend ends $pin
    }
  }
  set ends [lsort -unique $ends]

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

# Size up the small buffers on lane codes that still miss setup. Repair swaps their flavors but
# hardly sizes them, and on the eighth pass a BUFx2 at the end of a lane code drove 77 um of M7 in
# 128 ps; as a BUFx8 its endpoint gained 13 ps.
set sized [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
  if {![string match */code_in* [get_full_name [get_property $path_end endpoint]]]} {
    continue
  }
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^BUFx(2|3|4|4f|5)_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> size flavor]} {
      dict set sized [get_full_name $cell] [list $cell BUFx8_ASAP7_75t_$flavor]
    }
  }
}

# Size up the small buffers that drive clock-gate enables. On the ninth and tenth passes a BUFx2
# drove the scan enable to 13 of the estimator's clock gates, spread over 150 um, and extraction
# read 408 ps at the farthest where global routing had read it within the limit.
set enable_sized 0
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![string match */SE [get_full_name $pin]]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      continue
    }
    set buffer [get_cells -of_objects $driver]
    if {[regexp {^BUFx(2|3|4|4f|5)_ASAP7_75t_(L|R|SL)$} [get_property $buffer ref_name] -> size flavor]} {
      if {![dict exists $sized [get_full_name $buffer]]} {
        incr enable_sized
      }
      dict set sized [get_full_name $buffer] [list $buffer BUFx6f_ASAP7_75t_$flavor]
    }
  }
}
puts "grt_hold.tcl: $enable_sized buffers on clock-gate enables sized up"

# Size them last: a resized cell leaves its nets marked for the estimator, and the next
# insert_buffer then stops with EST-0104 (inconsistent parasitics state), as in the ninth pass.
start_changes
dict for {name entry} $sized {
  lassign $entry cell master
  [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $master]
}
end_changes
puts "grt_hold.tcl: [dict size $sized] buffers sized up"

write_guides $::env(RESULTS_DIR)/route.guide

# Give detailed routing M7 as its top layer again
set_routing_layers -signal M2-M7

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
