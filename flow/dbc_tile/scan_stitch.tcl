# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chains 4
set column_width 3.0
set dbu [$block getDbUnitsPerMicron]
set buffer_master NULL
foreach flavour {L R SL} {
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_$flavour]
  if {$buffer_master ne "NULL"} {
    break
  }
}
if {$buffer_master eq "NULL"} {
  error "scan_stitch.tcl: no BUFx2_ASAP7_75t_* buffer loaded"
}

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch.tcl: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $x $y]
}
set total [llength $flops]
if {$total < $chains} {
  error "scan_stitch.tcl: only $total scan flops"
}

# Add a buffer between a port and the chain, placed at the port's pin
proc port_buffer {block master bterm name} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Free an output port from its tie cell or port buffer, removing drivers that then drive nothing
proc free_output {block bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  if {$net eq "NULL"} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach driver $drivers {
    set loads 0
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [[$iterm getNet] getBTerms]]
    }
    if {$loads == 0} {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach input $inputs {
        if {![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
          odb::dbNet_destroy $input
        }
      }
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# Split the flops into equal bands by height. Chain i takes the i-th band and runs from scan_in[i]
# on the west edge to scan_out[i] on the east edge, in columns that alternate upwards and downwards.
set by_height [lsort -integer -index 2 $flops]
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set band [lrange $by_height $first $last]

  # Order the band in columns from west to east, alternating up and down
  set keyed {}
  foreach entry $band {
    lassign $entry inst x y
    set column [expr {int($x / ($column_width * $dbu))}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $x $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [lindex $entry 3]
  }

  # Drive the first SI from scan_in through a buffer
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch.tcl: scan_in\[$chain\] or scan_out\[$chain\] missing"
  }
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set in_buffer [port_buffer $block $buffer_master $in_port "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $previous

  # Link each flop's SI to the QN before it. SDFH has no Q, so a chain of n flops inverts n times.
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Drive scan_out from the last QN through a buffer
  free_output $block $out_port
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $out_port connect $out_net
  set out_buffer [port_buffer $block $buffer_master $out_port "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net

  lappend report [list $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  set chain_order($chain) $order
}

# Check that every scan input is driven
set open_inputs 0
foreach entry $flops {
  if {[[[lindex $entry 0] findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
if {$open_inputs} {
  error "scan_stitch.tcl: $open_inputs scan flops left unstitched"
}

# Record the chains
set summary [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $summary "chain length inversions first_flop last_flop"
foreach entry $report {
  lassign $entry chain length first last
  puts $summary "$chain $length $length $first $last"
  puts "scan_stitch.tcl: chain $chain, $length flops, $first to $last"
}
close $summary
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set position 0
  foreach inst $chain_order($chain) {
    puts $listing "$chain\t$position\t[$inst getName]"
    incr position
  }
}
close $listing
