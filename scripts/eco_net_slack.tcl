set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(NET_CORNER)
foreach file [list $::env(NET_LIST) $::env(NET_NETLIST) $::env(NET_SPEF) $::env(NET_SDC)] {
  if {![file readable $file]} {
    puts "FAIL missing input $file"
    flush stdout
    exit 1
  }
}

foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    # the kit holds a later FF release of some groups beside the one that the flow reads
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(NET_NETLIST)
link_design terrapin_cfr
read_spef $::env(NET_SPEF)
read_sdc $::env(NET_SDC)

# setup at SS and hold at FF through each net that the change wired, longest first
set side [expr {$corner eq "SS" ? "max" : "min"}]
set channel [open $::env(NET_LIST)]
set count 0
foreach line [split [read $channel] \n] {
  lassign $line net wire
  if {$net eq ""} {
    continue
  }
  if {[llength [get_nets -quiet $net]] != 1} {
    puts "FAIL net $net is not in the netlist"
    flush stdout
    exit 1
  }
  set path [lindex [find_timing_paths -through [get_nets $net] -path_delay $side -group_path_count 1] 0]
  if {$path eq ""} {
    puts [format "net %-44s %8.1f um  untimed" $net $wire]
    continue
  }
  puts [format "net %-44s %8.1f um  %s slack %7.1f ps  from %s to %s" $net $wire \
    [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  incr count
}
close $channel
puts "$count nets timed at $corner"
