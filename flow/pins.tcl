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
} elseif {[info exists pin_scale_source]} {
  # A derivative in a smaller outline keeps the base's sides, layers, shapes and pin order. Each
  # pin keeps its share of its edge (of the core's on the west and east, where the lane bands
  # are, and of the die's on the south), on the nearest free track of its layer, no closer to the
  # pin before it than the base's closest pair.
  set channel [open $pin_scale_source]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> source_dbu]} {
    error "$pin_scale_source has no distance units"
  }
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1
  set source_die [lmap value [list $die_x0 $die_y0 $die_x1 $die_y1] {expr {double($value) / $source_dbu}}]
  set pins_text [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set pin_pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}

  set margin_x [expr {$core_margin_sites * double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
  set margin_y [expr {$core_margin_rows * double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  set die [$block getDieArea]
  set die_x1 [expr {double([$die xMax]) / $dbu}]
  set die_y1 [expr {double([$die yMax]) / $dbu}]

  # each pin's edge and its place along that edge as a share of the source's core
  set edge_pins {}
  foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pin_pattern $pins_text] {
    set centre_x [expr {($x + ($x1 + $x2) / 2.0) / $source_dbu}]
    set centre_y [expr {($y + ($y1 + $y2) / 2.0) / $source_dbu}]
    set size [list [expr {double($x2 - $x1) / $source_dbu}] [expr {double($y2 - $y1) / $source_dbu}]]
    lassign $source_die source_x0 source_y0 source_x1 source_y1
    set distances [dict create west [expr {$centre_x - $source_x0}] east [expr {$source_x1 - $centre_x}] \
      south [expr {$centre_y - $source_y0}] north [expr {$source_y1 - $centre_y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    if {$edge eq "north"} {
      error "$name of $pin_scale_source is on the north edge, which the derivative leaves empty"
    }
    if {$edge eq "south"} {
      set share [expr {($centre_x - $source_x0) / ($source_x1 - $source_x0)}]
      set depth [expr {$centre_y - $source_y0}]
    } else {
      set share [expr {($centre_y - $source_y0 - $margin_y) / ($source_y1 - $source_y0 - 2 * $margin_y)}]
      set depth [expr {$edge eq "west" ? $centre_x - $source_x0 : $source_x1 - $centre_x}]
    }
    dict lappend edge_pins $edge [list $share $name $layer $size $depth]
  }

  set placed {}
  dict for {edge pins} $edge_pins {
    set pins [lsort -real -index 0 $pins]
    set layer [lindex $pins 0 2]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge eq "south"} {
      lassign [$grid getGridPatternX 0] origin count step
      set edge_length $die_x1
      set edge_start 0.0
    } else {
      lassign [$grid getGridPatternY 0] origin count step
      set edge_length [expr {$die_y1 - 2 * $margin_y}]
      set edge_start $margin_y
    }

    # the base's closest pair is two tracks apart
    set gap_tracks 2
    set last ""
    set track_positions {}
    foreach pin $pins {
      lassign $pin share name pin_layer size depth
      if {$pin_layer ne $layer} {
        error "$name is on $pin_layer, the other pins of the $edge edge on $layer"
      }
      set target [expr {round(($edge_start + $share * $edge_length) * $dbu)}]
      set track [expr {round(double($target - $origin) / $step)}]
      if {$last ne "" && $track < $last + $gap_tracks} {
        set track [expr {$last + $gap_tracks}]
      }
      lappend track_positions $track
      set last $track
    }
    set end_track [expr {int(floor(($edge_start + $edge_length) * $dbu - $origin) / $step)}]
    if {$last > $end_track} {
      error "the $edge pins run [expr {$last - $end_track}] tracks past the core's end"
    }

    foreach pin $pins track $track_positions {
      lassign $pin share name pin_layer size depth
      set along [expr {double($origin + $track * $step) / $dbu}]
      switch $edge {
        west {set location [list $depth $along]}
        east {set location [list [expr {$die_x1 - $depth}] $along]}
        south {set location [list $along $depth]}
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size
      lappend placed $name
    }
    puts "pins: [llength $pins] on the $edge edge on $layer"
  }
  set signal_ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      lappend signal_ports [$bterm getName]
    }
  }
  if {[lsort $placed] ne [lsort $signal_ports]} {
    error "$pin_scale_source places [llength $placed] pins, the design has [llength $signal_ports] signal ports"
  }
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
