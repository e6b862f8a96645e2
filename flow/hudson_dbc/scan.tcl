# Hub scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set hub_chains {8 9}

# Keep the reset synchronizers out: their first stage takes an asynchronous pin, and test_mode bypasses them.
set scan_exclude {u_reset_core.* u_reset_reg.*}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  return [$bterm getNet]
}

# Swap every plain rising-edge flop for its scan twin of the same drive and flavour
set scan_enable [port_net scan_en]
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [net_of $inst $pin]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setLocation $x $y
  $scan_inst setOrient $orient
  $scan_inst setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  lappend flops $scan_inst
}
puts "Scan flops in the hub: [llength $flops]"
if {[llength $flops] == 0} {
  error "no hub flops to put on scan chains"
}

# Order the flops along a serpentine over 2 um bands of the hub, then cut the order into the hub's chains
proc flop_key {inst} {
  lassign [$inst getLocation] x y
  set band [expr {int([ord::dbu_to_microns $y] / 2.0)}]
  if {$band % 2 == 1} {
    set x [expr {-$x}]
  }
  return [list $band $x]
}
set keyed {}
foreach inst $flops {
  lappend keyed [list {*}[flop_key $inst] $inst]
}
set ordered [lmap item [lsort -command {apply {{a b} {
  if {[lindex $a 0] != [lindex $b 0]} {return [expr {[lindex $a 0] - [lindex $b 0]}]}
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1])}]
}}} $keyed] {lindex $item 2}]

# Stitch each chain from its scan_in port through the flops to its scan_out port
set per_chain [expr {([llength $ordered] + [llength $hub_chains] - 1) / [llength $hub_chains]}]
set index 0
foreach chain $hub_chains {
  set members [lrange $ordered [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  incr index
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [net_of $inst QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[string map {. _ [ _ ] _ \\ _ / _} [$inst getName]]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Replace the RTL's tie on the chain's output port
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] in {TIELOx1_ASAP7_75t_L TIELOx1_ASAP7_75t_R TIELOx1_ASAP7_75t_SL}} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  puts "Scan chain $chain: [llength $members] flops"
}
