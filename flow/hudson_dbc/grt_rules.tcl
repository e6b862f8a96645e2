# Clock wiring rules before global route

# Take the tree's non-default rules off its nets. With them, every incremental route after the
# resistance-aware route stopped the router with GRT-0183 (heap underflow), so nothing could be
# repaired at global route. The router already dropped them on crowded nets (GRT-0273).
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "grt_rules.tcl: non-default rules taken off $cleared nets"

# Place the lane-code and dither repeaters before the first route
source $::env(HUDSON_FLOW)/lane_repeaters.tcl
