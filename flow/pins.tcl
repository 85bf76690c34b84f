source [file join [file dirname [info script]] common.tcl]
open_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set band_height [expr {double([$core dy]) / $dbu / $lane_count}]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# A grade in the base's outline takes every signal pin of the base's final layout, on the same
# layer and in the same place, so that it drops into the base's place at the top level.
if {[info exists pin_source]} {
  set channel [open $pin_source]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> source_dbu]} {
    error "$pin_source has no distance units"
  }
  set pins_text [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set pin_pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  set placed {}
  foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pin_pattern $pins_text] {
    set centre [list [expr {($x + ($x1 + $x2) / 2.0) / $source_dbu}] [expr {($y + ($y1 + $y2) / 2.0) / $source_dbu}]]
    set size [list [expr {double($x2 - $x1) / $source_dbu}] [expr {double($y2 - $y1) / $source_dbu}]]
    place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
    lappend placed $name
  }
  set signal_ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      lappend signal_ports [$bterm getName]
    }
  }
  if {[lsort $placed] ne [lsort $signal_ports]} {
    error "$pin_source places [llength $placed] pins, the design has [llength $signal_ports] signal ports"
  }
  puts "pins: [llength $placed] placed as in $pin_source"
} else {
  # streams enter west and leave east, each lane inside its own band
  foreach {edge patterns} [list left $west_pins right $east_pins] {
    set bus_width {}
    foreach name [ports_matching $patterns] {
      regexp {^(\w+)\[(\d+)\]$} $name -> base bit
      dict incr bus_width $base
    }
    set lane_ports {}
    foreach name [ports_matching $patterns] {
      regexp {^(\w+)\[(\d+)\]$} $name -> base bit
      set lane [expr {$bit / ([dict get $bus_width $base] / $lane_count)}]
      dict lappend lane_ports $lane $name
    }
    dict for {lane names} $lane_ports {
      set low [expr {$core_y0 + $lane * $band_height + $pin_corner_avoidance}]
      set high [expr {$core_y0 + ($lane + 1) * $band_height - $pin_corner_avoidance}]
      set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $low $high]
    }
  }

  # clocks, resets and scan on the south edge, clocks in the middle
  set clock_ports [ports_matching $clock_pins]
  set_io_pin_constraint -pin_names $clock_ports \
    -region [format "bottom:%.3f-%.3f" [expr {0.4 * $die_width}] [expr {0.6 * $die_width}]]
  set test_ports [ports_matching $test_pins]
  set_io_pin_constraint -pin_names $test_ports -region bottom:*

  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance $pin_corner_avoidance
}

save_stage 3_pins
