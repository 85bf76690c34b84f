source [file join [file dirname [info script]] corners.tcl]

# A change in metal only: the start's final database takes the changed netlist, and every cell
# that the netlist adds is replaced by an unused spare of the same function and drive, so that
# no cell of the start is added, moved, resized or removed.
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
read_sdc $sdc_file

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
set block [ord::get_db_block]

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}
set start_places [cell_places]

# netlist
global_route -start_incremental
set changed_nets [take_netlist $eco_netlist]
puts "eco: $changed_nets nets changed"

# spares by function and drive, threshold voltage apart
proc sized {master_name} {
  return [lindex [split $master_name _] 0]
}
set free_spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ${spare_prefix}_* $name] && ![string match *_tie $name]} {
    dict lappend free_spares [sized [[$inst getMaster] getName]] $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

# each new cell onto the nearest free spare of its kind
set mapped {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    continue
  }
  set kind [sized [[$inst getMaster] getName]]
  if {![dict exists $free_spares $kind] || [llength [dict get $free_spares $kind]] == 0} {
    error "no free spare for [$inst getName] ([[$inst getMaster] getName])"
  }
  lassign [centre $inst] x y
  set best ""
  foreach spare [dict get $free_spares $kind] {
    lassign [centre $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $spare]
    }
  }
  set spare [lindex $best 1]
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $spare]
  lappend mapped [list [$inst getName] [$spare getName] [[$inst getMaster] getName] [[$spare getMaster] getName]]

  if {[$inst findITerm CLK] ne "NULL"} {
    # The spare flop keeps its place in its scan chain. The new flop's functional loads move to
    # the spare's output, and the flop that the netlist scanned behind the new one takes its
    # scan input from the new flop's own scan input again.
    set chain_in [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    set spare_output [[$spare findITerm QN] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      if {[[$load getMTerm] getName] eq "SI"} {
        reconnect $load $chain_in
      } else {
        reconnect $load $spare_output
      }
    }
    reconnect [$spare findITerm D] [[$inst findITerm D] getNet]
    reconnect [$spare findITerm CLK] [[$inst findITerm CLK] getNet]
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        reconnect [$spare findITerm [[$iterm getMTerm] getName]] [$iterm getNet]
      }
    }
  }
  odb::dbInst_destroy $inst
}
puts "eco: [llength $mapped] new cells made from spares"

global_route -end_incremental -congestion_report_file $results_dir/eco_congestion.rpt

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
set changed {}
dict for {name place} $final_places {
  if {![dict exists $start_places $name] || [dict get $start_places $name] ne $place} {
    lappend changed $name
  }
}
dict for {name place} $start_places {
  if {![dict exists $final_places $name]} {
    lappend changed $name
  }
}
set channel [open $results_dir/eco_spares.txt w]
foreach entry $mapped {
  puts $channel [join $entry " "]
}
close $channel

file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $final_dir/$design.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/eco_route.spef
read_spef $results_dir/eco_route.spef
report_stage eco_route [dict create drc_markers $markers spares_used [llength $mapped] \
  base_cells_changed [llength $changed]]
