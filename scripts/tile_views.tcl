# Tile views for the top

set views_dir $::env(DBC_VIEWS_DIR)
set corner $::env(DBC_VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
file mkdir $views_dir

# Load the final tile at this corner alone. With several corners loaded, every view would get the
# slow corner's clock-to-output.
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the functional constraints with the clock port undriven, so that no arc includes its driver.
# Propagate the clock only after them, so that their port budgets refer to the clock edge alone and
# can be replaced below.
set ::env(DBC_SDC_VIEW) 1
set ::env(DBC_SDC_MODE) func
set ::env(DBC_SCAN_FREE) 0
read_sdc $::env(DBC_TILE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] read_extracted.tcl]
read_extracted_parasitics $views_dir/dbc_tile_$suffix.spef

# Drop the driving cells of the data inputs, which OpenSTA cannot unset, so that their transition
# is set directly
set data_inputs [all_inputs -no_clocks]
foreach port $data_inputs {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
}

# Sweep transitions up to the slew limit of 320 ps, which the lane codes into the row-3 tiles come
# close to, so that the top reads their checks from the tables rather than beyond them
set slews {5 20 40 80 160 320}
set reference_slew 20
set loads {0 2 5 10 20 40 80}

# Write OpenSTA's model at the reference transition. It gives the pins, their capacitance and the
# clock tree. Its checks are not derated, and its clock-to-output holds the late delay alone and
# leaves out the resistance of the wire to the port, so both are measured again below.
set_input_transition $reference_slew [all_inputs]
set base_file $views_dir/dbc_tile_${suffix}_base.lib
write_timing_model -library_name dbc_tile_$suffix -cell_name dbc_tile $base_file
puts "tile_views.tcl: wrote $base_file"

# Read the pins and arcs of the model
set handle [open $base_file]
set base_lines [split [read $handle] \n]
close $handle
set check_pins {}
set output_pins {}
set pin_capacitance {}
set pin ""
foreach line $base_lines {
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\) \{} $line -> kind name]} {
    set pin [expr {$kind eq "pin" ? $name : ""}]
  } elseif {[regexp {^\s*capacitance : ([-0-9.e]+);} $line -> capacitance] && $pin ne ""
            && ![dict exists $pin_capacitance $pin]} {
    dict set pin_capacitance $pin $capacitance
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    if {$type in {setup_falling hold_falling falling_edge combinational}} {
      error "tile_views.tcl: $pin has a $type arc, which this script does not rewrite"
    }
    if {$type in {setup_rising hold_rising} && $pin ni $check_pins} {
      lappend check_pins $pin
    } elseif {$type eq "rising_edge"} {
      lappend output_pins $pin
    }
  }
}
puts "tile_views.tcl: [llength $check_pins] inputs with checks, [llength $output_pins] clocked outputs"

proc worst_ends {args} {
  return [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
}

# Setup and hold margin of each input against the clock port, the larger over its endpoints
proc check_margins {pins} {
  set margins {}
  foreach pin $pins {
    set port [get_ports $pin]
    foreach transition {rise fall} {
      foreach {check delay} {setup max hold min} {
        foreach end [worst_ends -${transition}_from $port -path_delay $delay] {
          if {![$end is_check]} {
            continue
          }
          set arrival [sta::time_sta_ui [$end data_arrival_time]]
          set latency [sta::time_sta_ui [$end target_clk_delay]]
          set library_time [sta::time_sta_ui [$end margin]]
          if {$check eq "setup"} {
            set margin [expr {$arrival - $latency + $library_time}]
          } else {
            set margin [expr {$latency - $arrival + $library_time}]
          }
          if {![dict exists $margins $pin $check $transition]
              || $margin > [dict get $margins $pin $check $transition]} {
            dict set margins $pin $check $transition $margin
          }
        }
      }
    }
  }
  return $margins
}

# Late and early clock-to-output delay and transition at each output
proc output_delays {pins} {
  set delays {}
  foreach pin $pins {
    set port [get_ports $pin]
    foreach transition {rise fall} {
      foreach delay {max min} {
        set end [lindex [worst_ends -${transition}_to $port -path_delay $delay] 0]
        if {$end eq ""} {
          error "tile_views.tcl: no $delay path to $pin"
        }
        dict set delays $pin $delay $transition [sta::time_sta_ui [$end data_arrival_time]]
        dict set delays $pin ${delay}_slew $transition [get_property $port slew_${delay}_$transition]
      }
    }
  }
  return $delays
}

# Measure the checks with the derates of the constraints, since the top derates cell and net delays
# alone and never a check arc. Sweep the data transition and then the clock transition, whose
# effects add up because the data and clock paths of a check are apart.
set_input_delay 0.0 -clock clk_core $data_inputs
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]
set clock_port [get_ports clk_core]
set_input_transition $reference_slew $clock_port
foreach slew $slews {
  set_input_transition $slew $data_inputs
  dict set data_margins $slew [check_margins $check_pins]
  puts "tile_views.tcl: checks at data transition $slew"
}
set_input_transition $reference_slew $data_inputs
foreach slew $slews {
  set_input_transition $slew $clock_port
  dict set clock_margins $slew [check_margins $check_pins]
  puts "tile_views.tcl: checks at clock transition $slew"
}

# Measure clock-to-output over the clock transition with the outputs unloaded. Leave out the derates,
# since the top applies them to these arcs.
unset_input_delay -clock clk_core $data_inputs
unset_timing_derate
set outputs [all_outputs]
set_load 0.0 $outputs
foreach slew $slews {
  set_input_transition $slew $clock_port
  dict set clock_delays $slew [output_delays $output_pins]
  puts "tile_views.tcl: clock-to-output at clock transition $slew"
}

# Take the output nets from the extracted parasitics. OpenSTA ignores a set_load on a port with
# parasitics unless it exceeds their capacitance, and then drops the wire, so each load is added at
# the port node of these nets instead and read back over the original.
set handle [open $views_dir/dbc_tile_$suffix.spef]
set spef [read $handle]
close $handle
regexp {\*C_UNIT (\S+) (\S+)} $spef -> unit_size unit_name
set unit_femtofarads [expr {$unit_size * [dict get {PF 1000.0 FF 1.0} [string toupper $unit_name]]}]
set spef_head [string range $spef 0 [expr {[string first "\n*D_NET" $spef] - 1}]]
set output_nets {}
foreach pin $output_pins {
  set name_end [string first " $pin\n" $spef_head]
  if {$name_end < 0} {
    error "tile_views.tcl: no net named $pin in the extracted SPEF"
  }
  set net_id [string range $spef_head [expr {[string last "\n*" $spef_head $name_end] + 1}] [expr {$name_end - 1}]]
  set net_start [expr {[string first "\n*D_NET $net_id " $spef] + 1}]
  set net_end [expr {[string first "\n*END" $spef $net_start] + 4}]
  dict set output_nets $pin [string range $spef $net_start $net_end]
}
unset spef

proc load_outputs {load} {
  global views_dir suffix spef_head output_nets unit_femtofarads
  set load_file $views_dir/dbc_tile_${suffix}_load.spef
  set handle [open $load_file w]
  puts $handle $spef_head
  set extra [format %.6e [expr {$load / $unit_femtofarads}]]
  dict for {pin text} $output_nets {
    set index [expr {[string first "\n*CAP\n" $text] + 6}]
    puts $handle "[string range $text 0 [expr {$index - 1}]]999999 $pin $extra\n[string range $text $index end]\n"
  }
  close $handle
  read_spef $load_file
  file delete $load_file
}

# Measure clock-to-output over the load at the reference clock transition
set_input_transition $reference_slew $clock_port
foreach load $loads {
  load_outputs $load
  dict set load_delays $load [output_delays $output_pins]
  puts "tile_views.tcl: clock-to-output at load $load"
}
load_outputs 0

proc table_lines {name template axes rows} {
  set lines [list "        $name\($template\) \{"]
  set axis_number 0
  foreach axis $axes {
    incr axis_number
    lappend lines "          index_$axis_number\(\"[join $axis ", "]\");"
  }
  set quoted {}
  foreach row $rows {
    set cells {}
    foreach value $row {
      lappend cells [format %.5f $value]
    }
    lappend quoted "\"[join $cells ", "]\""
  }
  lappend lines "          values([join $quoted ", \\\n                 "]);" "        \}"
  return $lines
}

# Check arc over clock transition (rows) and data transition (columns)
proc check_group {pin check} {
  global slews reference_slew data_margins clock_margins
  set lines [list "      timing() \{" "        related_pin : \"clk_core\";" "        timing_type : ${check}_rising;"]
  foreach transition {rise fall} {
    if {![dict exists $data_margins $reference_slew $pin $check $transition]} {
      continue
    }
    set reference [dict get $data_margins $reference_slew $pin $check $transition]
    set rows {}
    foreach clock_slew $slews {
      set row {}
      foreach data_slew $slews {
        lappend row [expr {[dict get $clock_margins $clock_slew $pin $check $transition]
                           + [dict get $data_margins $data_slew $pin $check $transition] - $reference}]
      }
      lappend rows $row
    }
    lappend lines {*}[table_lines ${transition}_constraint check_template [list $slews $slews] $rows]
  }
  if {[llength $lines] == 3} {
    error "tile_views.tcl: no $check path found from $pin"
  }
  lappend lines "      \}"
  return $lines
}

# Clock-to-output arc over clock transition (rows) and total load (columns), the pin's own
# capacitance included as the top counts it. The early arc carries an SDF condition because OpenSTA
# merges two arcs that differ in their tables alone.
proc output_group {pin delay} {
  global slews reference_slew loads clock_delays load_delays pin_capacitance
  set lines [list "      timing() \{" "        related_pin : \"clk_core\";" "        timing_type : rising_edge;"]
  if {$delay eq "min"} {
    lappend lines "        sdf_cond : \"early\";"
  }
  set totals {}
  foreach load $loads {
    lappend totals [format %.4f [expr {[dict get $pin_capacitance $pin] + $load}]]
  }
  foreach transition {rise fall} {
    set unloaded [dict get $load_delays 0 $pin $delay $transition]
    set rows {}
    foreach slew $slews {
      set row {}
      foreach load $loads {
        lappend row [expr {[dict get $clock_delays $slew $pin $delay $transition]
                           + [dict get $load_delays $load $pin $delay $transition] - $unloaded}]
      }
      lappend rows $row
    }
    lappend lines {*}[table_lines cell_$transition output_template [list $slews $totals] $rows]
    set row {}
    foreach load $loads {
      lappend row [dict get $load_delays $load $pin ${delay}_slew $transition]
    }
    lappend lines {*}[table_lines ${transition}_transition output_slew_template [list $totals] [list $row]]
  }
  lappend lines "      \}"
  return $lines
}

# Rewrite the model with the new checks and clock-to-output arcs
set lines {}
set pin ""
set group {}
foreach line $base_lines {
  if {[llength $group]} {
    lappend group $line
    if {$line ne "      \}"} {
      continue
    }
    set type ""
    regexp {timing_type : (\w+);} [join $group \n] -> type
    if {$type in {setup_rising hold_rising}} {
      lappend lines {*}[check_group $pin [string range $type 0 end-7]]
    } elseif {$type eq "rising_edge"} {
      lappend lines {*}[output_group $pin max] {*}[output_group $pin min]
    } else {
      lappend lines {*}$group
    }
    set group {}
    continue
  }
  if {$line eq "      timing() \{"} {
    set group [list $line]
    continue
  }
  regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin
  if {[string match {  cell (*} $line]} {
    lappend lines "  lu_table_template(check_template) \{" \
      "    variable_1 : related_pin_transition;" "    variable_2 : constrained_pin_transition;" \
      "    index_1(\"[join $slews ", "]\");" "    index_2(\"[join $slews ", "]\");" "  \}" \
      "  lu_table_template(output_template) \{" \
      "    variable_1 : input_net_transition;" "    variable_2 : total_output_net_capacitance;" \
      "    index_1(\"[join $slews ", "]\");" "    index_2(\"[join $loads ", "]\");" "  \}" \
      "  lu_table_template(output_slew_template) \{" \
      "    variable_1 : total_output_net_capacitance;" "    index_1(\"[join $loads ", "]\");" "  \}"
  }
  lappend lines $line
}
if {[llength $group]} {
  error "tile_views.tcl: unterminated timing group in $base_file"
}
set library_file $views_dir/dbc_tile_$suffix.lib
set handle [open $library_file w]
puts -nonewline $handle [join $lines \n]
close $handle
file delete $base_file
puts "tile_views.tcl: wrote $library_file"

# Write the LEF once, from the slow session, and let the top mirror the tile about either axis
if {$corner eq "slow"} {
  set lef_file $views_dir/dbc_tile.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set handle [open $lef_file]
  set text [read $handle]
  close $handle
  if {![regsub {(\n\s*CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
    error "tile_views.tcl: no CLASS BLOCK line in $lef_file"
  }
  set handle [open $lef_file w]
  puts -nonewline $handle $text
  close $handle
  puts "tile_views.tcl: wrote $lef_file"
}
