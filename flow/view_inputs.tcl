# Constraints of a timing model's session.
#
# A timing model is written without the block's driving cells: a driving cell on a port is
# counted into every arc of the model that starts there (on a clock port, into every setup, hold
# and clock-to-output arc), and the top level drives the block's pins with its own cells.

# Copies the constraints without their set_driving_cell commands and returns how many it left out.
# A command continued over several lines is left out whole.
proc write_view_constraints {sdc_in sdc_out} {
  set channel [open $sdc_in r]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set removed 0
  set skipping 0
  foreach line $lines {
    if {$skipping || [regexp {^\s*set_driving_cell\M} $line]} {
      if {!$skipping} {
        incr removed
      }
      set skipping [regexp {\\\s*$} $line]
      continue
    }
    lappend kept $line
  }
  set channel [open $sdc_out w]
  puts $channel "# written from $sdc_in without its set_driving_cell commands, for a timing model"
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  return $removed
}

# Fails, with one line for each port, where an input port has a transition of its own, as a
# driving cell or an input transition gives it.
proc check_ideal_inputs {} {
  set driven {}
  set count 0
  foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    incr count
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      set value [get_property $port $property]
      if {![string is double -strict $value]} {
        lappend driven "[get_full_name $port] $property unreadable ($value)"
        break
      }
      if {$value != 0.0} {
        lappend driven "[get_full_name $port] $property $value"
        break
      }
    }
  }
  if {$count == 0} {
    puts "FAIL timing model: the block has no input port"
    return 0
  }
  foreach line $driven {
    puts "FAIL timing model: input driven: $line"
  }
  if {[llength $driven] > 0} {
    return 0
  }
  puts "timing model: $count input ports driven ideally"
  return 1
}

# Fails unless every clock is propagated, so that the model carries the clock tree's latency.
proc check_propagated_clocks {} {
  set clocks [all_clocks]
  if {[llength $clocks] == 0} {
    puts "FAIL timing model: no clock"
    return 0
  }
  set ideal {}
  foreach clock $clocks {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
      lappend ideal [get_name $clock]
    }
  }
  if {[llength $ideal] > 0} {
    puts "FAIL timing model: ideal clocks: [join $ideal {, }]"
    return 0
  }
  puts "timing model: [llength $clocks] clocks propagated"
  return 1
}
