source [file join [file dirname [info script]] corners.tcl]

# The start is a final database, of the base or of an earlier revision, and the netlist is the
# start's final netlist with the changed cones copied in (scripts/eco_cones.py).
set start_db $::env(ECO_START)
set eco_netlist $::env(ECO_NETLIST)

define_corners slow fast
foreach file [concat $slow_libs $repair_libs $macro_libs] {
  read_liberty -corner slow $file
}
foreach file [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $file
}
read_db $start_db
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set ::clock_tree_built 1

# The forward loop's reserve in the base's margins is what change A spends, so an ECO is timed
# on the functional constraints alone.
read_sdc $sdc_file

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
set block [ord::get_db_block]

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getPlacementStatus]]
  }
  return $places
}
set start_places [cell_places]

# netlist
# Fill goes first, so that new cells find free sites, and comes back before detailed routing.
remove_fillers
global_route -start_incremental
set changed_nets [take_netlist $eco_netlist]
puts "eco: $changed_nets nets changed"

# new cells
# Every cell of the start is held while the new cells are legalized next to their connections.
proc hold_start_cells {places} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_start_cells {places} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]} {
      $inst setPlacementStatus [lindex [dict get $places $name] 3]
    }
  }
}

hold_start_cells $start_places
detailed_placement -max_displacement $max_displacement
release_start_cells $start_places
global_route -end_incremental -congestion_report_file $results_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_stage eco_placed

# repair
# Repair buffers and resized cells count against the ECO's cell limit, so only the paths that
# the change has broken are repaired, with the base's margins at global route, and the clock
# tree is left as it is.
global_route -start_incremental
repair_timing -setup -setup_margin $route_repair_setup_margin {*}[tool_options eco_repair_setup]
repair_timing -hold -hold_margin $route_repair_hold_margin {*}[tool_options eco_repair_hold]
hold_start_cells $start_places
detailed_placement -max_displacement $max_displacement
release_start_cells $start_places
global_route -end_incremental -congestion_report_file $results_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_stage eco_repaired

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $results_dir/eco_placement_faults.rpt

# detailed routing of the touched nets
set drc_report $results_dir/eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -verbose 1

set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $channel]]]
  close $channel
}

# changes against the start
set final_places [cell_places]
set added {}
set resized {}
set moved {}
set removed {}
dict for {name place} $final_places {
  if {![dict exists $start_places $name]} {
    lappend added $name
    continue
  }
  set before [dict get $start_places $name]
  if {[lindex $before 0] ne [lindex $place 0]} {
    lappend resized $name
  }
  if {[lrange $before 1 2] ne [lrange $place 1 2]} {
    lappend moved $name
  }
}
dict for {name place} $start_places {
  if {![dict exists $final_places $name]} {
    lappend removed $name
  }
}
set channel [open $results_dir/eco_changes.txt w]
foreach kind {added resized moved removed} {
  foreach name [set $kind] {
    set place [expr {$kind eq "removed" ? [dict get $start_places $name] : [dict get $final_places $name]}]
    puts $channel "$kind $name [lrange $place 0 2]"
  }
}
close $channel

file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $final_dir/$design.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/eco_route.spef
read_spef $results_dir/eco_route.spef
report_stage eco_route [dict create drc_markers $markers cells_added [llength $added] \
  cells_resized [llength $resized] cells_moved [llength $moved] cells_removed [llength $removed]]
