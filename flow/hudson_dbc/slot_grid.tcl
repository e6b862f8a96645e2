# Top slot grid of hudson_dbc

# Grid of tile slots
set ::slot_columns 6
set ::slot_rows 4
set ::slot_channel 10.0
set ::slot_ring 10.0

# Notch in slots (north-east quarter)
set ::notch_first_column 3
set ::notch_first_row 2

# Snap pitches of slot origins, so that the tile's M5 pins stay on the 0.048 um tracks
# and its M4 and M6 pins on the 0.048 and 0.064 um tracks
set ::slot_snap_x 0.048
set ::slot_snap_y 0.192
set ::track_offset_x 0.012

# Chains: first column, last column, first row, first direction (1 east, -1 west)
set ::chain_plan {a {2 5 1 1} b {0 1 3 -1}}

# Hub slot
set ::hub_column 2
set ::hub_rows {2 3}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc snap_nearest {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Read the tile's SIZE from its abstract LEF
proc lef_macro_size {lef_file macro} {
  set handle [open $lef_file r]
  set text [read $handle]
  close $handle
  set body [string range $text [string first "MACRO $macro" $text] end]
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $body -> width height]} {
    error "no SIZE for $macro in $lef_file"
  }
  return [list $width $height]
}

# Set the tile size used by every rule below
proc slot_grid_init {tile_width tile_height} {
  set ::tile_width $tile_width
  set ::tile_height $tile_height
}

# Slot pitch: tile plus channel, snapped down with half a snap to spare for the mirror shift,
# so that no channel is wider than its nominal width
proc slot_pitch_x {} {
  return [snap_down [expr {$::tile_width + $::slot_channel - $::slot_snap_x / 2.0}] $::slot_snap_x]
}

proc slot_pitch_y {} {
  return [snap_down [expr {$::tile_height + $::slot_channel}] $::slot_snap_y]
}

# Slot origins: the ring, then one pitch per slot
proc slot_x {column} {
  set origin [snap_nearest $::slot_ring $::slot_snap_x]
  return [expr {round(($origin + $column * [slot_pitch_x]) * 1000.0) / 1000.0}]
}

proc slot_y {row} {
  set origin [snap_nearest $::slot_ring $::slot_snap_y]
  return [expr {round(($origin + $row * [slot_pitch_y]) * 1000.0) / 1000.0}]
}

# Shift a mirrored tile so that its mirrored M5 pins land on tracks too
proc mirror_shift {} {
  set shift [expr {fmod(2 * $::track_offset_x - $::tile_width, $::slot_snap_x)}]
  if {$shift < 0} {
    set shift [expr {$shift + $::slot_snap_x}]
  }
  if {$shift > $::slot_snap_x / 2.0} {
    set shift [expr {$shift - $::slot_snap_x}]
  }
  return [expr {round($shift * 1000.0) / 1000.0}]
}

proc die_width {} {
  set last [expr {$::slot_columns - 1}]
  return [snap_up [expr {[slot_x $last] + $::tile_width + $::slot_ring}] 0.216]
}

proc die_height {} {
  set last [expr {$::slot_rows - 1}]
  return [snap_up [expr {[slot_y $last] + $::tile_height + $::slot_ring}] 0.270]
}

# Notch corner: middle of the channels west of its first column and south of its first row
proc notch_x {} {
  return [expr {([slot_x [expr {$::notch_first_column - 1}]] + $::tile_width + [slot_x $::notch_first_column]) / 2.0}]
}

proc notch_y {} {
  return [expr {([slot_y [expr {$::notch_first_row - 1}]] + $::tile_height + [slot_y $::notch_first_row]) / 2.0}]
}

proc notch_box {} {
  return [list [notch_x] [notch_y] [die_width] [die_height]]
}

# Slot of chain position p: the chain snakes row by row, turning at its column span
proc tile_slot {channel position} {
  lassign [dict get $::chain_plan $channel] first last first_row direction
  set span [expr {$last - $first + 1}]
  set segment [expr {$position / $span}]
  set step [expr {$position % $span}]
  if {$segment % 2 == 1} {
    set direction [expr {-$direction}]
  }
  set row [expr {$first_row - $segment}]
  if {$direction > 0} {
    set column [expr {$first + $step}]
    set orient R0
  } else {
    set column [expr {$last - $step}]
    set orient MY
  }
  return [list $column $row $orient]
}

proc hub_box {} {
  set lower [lindex $::hub_rows 0]
  set upper [lindex $::hub_rows end]
  return [list [slot_x $::hub_column] [slot_y $lower] \
    [expr {[slot_x $::hub_column] + $::tile_width}] [expr {[slot_y $upper] + $::tile_height}]]
}

# L-shaped core, inset from the die edge and stopping at the notch
proc core_polygon {inset} {
  set site_x 0.054
  set row_y 0.270
  set x0 [snap_up $inset $site_x]
  set y0 [snap_up $inset $row_y]
  set x1 [snap_down [expr {[die_width] - $inset}] $site_x]
  set y1 [snap_down [expr {[die_height] - $inset}] $row_y]
  set xn [snap_down [notch_x] $site_x]
  set yn [snap_down [notch_y] $row_y]
  return [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1]
}

# Print die or core area for make
if {[info exists ::argv0] && [file tail $::argv0] eq "slot_grid.tcl"} {
  lassign $::argv what lef_file
  slot_grid_init {*}[lef_macro_size $lef_file dbc_tile]
  switch $what {
    die {puts [format "0 0 %.3f 0 %.3f %.3f 0 %.3f" [die_width] [die_width] [die_height] [die_height]]}
    core {puts [join [lmap value [core_polygon 1.08] {format %.3f $value}] " "]}
    notch {puts [join [lmap value [notch_box] {format %.3f $value}] " "]}
    default {error "usage: slot_grid.tcl die|core|notch TILE_LEF"}
  }
}
