source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_libraries
read_verilog $netlist
link_design $design

# core size from cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]

# Rows come in whole multiples of the lane count so every lane band is the same number of rows.
# A speed grade that takes the base's outline names its core in sites and rows instead.
if {[info exists core_grid]} {
  lassign $core_grid sites rows
} else {
  set core_width [expr {sqrt($core_area / $aspect_ratio)}]
  set sites [expr {round($core_width / $site_width)}]
  set rows [expr {$lane_count * round($aspect_ratio * $core_width / $row_height / $lane_count)}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, %d rows, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# routing tracks
foreach {layer track} $track_layers {
  lassign $track x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# M2 runs six tracks inside each row, clear of the rails on the row edges.
lassign $m2_x_track x_offset x_pitch
foreach y_offset $m2_row_offsets {
  make_tracks M2 -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $row_height
}

save_stage 1_floorplan
