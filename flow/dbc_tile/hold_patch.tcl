# Hold patch for endpoints that repair_timing leaves

# Put a buffer in front of each register input that still misses hold by the target, one round at a
# time, up to four buffers deep. repair_timing leaves such endpoints behind (RSZ-0064) where the
# failing load shares a port buffer with other loads, as the reset input does.
proc patch_hold {target parasitics} {
  set patched 0
  for {set round 1} {$round <= 4} {incr round} {
    # Take the endpoint names first, since a slack query invalidates the path objects
    set names {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
      lappend names [get_full_name [get_property $path endpoint]]
    }
    set endpoints {}
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        continue
      }
      set setup_slack [get_property $pin slack_max]
      if {$setup_slack < 40.0} {
        puts "hold_patch.tcl: $name left alone, setup slack [format %.1f $setup_slack] ps"
        continue
      }
      lappend endpoints $pin
    }
    if {![llength $endpoints]} {
      break
    }
    foreach pin $endpoints {
      incr patched
      insert_buffer -load_pins $pin -buffer_cell $::env(HOLD_BUF_CELL) \
        -buffer_name hold_patch_$patched -net_name hold_patch_net_$patched
      puts "hold_patch.tcl: round $round, hold_patch_$patched before [get_full_name $pin]"
    }
    estimate_parasitics -$parasitics
  }
  return $patched
}
