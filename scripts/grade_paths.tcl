# Failing setup paths of a layout at a speed grade's clocks, by class
# A class is the pair of the start and end registers' places (unit and register, lane numbers
# and bit indices dropped). For each it prints the endpoints that miss, the worst slack and the
# longest chain of cells among them.
# inputs: PATHS_SDC (the grade's constraints), PATHS_OUT, and either a routed layout as
# PATHS_NETLIST with PATHS_SPEF (in the timer) or a placed database as PATHS_DB, whose wires are
# estimated from placement (in the layout tool)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set layout [expr {[info exists ::env(PATHS_DB)] ? {PATHS_DB} : {PATHS_NETLIST PATHS_SPEF}}]
foreach name [concat $layout PATHS_SDC PATHS_OUT] {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach file [concat [lmap name $layout {set ::env($name)}] $::env(PATHS_SDC)] {
  if {![file readable $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] {
      read_liberty $file
    }
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(PATHS_DB)]} {
  read_db $::env(PATHS_DB)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
} else {
  read_verilog $::env(PATHS_NETLIST)
  link_design terrapin_cfr
  read_spef $::env(PATHS_SPEF)
}
set ::clock_tree_built [expr {[info exists ::env(PATHS_TREE_BUILT)] ? $::env(PATHS_TREE_BUILT) : 1}]
foreach sdc $::env(PATHS_SDC) { read_sdc $sdc }
if {[info exists ::env(PATHS_DB)]} {
  estimate_parasitics -placement
}

proc place_of {pin} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    regsub {\[[0-9]+\]$} $name {} name
    return "port $name"
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub -all {u_lane[0-9]} $name {u_laneN} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub -all {_[0-9]+_?$} $name {} name
  regsub -all {[0-9]+$} $name {} name
  return $name
}

set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0]
set classes [dict create]
foreach path $ends {
  set start [place_of [get_property $path startpoint]]
  set end [place_of [get_property $path endpoint]]
  set slack [get_property $path slack]
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} { incr depth }
  }
  set key "$start -> $end"
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 0.0 0]
  }
  lassign [dict get $classes $key] count worst longest
  incr count
  if {$slack < $worst} { set worst $slack }
  if {$depth > $longest} { set longest $depth }
  dict set classes $key [list $count $worst $longest]
}
set out [open $::env(PATHS_OUT) w]
puts $out [format "%-8s %9s %6s  %s" endpoints worst_ps depth class]
set rows {}
dict for {key figures} $classes { lappend rows [list $key {*}$figures] }
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count worst longest
  puts $out [format "%-8d %9.1f %6d  %s" $count $worst $longest $key]
}
close $out
puts "failing endpoints [llength $ends] in [dict size $classes] classes"
