source [file join [file dirname [info script]] common.tcl]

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
read_constraints

# The clock ports' driving cell would be counted into every arc of the model, so the clocks
# are driven ideally here.
set_drive 0 [get_ports $clock_names]

write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib

if {$corner eq "typical"} {
  write_abstract_lef $views_dir/$design.lef
}
