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

# Give the global router M8 as its top signal layer, with no capacity. The router blocks its top
# layer over any block whose obstruction reaches the layer below, so with M7 on top it took M7 away
# over every tile: no global-route guide crossed a tile, and the lane codes of the upper rows went
# round through the channels and the west ring on M3. Detailed routing gets M7 back as its top layer
# at the end of this stage.
set_routing_layers -signal M2-M8
set_global_routing_layer_adjustment M8 1.0

# Place the lane-code and dither repeaters before the first route
source $::env(HUDSON_FLOW)/lane_repeaters.tcl

# Place the repeaters of the scan inputs that climb to another row
source $::env(HUDSON_FLOW)/scan_repeaters.tcl
