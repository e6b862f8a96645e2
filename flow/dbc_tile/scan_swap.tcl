# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_swap.tcl: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# Find the flops and their scan twins. The kit's SDFHx* flops have QN only, like the DFFHQNx* flops
# that synthesis maps to, so each is replaced one for one. SI is stitched after global placement.
set plain_flops {}
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      lappend refused "[$inst getName] ($name: SDFHx${drive}_ASAP7_75t_$flavour not loaded)"
    } else {
      lappend plain_flops [list $inst $twin]
    }
  } elseif {[regexp {^(ICG|SDFH)} $name]} {
    continue
  } else {
    lappend refused "[$inst getName] ($name)"
  }
}
if {[llength $refused]} {
  error "scan_swap.tcl: [llength $refused] registers have no scan twin: [lrange $refused 0 9]"
}

# Replace each flop, keeping its name and connections
foreach pair $plain_flops {
  lassign $pair inst twin
  set inst_name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend connections $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

puts "scan_swap.tcl: replaced [llength $plain_flops] flops by scan flops"
