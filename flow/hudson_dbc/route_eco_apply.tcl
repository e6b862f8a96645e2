# Timing repair on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HUDSON_ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Read the extracted wires at every corner. Read once for all corners, the fast corner's hold came
# out a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(HUDSON_ECO_SPEF)
}

# Read the constraints again, so that the port budgets count from the mean arrival on the routed
# wires as sign-off counts them. The reference register chosen at the clock tree step read 24 ps
# early on the lane codes.
set ::clock_tree_built 1
read_sdc $::env(HUDSON_SDC)

# Hold test_mode and scan_en at 0, as the functional mode does. Shift mode holds scan_en at 1, so
# neither signed-off mode times a path from the scan_en port. The scan data paths keep their hold
# checks in both modes.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Worst slack from the worst path. After replace_cell the timer's own worst slack read -944 ps on a
# tile whose worst path read +12 ps.
proc worst {path_delay} {
  set path_end [lindex [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    return 1e9
  }
  return [get_property $path_end slack]
}

proc report_slack {label} {
  puts [format "route_eco_apply.tcl: %s setup %.1f ps, hold %.1f ps" $label [worst max] [worst min]]
}

# Return the cell's master in another threshold flavor (L, R or SL), or NULL
proc flavor_master {inst flavor} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavor" other] || $other eq $name} {
    return NULL
  }
  return [[ord::get_db] findMaster $other]
}

# Swap the data cells on the failing paths of one kind to the next flavor in the list: faster for
# setup, slower for hold where setup has room. The flavors share their layout, so no wire changes.
# A path's pins include its clock network, whose cells are left alone. The cells are taken from
# the pins, since a name with brackets is read as a pattern.
proc swap_flavors {path_delay order margin {setup_room 0.0}} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay $path_delay -slack_max $margin \
    -group_path_count 500 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
  }
  set cells [dict create]
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    if {$path_delay eq "min" && [get_property $pin slack_max] < $setup_room} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    dict set cells [get_full_name $cell] $cell
  }
  set swapped 0
  dict for {name cell} $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || ![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} {
      continue
    }
    set next [lsearch -exact $order $flavor]
    if {$next < 0 || $next == [llength $order] - 1} {
      continue
    }
    set master [flavor_master $inst [lindex $order [expr {$next + 1}]]]
    if {$master ne "NULL"} {
      replace_cell $cell [sta::find_liberty_cell [$master getName]]
      incr swapped
    }
  }
  return $swapped
}

report_slack "routed"
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Return the sample row's mean clock arrival and the mean of every top register, in ps, at the slow
# corner. Both are midway between early and late, as the port skew check counts them.
proc row_offset {} {
  set corner [lindex $::env(CORNERS) 0]
  lassign [::clock_arrival::measure clk_core] name pins means
  set row {}
  dict for {pin corners} $pins {
    if {[string match {u_aligner.smp_data*} [sta::get_full_name $pin]]} {
      lappend row [dict get $corners $corner]
    }
  }
  if {![llength $row]} {
    error "route_eco_apply.tcl: no sample row register among the clk_core registers"
  }
  set row_mean [expr {[tcl::mathop::+ {*}$row] / [llength $row] * 1e12}]
  set mean [expr {[dict get $means $corner] * 1e12}]
  return [list $row_mean $mean [expr {$row_mean - $mean}]]
}

# Collect the sample row's clock buffers by depth from the clock port. Below the port, the delay
# cells that global routing puts ahead of the row's root (grt_clock_trim_*) belong to the row too.
# On the twelfth pass the walk stopped at them and saw only the seven delay cells of the tree step.
proc row_levels {} {
  set levels {}
  set net [[[ord::get_db_block] findBTerm clk_core] getNet]
  set frontier [list $net]
  set below_port 0
  while {[llength $frontier]} {
    set level {}
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {![string match clk_core_row* $name] && !($below_port && [string match grt_clock_trim_* $name])} {
          continue
        }
        lappend level $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $level]} {
      lappend levels $level
    }
    set frontier $next
    set below_port 1
  }
  return $levels
}

proc swap_level {level flavor} {
  set swapped 0
  foreach inst $level {
    set master [flavor_master $inst $flavor]
    if {$master ne "NULL"} {
      replace_cell [get_cells [$inst getName]] [sta::find_liberty_cell [$master getName]]
      incr swapped
    }
  }
  return $swapped
}

# Slow the sample row's clock tree with slower flavors of its buffers, a whole level at a time, until
# its mean arrival stands at the mean of the top's registers. Global routing balances the row on
# estimated wires, and the eleventh pass left it 45.5 ps ahead of the mean extracted at SS, with port
# skew of clk_core at 50.4 ps against 47.1 ps. A level that leaves the row further from the mean is
# swapped back. Flavors share their layout, so no wire
# changes. A level is also swapped back where it takes the worst hold slack below zero or lower than
# it was, since a later row loses hold on the paths into it.
set row_tolerance_ps $::env(HUDSON_ECO_ROW_TOLERANCE_PS)
lassign [row_offset] row_mean mean offset
set hold [worst min]
puts [format "route_eco_apply.tcl: sample row at %.1f ps, mean %.1f ps, offset %+.1f ps" $row_mean $mean $offset]
set levels [row_levels]
puts "route_eco_apply.tcl: [llength $levels] levels on the sample row's clock tree"
foreach flavor {L R} {
  foreach level $levels {
    if {$offset > -$row_tolerance_ps} {
      break
    }
    set before {}
    foreach inst $level {
      lappend before $inst [[$inst getMaster] getName]
    }
    if {![swap_level $level $flavor]} {
      continue
    }
    lassign [row_offset] row_mean mean now
    set hold_now [worst min]
    if {abs($now) >= abs($offset) || $hold_now < min($hold, 0.0)} {
      foreach {inst master} $before {
        replace_cell [get_cells [$inst getName]] [sta::find_liberty_cell $master]
      }
      puts [format "route_eco_apply.tcl: level of %s swapped back, row offset %+.1f ps, hold %.1f ps" \
        [[lindex $level 0] getName] $now $hold_now]
      continue
    }
    set offset $now
    set hold $hold_now
    puts [format "route_eco_apply.tcl: level of %s (%d cells) to %s, row offset %+.1f ps" \
      [[lindex $level 0] getName] [llength $level] $flavor $offset]
  }
}
report_slack "row clock"

# Swap threshold flavors: RVT, LVT, SLVT for setup, and back for hold where setup has room
set margin $::env(HUDSON_ECO_MARGIN_PS)
set hold_margin $::env(HUDSON_ECO_HOLD_MARGIN_PS)
set hold_room $::env(HUDSON_ECO_HOLD_ROOM_PS)
for {set round 1} {$round <= 4} {incr round} {
  set count [swap_flavors max {R L SL} $margin]
  incr count [swap_flavors min {SL L R} $hold_margin $hold_room]
  report_slack "flavor round $round, $count cells swapped,"
  if {!$count} {
    break
  }
}
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

orfs_write_db $::env(RESULTS_DIR)/$::env(HUDSON_ECO_OUTPUT)
