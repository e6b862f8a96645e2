# Top floorplan: notch keep-out

source $::env(HUDSON_FLOW)/slot_grid.tcl
set tile_master [[ord::get_db] findMaster dbc_tile]
slot_grid_init [ord::dbu_to_microns [$tile_master getWidth]] [ord::dbu_to_microns [$tile_master getHeight]]

set block [ord::get_db_block]
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
puts "Notch: ($notch_x0, $notch_y0) to ($notch_x1, $notch_y1) um"

# Trim any row that reaches into the notch
set notch_dbu [lmap value [notch_box] {ord::microns_to_dbu $value}]
lassign $notch_dbu notch_dbu_x0 notch_dbu_y0 notch_dbu_x1 notch_dbu_y1
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $notch_dbu_x0 || [$box yMax] <= $notch_dbu_y0} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set sites [expr {($notch_dbu_x0 - $origin_x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
  }
  incr trimmed
}
puts "Rows trimmed at the notch: $trimmed"

# Block placement in the notch
create_blockage -region [list $notch_x0 $notch_y0 $notch_x1 $notch_y1]

# Block routing in the notch on every routing layer
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer \
      $notch_dbu_x0 $notch_dbu_y0 $notch_dbu_x1 $notch_dbu_y1
  }
}

