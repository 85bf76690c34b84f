source [file join [file dirname [info script]] .. flow corners.tcl]

set layout_odb [file normalize $::env(LAYOUT_ODB)]
set out_dir [file normalize $::env(DEMAND_DIR)]
file mkdir $out_dir
set window_depth [expr {[info exists ::env(DEMAND_WINDOW)] ? $::env(DEMAND_WINDOW) : 10.0}]
set route_layers {M2 M3 M4 M5 M6 M7}

# stage database with both corners, as the routing stage opens it
set results_dir [file dirname $layout_odb]
open_corners [file rootname [file tail $layout_odb]]
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# macro pin edges
# Same strips as the routing stage, so the M5 capacity at each pin edge is the one it routes with.
set pin_layer [$tech findLayer $macro_pin_layer]
set cover_layer [[$pin_layer getUpperLayer] getUpperLayer]
set pin_sides {}
set pin_reach {}
foreach macro [find_macros] {
  set master [$macro getMaster]
  set pin_edge ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $pin_layer} {
          set pin_edge [expr {$pin_edge eq "" ? [$box xMax] : max($pin_edge, [$box xMax])}]
        }
      }
    }
  }
  if {$pin_edge eq ""} {
    error "macro [$macro getName] has no signal pin on $macro_pin_layer"
  }
  set obstruction_edge ""
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $pin_layer} {
      set obstruction_edge [expr {$obstruction_edge eq "" ? [$box xMin] : min($obstruction_edge, [$box xMin])}]
    }
  }
  if {$obstruction_edge ne "" && $obstruction_edge > $pin_edge} {
    set strip [odb::Rect $pin_edge 0 $obstruction_edge [$master getHeight]]
    [$macro getTransform] apply $strip
    odb::dbObstruction_create $block $cover_layer [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]
  }

  # pin side, and how far the pins and their strip reach into the macro
  set reach [expr {$obstruction_edge ne "" && $obstruction_edge > $pin_edge ? $obstruction_edge : $pin_edge}]
  set probe [odb::Rect $reach 0 $reach [$master getHeight]]
  [$macro getTransform] apply $probe
  set bbox [$macro getBBox]
  dict set pin_sides $macro [expr {2 * [$probe xMin] < [$bbox xMin] + [$bbox xMax] ? "west" : "east"}]
  dict set pin_reach $macro [$probe xMin]
}

# blockages alone
# The gcell grid counts blockages and the layer adjustment as usage beside the wires. A first
# route of a single net leaves only those, and they are subtracted from the full route's usage.
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend nets [$net getName]
  }
}
set_nets_to_route [lindex $nets 0]
global_route -allow_congestion

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "global routing left no gcell grid in the database"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set column_count [expr {[llength $grid_x] - 1}]
set row_count [expr {[llength $grid_y] - 1}]
set layers [lmap name $route_layers {$tech findLayer $name}]
for {set column 0} {$column < $column_count} {incr column} {
  for {set row 0} {$row < $row_count} {incr row} {
    foreach name $route_layers layer $layers {
      set blocked($name,$column,$row) [$grid getUsage $layer $column $row]
    }
  }
}

# full route
# The list of nets to route only grows, so the rest are added to the first.
set_nets_to_route [lrange $nets 1 end]
global_route -congestion_report_file $out_dir/route_demand_congestion.rpt -allow_congestion -verbose

# free tracks and wire usage of every gcell edge
# The grid keeps one edge a layer and gcell, along the layer's direction. The last column of a
# horizontal layer and the last row of a vertical one have no edge and are left out.
foreach name $route_layers layer $layers {
  set direction($name) [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
}
for {set column 0} {$column < $column_count} {incr column} {
  for {set row 0} {$row < $row_count} {incr row} {
    foreach name $route_layers layer $layers {
      set capacity($name,$column,$row) 0
      set usage($name,$column,$row) 0
      if {$direction($name) eq "h" ? $column == $column_count - 1 : $row == $row_count - 1} {
        continue
      }
      set capacity($name,$column,$row) [expr {[$grid getCapacity $layer $column $row] - $blocked($name,$column,$row)}]
      set usage($name,$column,$row) [expr {[$grid getUsage $layer $column $row] - $blocked($name,$column,$row)}]
    }
  }
}

set wire_tracks 0
foreach key [array names usage] {
  set wire_tracks [expr {$wire_tracks + $usage($key)}]
}
if {$wire_tracks <= 0} {
  error "global routing left no wire usage in the gcell grid"
}

proc um {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

# gcells whose centre lies in a box, as column and row pairs
proc gcells_in {x_min y_min x_max y_max} {
  set cells {}
  for {set column 0} {$column < $::column_count} {incr column} {
    set x [expr {([lindex $::grid_x $column] + [lindex $::grid_x $column+1]) / 2.0}]
    if {$x < $x_min || $x > $x_max} {
      continue
    }
    for {set row 0} {$row < $::row_count} {incr row} {
      set y [expr {([lindex $::grid_y $row] + [lindex $::grid_y $row+1]) / 2.0}]
      if {$y >= $y_min && $y <= $y_max} {
        lappend cells [list $column $row]
      }
    }
  }
  return $cells
}

# capacity, usage, usage % and the fullest gcell's % for each layer
proc layer_demand {cells} {
  set lines {}
  foreach name $::route_layers {
    set total_capacity 0
    set total_usage 0
    set peak 0.0
    set overflow 0
    foreach cell $cells {
      lassign $cell column row
      set cap $::capacity($name,$column,$row)
      set use $::usage($name,$column,$row)
      set total_capacity [expr {$total_capacity + $cap}]
      set total_usage [expr {$total_usage + $use}]
      if {$cap > 0} {
        set peak [expr {max($peak, 100.0 * $use / $cap)}]
      } elseif {$use > 0} {
        set overflow 1
      }
    }
    set share [expr {$total_capacity > 0 ? 100.0 * $total_usage / $total_capacity : 0.0}]
    lappend lines [format "%-5s %10.0f %10.0f %8.2f %8s" $name $total_capacity $total_usage $share \
      [expr {$overflow ? "over" : [format %.1f $peak]}]]
  }
  return $lines
}

set gcell_width [um [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]]
set gcell_height [um [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]]
set report [open $out_dir/route_demand.rpt w]
puts $report "database $layout_odb"
puts $report "gcells $column_count x $row_count, $gcell_width x $gcell_height um"
puts $report "window: the macro's height, from $window_depth um outside its pin edge to the inner end of its pins and M5 strip, gcells by their centre"
puts $report "capacity in tracks left after blockages and adjustment, usage in wire tracks, peak in the fullest gcell"
set heading [format "%-5s %10s %10s %8s %8s" layer capacity usage usage% peak%]

# pin edge windows
set depth [ord::microns_to_dbu $window_depth]
foreach name [lsort [lmap macro [find_macros] {$macro getName}]] {
  set macro [$block findInst $name]
  set bbox [$macro getBBox]
  if {[dict get $pin_sides $macro] eq "west"} {
    set x_min [expr {[$bbox xMin] - $depth}]
    set x_max [dict get $pin_reach $macro]
  } else {
    set x_min [dict get $pin_reach $macro]
    set x_max [expr {[$bbox xMax] + $depth}]
  }
  set cells [gcells_in $x_min [$bbox yMin] $x_max [$bbox yMax]]
  if {[llength $cells] == 0} {
    error "no gcell in the pin edge window of [$macro getName]"
  }
  puts $report ""
  puts $report "macro [$macro getName] [[$macro getMaster] getName] [$macro getOrient]\
    pins [dict get $pin_sides $macro], window ([um $x_min], [um [$bbox yMin]]) ([um $x_max], [um [$bbox yMax]]) um,\
    [llength $cells] gcells"
  puts $report $heading
  puts $report [join [layer_demand $cells] \n]
}

# whole die
set cells [gcells_in [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts $report ""
puts $report "die ([um [$die xMin]], [um [$die yMin]]) ([um [$die xMax]], [um [$die yMax]]) um, [llength $cells] gcells"
puts $report $heading
puts $report [join [layer_demand $cells] \n]
close $report

# gcell map, usage and capacity summed by direction
set map [open $out_dir/route_demand_gcells.csv w]
puts $map "x0_um,y0_um,x1_um,y1_um,h_usage,h_capacity,v_usage,v_capacity"
for {set column 0} {$column < $column_count} {incr column} {
  for {set row 0} {$row < $row_count} {incr row} {
    array set sum {h_usage 0 h_capacity 0 v_usage 0 v_capacity 0}
    foreach name $route_layers {
      set side $direction($name)
      set sum(${side}_usage) [expr {$sum(${side}_usage) + $usage($name,$column,$row)}]
      set sum(${side}_capacity) [expr {$sum(${side}_capacity) + $capacity($name,$column,$row)}]
    }
    puts $map [join [list [um [lindex $grid_x $column]] [um [lindex $grid_y $row]] \
      [um [lindex $grid_x $column+1]] [um [lindex $grid_y $row+1]] \
      $sum(h_usage) $sum(h_capacity) $sum(v_usage) $sum(v_capacity)] ,]
  }
}
close $map
