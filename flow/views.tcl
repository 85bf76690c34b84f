source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] view_inputs.tcl]

# one corner a session, so that each timing view carries only its own corner's delays
set corner $::env(VIEW_CORNER)
set corner_code [dict get {slow SS typical TT fast FF} $corner]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set database [expr {[info exists ::env(VIEW_DATABASE)] ? $::env(VIEW_DATABASE) : "$final_dir/$design.odb"}]
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$results_dir/10_route.spef"}]
file mkdir $views_dir

foreach file [concat $slow_libs $repair_libs] {
  read_liberty [string map [list _SS_ _${corner_code}_] $file]
}
foreach file $macro_libs {
  read_liberty $file
}
read_db $database
read_spef $spef

# The model's session reads the constraints without their driving cells (view_inputs.tcl), and
# stops unless every input port is then driven ideally. set_drive does not take the place of a
# driving cell in the timer, so the cells are left out of the constraints themselves.
set view_sdc $views_dir/logs/view_constraints_$corner.sdc
file mkdir [file dirname $view_sdc]
set removed [write_view_constraints $sdc_file $view_sdc]
puts "timing model: $removed set_driving_cell commands left out of $sdc_file"
set sdc_file $view_sdc
# The clocks are propagated through the final tree, so that the model carries its latency.
set ::clock_tree_built 1
read_constraints
if {![check_ideal_inputs] || ![check_propagated_clocks]} {
  exit 1
}

write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib

if {$corner eq "typical"} {
  write_abstract_lef $views_dir/$design.lef
}
