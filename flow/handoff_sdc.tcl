source [file join [file dirname [info script]] common.tcl]

set database $::env(HANDOFF_DATABASE)
set spef $::env(HANDOFF_SPEF)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set output $::env(HANDOFF_SDC)

# both corners
# The port budgets count from the register nearest the mean clock arrival, and with both corners
# loaded that register is chosen to be near the mean at each of them.
define_corners slow fast
foreach file [concat $slow_libs $repair_libs $macro_libs] {
  read_liberty -corner slow $file
}
foreach file [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $file
}
read_db $database
read_spef $spef

# constraints after the clock tree, without the implementation margins
set ::clock_tree_built 1
read_sdc $mode_sdc
write_sdc -digits 6 $output

# The driving cell is written with the slow library's name, which no other corner has, so the
# name is taken out and the timer finds the cell in the corner's own library.
set channel [open $output]
set text [read $channel]
close $channel
set channel [open $output w]
puts -nonewline $channel [regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell }]
close $channel
