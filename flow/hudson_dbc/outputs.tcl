# Fixed registers: north-edge outputs and reset synchronizers

source $::env(HUDSON_FLOW)/slot_grid.tcl
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster dbc_tile]
slot_grid_init [ord::dbu_to_microns [$tile_master getWidth]] [ord::dbu_to_microns [$tile_master getHeight]]

# Find the flops that drive an output port, or that an input port drives, through inverters and buffers
proc port_flops {bterm} {
  set flops {}
  set pending [list [$bterm getNet]]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^S?DFF|^SDF} $master]} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach other [$inst getITerms] {
          if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return $flops
}

# Collect the sample output registers and the sysref capture flop, each with its pin's x
set targets {}
set seen {}
foreach bterm [$block getBTerms] {
  if {![string match smp_* [$bterm getName]] && [$bterm getName] ne "jesd_sysref"} {
    continue
  }
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  foreach flop [port_flops $bterm] {
    if {[$flop getId] ni $seen} {
      lappend seen [$flop getId]
      lappend targets [list $pin_x $flop]
    }
  }
}
set targets [lsort -integer -index 0 $targets]

# Take the rows of the north ring west of the notch, nearest the edge first
set strip_y0 [ord::microns_to_dbu [expr {[slot_y [expr {$::slot_rows - 1}]] + $::tile_height}]]
set strip_x1 [ord::microns_to_dbu [notch_x]]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_y0 && [$box xMax] <= $strip_x1} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lmap item [lsort -integer -decreasing -index 0 $rows] {lindex $item 1}]
if {[llength $rows] == 0} {
  error "no rows in the north ring"
}

# Mark what already stands in those rows (taps and end caps)
set occupied [dict create]
foreach row $rows {
  dict set occupied [$row getName] {}
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend occupied [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_at {intervals x0 x1} {
  foreach interval $intervals {
    if {$x0 < [lindex $interval 1] && $x1 > [lindex $interval 0]} {
      return 0
    }
  }
  return 1
}

# Put each register on the free site nearest its pin, trying the rows from the edge inwards
set placed 0
foreach target $targets {
  lassign $target pin_x flop
  set width [[$flop getMaster] getWidth]
  set done 0
  foreach row $rows {
    set site_width [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set first [expr {([$row_box xMin])}]
    set last [expr {[$row_box xMax] - $width}]
    set centre [expr {$first + (($pin_x - $width / 2 - $first) / $site_width) * $site_width}]
    set intervals [dict get $occupied [$row getName]]
    for {set step 0} {$step < 200 && !$done} {incr step} {
      foreach x [list [expr {$centre + $step * $site_width}] [expr {$centre - $step * $site_width}]] {
        if {$x < $first || $x > $last || ![free_at $intervals $x [expr {$x + $width}]]} {
          continue
        }
        $flop setOrient [$row getOrient]
        $flop setLocation $x [$row_box yMin]
        $flop setPlacementStatus FIRM
        dict lappend occupied [$row getName] [list $x [expr {$x + $width}]]
        set done 1
        break
      }
    }
    if {$done} {
      break
    }
  }
  if {!$done} {
    error "no free site in the north ring for [$flop getName]"
  }
  incr placed
}
puts "Output registers placed along the north edge: $placed in [llength $rows] rows"

# Put the reset synchronizers in the hub, next to the registers that they reset. Left to the placer,
# they sit at their reset ports on the west edge, 170 um from the hub, and after global routing the
# clock and reset wires between them cost over 200 ps of setup on every synchronously reset register.
lassign [hub_box] hub_x0 hub_y0 hub_x1 hub_y1
set hub_middle [expr {($hub_y0 + $hub_y1) / 2.0}]
set sync_points [dict create \
  u_reset_core [list [expr {($hub_x0 + $hub_x1) / 2.0}] $hub_middle] \
  u_reset_reg [list [expr {$hub_x0 + 8.0}] $hub_middle]]
set hub_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [ord::microns_to_dbu $hub_x1] && [$box xMax] > [ord::microns_to_dbu $hub_x0] && \
      [$box yMin] >= [ord::microns_to_dbu $hub_y0] && [$box yMax] <= [ord::microns_to_dbu $hub_y1]} {
    lappend hub_rows $row
  }
}
dict for {sync point} $sync_points {
  lassign $point x y
  set flops {}
  # Find each stage as a plain flop, or as one with an asynchronous clear
  foreach stage {stage1_n stage2_n output_n} {
    set flop "NULL"
    foreach suffix {{$_DFF_P_} {$_DFF_PN0_}} {
      if {$flop eq "NULL"} {
        set flop [$block findInst "$sync.$stage$suffix"]
      }
    }
    if {$flop eq "NULL"} {
      error "no flop $sync.$stage"
    }
    lappend flops $flop
  }

  # Take the hub row nearest the point, and put the three stages side by side in it
  set nearest ""
  foreach row $hub_rows {
    set gap [expr {abs([ord::dbu_to_microns [[$row getBBox] yMin]] - $y)}]
    if {$nearest eq "" || $gap < $best} {
      set nearest $row
      set best $gap
    }
  }
  if {$nearest eq ""} {
    error "no hub row for $sync"
  }
  set site_width [[$nearest getSite] getWidth]
  set row_box [$nearest getBBox]
  set left [expr {[$row_box xMin] + ([ord::microns_to_dbu $x] - [$row_box xMin]) / $site_width * $site_width}]
  set intervals {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$inst getPlacementStatus] in {FIRM LOCKED COVER} && \
        [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend intervals [list [$box xMin] [$box xMax]]
    }
  }
  set total 0
  foreach flop $flops {
    incr total [[$flop getMaster] getWidth]
  }
  for {set step 0} {$step < 400} {incr step} {
    set start [expr {$left + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site_width}]
    if {[free_at $intervals $start [expr {$start + $total}]]} {
      break
    }
  }
  if {$step == 400} {
    error "no free sites in [$nearest getName] for $sync"
  }
  foreach flop $flops {
    $flop setOrient [$nearest getOrient]
    $flop setLocation $start [$row_box yMin]
    $flop setPlacementStatus FIRM
    incr start [[$flop getMaster] getWidth]
  }
  puts [format "Reset synchronizer %s placed at %.1f %.1f in %s" $sync [ord::dbu_to_microns [lindex [[lindex $flops 0] getLocation] 0]] \
    [ord::dbu_to_microns [$row_box yMin]] [$nearest getName]]
}
