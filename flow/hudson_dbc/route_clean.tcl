# Reroute of the detailed router's last violations

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HUDSON_CLEAN_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]

# Read the signal nets named in a violation report of the detailed router
proc violation_nets {report} {
  set block [ord::get_db_block]
  set handle [open $report]
  set count 0
  set names {}
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names $name
        }
      }
    }
  }
  close $handle
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_clean.tcl: net $name of $report is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      error "route_clean.tcl: violation on supply net $name, which this step does not reroute"
    }
    lappend nets $net
  }
  return [list $count $nets]
}

# Reroute nets from new guides. The router can stop on a pin of an untouched net that then has no
# access point (DRT-1231, seen on the scan enable pin of a sample output register): take that net's wires
# away too and route again, a few times at most.
proc reroute_nets {nets report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    global_route -start_incremental
    foreach net $nets {
      puts "route_clean.tcl: rerouting [$net getName]"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    set output ""
    set failed [catch {
      tee -variable output [list detailed_route -output_drc $report \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
    } message]
    if {!$failed} {
      return
    }
    if {$message ne "DRT-1231" || $attempt >= 4 || \
        ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error "route_clean.tcl: detailed routing stopped with $message"
    }
    # The database keeps the escapes of bus brackets in instance names, so try the name as printed first
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "route_clean.tcl: no instance for pin $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route_clean.tcl: pin $pin_name has no net"
    }
    puts "route_clean.tcl: $pin_name had no access point, rerouting its net too"
    lappend nets [$iterm getNet]
  }
}

# Reroute the violating nets from their guides, a few rounds at most. A short that the router
# leaves on a net beside a tile edge (one on the fourteenth pass) goes once the net is routed again
# alone.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set rounds 3
for {set round 1} {1} {incr round} {
  lassign [violation_nets $report] count nets
  puts "route_clean.tcl: round $round, $count violations on [llength $nets] signal nets in [file tail $report]"
  if {$count == 0} {
    break
  }
  if {$round > $rounds} {
    error "route_clean.tcl: $count violations left after $rounds rounds"
  }
  if {[llength $nets] == 0} {
    error "route_clean.tcl: $count violations name no signal net"
  }
  set report $::env(REPORTS_DIR)/5_route_clean_drc_$round.rpt
  reroute_nets $nets $report
}

# Check the rerouted nets for antennas, as the routing stage does
check_antennas -report_file $::env(REPORTS_DIR)/route_clean_antennas.log
if {![design_is_routed]} {
  error "route_clean.tcl: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(HUDSON_CLEAN_OUTPUT)
