# Placement legality and supply connection check

# OpenROAD passes no arguments to a script, so the database comes in the environment
if {![info exists ::env(PLACED_ODB)]} {
  puts "usage: PLACED_ODB=DATABASE openroad -exit -no_splash check_placed.tcl"
  puts "PLACED CHECK FAIL"
  exit 2
}
set database $::env(PLACED_ODB)
read_db $database
set block [ord::get_db_block]
puts "Database: $database"
set failures 0

# Check legal placement of cells and macros
puts "Checking placement legality"
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  incr failures
} else {
  puts "Placement is legal"
}

# Count the supply pins on no supply net of their kind
proc open_supply_pins {block} {
  set open_pins {}
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $supply_pins $open_pins]
}

# Check that the stored connection rules put every supply pin on its net. Cells that placement repair
# adds stay unconnected until the flow's final global_connect, so the rules are applied here in memory.
puts "Checking supply pin connections"
lassign [open_supply_pins $block] supply_pins open_before
if {![llength [$block getGlobalConnects]]} {
  puts "FAIL supply: the database holds no global connection rules"
  incr failures
}
global_connect
lassign [open_supply_pins $block] supply_pins open_pins
puts "Supply pins: $supply_pins, [llength $open_before] left to the final global_connect"
if {[llength $open_pins]} {
  puts "FAIL supply: [llength $open_pins] of $supply_pins supply pins on no supply net, first [lrange $open_pins 0 3]"
  incr failures
} else {
  puts "Supply pins all on supply nets"
}

# Check that each supply net's grid is in one piece with every pin on it
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  puts "Checking the grid of [$net getName]"
  if {[catch {check_power_grid -net [$net getName]} message] || $message != 1} {
    puts "FAIL grid: [$net getName] ($message)"
    incr failures
  }
}
if {$supply_nets < 2} {
  puts "FAIL grid: $supply_nets supply nets"
  incr failures
}

puts "$failures failed"
if {$failures} {
  puts "PLACED CHECK FAIL"
  exit 1
}
puts "PLACED CHECK PASS"
