source [file join [file dirname [info script]] common.tcl]
open_stage 6_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_count [llength $rows]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]

# Spares are placed after the first global placement, where the cells of each unit have their
# places, and before the scan chains are stitched, so that the spare flops join the chains of
# their band. They are fixed in free sites, and the legalizer moves the movable cells off them.

# sites taken, row by row: fixed cells, macros and every keep-out
set taken {}
proc take {x0 y0 x1 y1} {
  global taken core_y0 row_height row_count
  set first [expr {max(0, ($y0 - $core_y0) / $row_height)}]
  set last [expr {min($row_count - 1, ($y1 - $core_y0 - 1) / $row_height)}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend taken $row [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# row segments by row index, since the rows stop at macros and keep-outs
set segments {}
foreach row $rows {
  set box [$row getBBox]
  dict lappend segments [expr {([$box yMin] - $core_y0) / $row_height}] \
    [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc segment_of {row x width} {
  global segments
  if {[dict exists $segments $row]} {
    foreach segment [dict get $segments $row] {
      lassign $segment low high orient
      if {$x >= $low && $x + $width <= $high} {
        return $segment
      }
    }
  }
  return ""
}

proc free {row x width} {
  global taken
  if {[segment_of $row $x $width] eq ""} {
    return 0
  }
  if {[dict exists $taken $row]} {
    foreach span [dict get $taken $row] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        return 0
      }
    }
  }
  return 1
}

# the free site nearest a point, searched row by row outwards
proc place_near {inst x y} {
  global core_x0 core_y0 site_width row_height row_count
  set width [[$inst getMaster] getWidth]
  set target_row [expr {max(0, min($row_count - 1, ($y - $core_y0) / $row_height))}]
  set target_site [expr {($x - $core_x0 - $width / 2) / $site_width}]
  set best ""
  for {set step 0} {$step < $row_count} {incr step} {
    if {$best ne "" && $step * $row_height > [lindex $best 0]} {
      break
    }
    foreach row [lsort -unique [list [expr {$target_row - $step}] [expr {$target_row + $step}]]] {
      if {$row < 0 || $row >= $row_count} {
        continue
      }
      for {set shift 0} {$shift < 2000} {incr shift} {
        set found ""
        foreach site [list [expr {$target_site - $shift}] [expr {$target_site + $shift}]] {
          set site_x [expr {$core_x0 + $site * $site_width}]
          if {[free $row $site_x $width]} {
            set found $site_x
            break
          }
        }
        if {$found ne ""} {
          set cost [expr {$shift * $site_width + $step * $row_height}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $found]
          }
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName]"
  }
  lassign $best cost row site_x
  set row_y [expr {$core_y0 + $row * $row_height}]
  $inst setOrient [lindex [segment_of $row $site_x $width] 2]
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus FIRM
  take $site_x $row_y [expr {$site_x + $width}] [expr {$row_y + $row_height}]
}

# A spare flop takes the clock of the nearest flop that is clocked from a port through no gate
# but the lane gates. Behind a narrower gate an unused spare would hold a state that depends on
# that gate's enable, which the equivalence proof cannot decide.
proc broad_clock {net} {
  global spare_clock_gates
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set allowed 0
    foreach pattern $spare_clock_gates {
      if {[string match $pattern [$driver getName]]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      return 0
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return 0
}

lassign $scan_twins plain_prefix scan_prefix
set clocked {}
set broad {}
foreach inst [$block getInsts] {
  if {[string match $scan_prefix* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $broad $net]} {
      dict set broad $net [broad_clock $net]
    }
    if {![dict get $broad $net]} {
      continue
    }
    set box [$inst getBBox]
    lappend clocked [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [[$inst findITerm CLK] getNet]]
  }
}

proc nearest_clock {x y} {
  set best ""
  foreach flop $::clocked {
    lassign $flop flop_x flop_y net
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

set enable_net [$block findNet $scan_enable]
set spare_count 0
set tie_count 0

# One tie cell holds the inputs of each group. A spare flop has its data input tied, takes the
# clock of the nearest flop and its scan enable, and the stitching puts it into a chain.
proc add_group {name x y masters} {
  global block db enable_net spare_prefix spare_tie spare_count tie_count
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${spare_prefix}_${name}_tie]
  place_near $tie $x $y
  set tie_net [odb::dbNet_create $block ${spare_prefix}_${name}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  incr tie_count

  set index 0
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master ${spare_prefix}_${name}_$index]
    place_near $inst $x $y
    if {[$inst findITerm CLK] ne "NULL"} {
      set box [$inst getBBox]
      [$inst findITerm CLK] connect [nearest_clock [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
      [$inst findITerm D] connect $tie_net
      set held [$enable_net isDoNotTouch]
      $enable_net setDoNotTouch 0
      [$inst findITerm SE] connect $enable_net
      $enable_net setDoNotTouch $held
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
    incr index
    incr spare_count
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
}

# each lane's set beside its envelope path, in groups of at most spare_tie_fanout cells
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set pattern [format $spare_lane_path $lane]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cells match $pattern"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set masters {}
  foreach {master_name number} $spare_lane_cells {
    lappend masters {*}[lrepeat $number $master_name]
  }
  set group 0
  for {set first 0} {$first < [llength $masters]} {incr first $spare_tie_fanout} {
    add_group lane${lane}_$group $x $y [lrange $masters $first [expr {$first + $spare_tie_fanout - 1}]]
    incr group
  }
  puts [format "spares of lane %d: %d cells around %.1f %.1f um, the centre of %d cells of %s" \
    $lane [llength $masters] [expr {double($x) / [$block getDbUnitsPerMicron]}] \
    [expr {double($y) / [$block getDbUnitsPerMicron]}] $count $pattern]
}

# The general mix has one group in each tile of a grid over the core, at the middle of the
# tile's free sites, so that a tile partly over a macro keeps its group in its own rows instead
# of at the macro's edge.
lassign $spare_grid columns tile_rows
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]
set sample_step [expr {20 * $site_width}]
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {$core_x0 + $column * $tile_width}]
    set bottom [expr {$core_y0 + $row * $tile_height}]
    set sum_x 0
    set sum_y 0
    set count 0
    for {set site_row [expr {int(ceil(($bottom - $core_y0) / $row_height))}]} \
        {$core_y0 + $site_row * $row_height < $bottom + $tile_height} {incr site_row} {
      for {set x [expr {$core_x0 + int(ceil(($left - $core_x0) / $sample_step)) * $sample_step}]} \
          {$x < $left + $tile_width} {incr x $sample_step} {
        if {[free $site_row $x $site_width]} {
          incr sum_x $x
          incr sum_y [expr {$core_y0 + $site_row * $row_height}]
          incr count
        }
      }
    }
    if {$count == 0} {
      error "tile $row $column has no free site"
    }
    add_group tile_${row}_$column [expr {$sum_x / $count}] [expr {$sum_y / $count}] $spare_mix
  }
}
puts "spares: $spare_count cells and $tie_count tie cells"

save_stage 6_global_place
