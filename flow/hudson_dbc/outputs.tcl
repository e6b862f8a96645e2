# North-edge output registers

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
