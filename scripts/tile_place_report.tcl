# Placed tile report

set report_dir $::env(DBC_REPORT_DIR)
file mkdir $report_dir

# Load the placed tile at the slow corner with the sign-off constraints of the functional mode
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set ::env(DBC_SCAN_FREE) 0
set ::env(DBC_SDC_MODE) func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the worst paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $report_dir/worst_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/worst_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

# Count cells and area
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set cells 0
set flops 0
set clock_gates 0
set taps 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  switch -glob [$master getName] {
    SDFH* { incr flops }
    DFF* { incr flops }
    ICG* { incr clock_gates }
  }
}

# Trace each scan chain from scan_in to scan_out through buffers, counting flops and inversions.
# A step ends at the next SI pin or at the chain's scan_out, passing at most four buffers or inverters.
proc next_stage {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [list port 0 {}]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [list flop 0 [$iterm getInst]]
    }
  }
  if {$depth == 4} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [$master getName]]} {
      continue
    }
    set out [[[$iterm getInst] findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set found [next_stage $out $port [expr {$depth + 1}]]
    if {[llength $found]} {
      lassign $found kind inversions inst
      return [list $kind [expr {$inversions + [string match INV* [$master getName]]}] $inst]
    }
  }
  return {}
}
set traced 0
set chain_lines {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  while {1} {
    set found [next_stage $net $port 0]
    if {![llength $found]} {
      error "tile_place_report.tcl: scan chain $chain breaks after $length flops at net [$net getName]"
    }
    lassign $found kind step_inversions inst
    incr inversions $step_inversions
    if {$kind eq "port"} {
      break
    }
    incr length
    incr inversions
    if {$length > $flops} {
      error "tile_place_report.tcl: scan chain $chain loops"
    }
    set net [[$inst findITerm QN] getNet]
  }
  incr traced $length
  lappend chain_lines "scan_chain_$chain $length flops, $inversions inversions"
}
if {$traced != $flops} {
  error "tile_place_report.tcl: the scan chains hold $traced of $flops flops"
}

# Summarize
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set internal [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins]]
set internal_wns [expr {[llength $internal] ? [get_property [lindex $internal 0] slack] : "none"}]
set summary [open $report_dir/summary.txt w]
puts $summary "die_um [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}]"
puts $summary "core_um [expr {[$core dx] / double($dbu)}] x [expr {[$core dy] / double($dbu)}]"
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "clock_gates $clock_gates"
puts $summary "taps $taps"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui $setup_wns]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui $setup_tns]]
puts $summary "register_to_register_wns_ps [expr {$internal_wns eq "none" ? "none" : [format %.1f $internal_wns]}]"
puts $summary [format "hold_wns_ideal_clock_ps %.1f" [sta::time_sta_ui $hold_wns]]
foreach line $chain_lines {
  puts $summary $line
}
close $summary
puts [exec cat $report_dir/summary.txt]

# Write the cell outlines for the picture
set outlines [open $report_dir/outlines.tsv w]
puts $outlines "die 0 [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  switch -glob $name {
    SDFH* { set kind flop }
    ICG* { set kind clock_gate }
    TAPCELL* { set kind tap }
    BUF* { set kind buffer }
    default { set kind logic }
  }
  set box [$inst getBBox]
  puts $outlines "$kind 0 [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
foreach bterm [$block getBTerms] {
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $outlines "$kind 0 [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    }
  }
}
close $outlines

# Write the netlist for the threshold-voltage count
write_verilog -remove_cells {TAPCELL*} $report_dir/3_place.v

# List the worst endpoints for the RTL, one line per path
set notes [open $::env(DBC_RTL_NOTES) w]
puts $notes "# Worst paths of the placed tile"
puts $notes ""
puts $notes "Slow corner (SS), functional mode, ideal clock, placement parasitics, 5% derate and 28 ps of setup uncertainty."
puts $notes [format "Setup WNS %.1f ps, TNS %.1f ps." [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns]]
puts $notes ""
puts $notes "A path from a port starts at the port's input delay from constraints/dbc_tile.sdc (its budget outside the tile)."
puts $notes ""

# Count the failing endpoints by start (port or register group) and end module
set groups {}
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr failing
  regsub {\[\d+\]$} [get_full_name [get_property $path startpoint]] {} start
  regsub {(\.[^.]*)?(/\w+)?$} $start {} start
  regsub {\.[^.]*$} [get_full_name [get_property $path endpoint]] {} end
  dict incr groups "`$start` | `$end`"
}
puts $notes "## Failing endpoints by start and end module"
puts $notes ""
if {$failing == 0} {
  puts $notes "No endpoint fails setup."
} else {
  puts $notes "$failing endpoints fail setup."
  puts $notes ""
  puts $notes "| Endpoints | Start | End module |"
  puts $notes "|---|---|---|"
}
set port_starts {}
foreach {group count} [lsort -stride 2 -integer -index 1 -decreasing $groups] {
  puts $notes "| $count | $group |"
  set start [string trim [lindex [split $group |] 0] " `"]
  if {[llength [get_ports -quiet $start*]] && $start ne "code_in"} {
    dict incr port_starts $start $count
  }
}

# Point out inputs that reach logic before a register
if {[dict size $port_starts]} {
  puts $notes ""
  dict for {port count} $port_starts {
    puts $notes "Input `$port` reaches $count failing endpoints through logic. Every tile input but code_in is meant to be captured by a register first, which leaves the whole period to the logic behind it."
  }
}
puts $notes ""
puts $notes "## Worst endpoints"
puts $notes ""
puts $notes "| Slack (ps) | Start | End | Cells | Data arrival (ps) |"
puts $notes "|---|---|---|---|---|"
foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set points [get_property $path points]
  set arrival [get_property [lindex $points end] arrival]
  set stages [expr {[llength $points] / 2}]
  puts $notes [format "| %.1f | `%s` | `%s` | %d | %.1f |" $slack $start $end $stages $arrival]
}
close $notes
