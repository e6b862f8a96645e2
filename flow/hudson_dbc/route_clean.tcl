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
    # Leave the supply nets as they are and reroute the signal nets that break a rule with them
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets $net
  }
  return [list $count $nets]
}

# Read the shorts between a net and a macro's own shapes: macro, layer and box in microns
proc macro_shorts {report} {
  set handle [open $report]
  set shorts {}
  set type ""
  set macro ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^violation type:\s*(\S+)} $line -> type]} {
      set macro ""
    }
    if {[regexp {^\s*srcs:.*inst:(\S+)} $line -> name]} {
      set macro $name
    }
    if {$type eq "Short" && $macro ne "" && \
        [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend shorts [list $macro $layer $x1 $y1 $x2 $y2]
    }
  }
  close $handle
  return $shorts
}

# Keep the routing layer above a short's layer off the macro's nearest edge, from 0.3 um inside to
# 0.05 um outside, along the whole edge. A net that runs on M7 right along a tile's edge and drops
# to M6 there puts its M6 landing on the tile's own metal, and the router keeps it round after round.
proc block_shorts {shorts} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set inside [ord::microns_to_dbu 0.3]
  set outside [ord::microns_to_dbu 0.05]
  set blockages {}
  foreach short $shorts {
    lassign $short macro layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    set inst [$block findInst $macro]
    if {$layer eq "NULL" || $inst eq "NULL" || [$layer getUpperLayer] eq "NULL" || \
        [[$layer getUpperLayer] getUpperLayer] eq "NULL"} {
      error "route_clean.tcl: short on $layer_name with $macro, which the database cannot block"
    }
    set above [[$layer getUpperLayer] getUpperLayer]
    lassign [list [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]] sx1 sy1 sx2 sy2
    set box [$inst getBBox]
    set gaps [dict create \
      west [expr {abs($sx1 - [$box xMin])}] east [expr {abs($sx2 - [$box xMax])}] \
      south [expr {abs($sy1 - [$box yMin])}] north [expr {abs($sy2 - [$box yMax])}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    switch $edge {
      west {set area [list [expr {[$box xMin] - $outside}] [$box yMin] [expr {[$box xMin] + $inside}] [$box yMax]]}
      east {set area [list [expr {[$box xMax] - $inside}] [$box yMin] [expr {[$box xMax] + $outside}] [$box yMax]]}
      south {set area [list [$box xMin] [expr {[$box yMin] - $outside}] [$box xMax] [expr {[$box yMin] + $inside}]]}
      north {set area [list [$box xMin] [expr {[$box yMax] - $inside}] [$box xMax] [expr {[$box yMax] + $outside}]]}
    }
    puts "route_clean.tcl: keeping [$above getName] off the $edge edge of $macro, short at $x1 $y1"
    lappend blockages [odb::dbObstruction_create $block $above {*}$area]
  }
  return $blockages
}

# Reroute nets from new guides. The router can stop on a pin of an untouched net that then has no
# access point (DRT-1231, seen on the scan enable pin of a sample output register). Record that net
# and stop, so that the stage starts again in a new session with its wires taken away too. A second
# detailed_route in the session that stopped read every wire twice and reported 14,794 violations.
proc reroute_nets {nets report} {
  set block [ord::get_db_block]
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
  if {$message ne "DRT-1231" || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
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
  set handle [open $::env(HUDSON_CLEAN_RETRY_NETS) a]
  puts $handle [[$iterm getNet] getName]
  close $handle
  error "route_clean.tcl: $pin_name had no access point, its net [[$iterm getNet] getName] is rerouted too in the next session"
}

# Read a file of net names, one a line, that another step or an earlier session of this one wrote
proc listed_nets {path} {
  set block [ord::get_db_block]
  set nets {}
  if {![file exists $path]} {
    return $nets
  }
  set handle [open $path]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_clean.tcl: net $name of [file tail $path] is not in the database"
    }
    lappend nets $net
  }
  close $handle
  return $nets
}

# Reroute the violating nets from their guides, a few rounds at most, and in the first round the
# nets of the cells that the sizing step moved and those found on pins without access. A short
# that the router leaves on a net beside a tile edge (one on the fourteenth pass) goes once the net
# is routed again alone.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set rounds 3
set blockages {}
set listed [concat [listed_nets $::env(HUDSON_CLEAN_ECO_NETS)] [listed_nets $::env(HUDSON_CLEAN_RETRY_NETS)]]
for {set round 1} {1} {incr round} {
  lassign [violation_nets $report] count nets
  puts "route_clean.tcl: round $round, $count violations on [llength $nets] signal nets in [file tail $report]"
  if {$round == 1} {
    foreach net $listed {
      if {$net ni $nets} {
        lappend nets $net
      }
    }
    puts "route_clean.tcl: [llength $listed] nets listed by the sizing step and earlier sessions"
  }
  if {$count == 0 && ($round > 1 || [llength $listed] == 0)} {
    break
  }
  if {$round > $rounds} {
    error "route_clean.tcl: $count violations left after $rounds rounds"
  }
  if {[llength $nets] == 0} {
    error "route_clean.tcl: $count violations name no signal net"
  }
  lappend blockages {*}[block_shorts [macro_shorts $report]]
  set report $::env(REPORTS_DIR)/5_route_clean_drc_$round.rpt
  reroute_nets $nets $report
}

# Take the blockages away again, so that only the wires remain
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# Check the rerouted nets for antennas, as the routing stage does
check_antennas -report_file $::env(REPORTS_DIR)/route_clean_antennas.log
if {![design_is_routed]} {
  error "route_clean.tcl: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(HUDSON_CLEAN_OUTPUT)
