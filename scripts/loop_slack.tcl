set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [list $::env(LOOP_NETLIST) $::env(LOOP_SPEF) $::env(LOOP_SDC)] {
  if {![file readable $file]} {
    puts "FAIL missing input $file"
    flush stdout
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
read_verilog $::env(LOOP_NETLIST)
link_design terrapin_cfr
read_spef $::env(LOOP_SPEF)
read_sdc $::env(LOOP_SDC)

# A grade that keeps change A's reserve names it, and both figures of every lane must reach it,
# because change A puts its hold mux ahead of every input of the loop register.
set reserve [expr {[info exists ::env(LOOP_RESERVE_PS)] ? $::env(LOOP_RESERVE_PS) : ""}]
set short 0

# forward loop of each lane at the slow corner
foreach lane {0 1 2 3} {
  set ends [get_pins -quiet "u_lane$lane.u_env.u_fall.e_value*/D"]
  if {[llength $ends] != 16} {
    puts "FAIL lane $lane has [llength $ends] forward loop registers"
    flush stdout
    exit 1
  }
  # a path found earlier is freed by the next search, so each is read at once
  set starts [get_cells "u_lane$lane.u_env.u_fall.e_value*"]
  set path [lindex [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1] 0]
  set loop_slack [get_property $path slack]
  set path [lindex [find_timing_paths -to $ends -path_delay max -group_path_count 1] 0]
  set any_slack [get_property $path slack]
  set any_start [get_full_name [get_property $path startpoint]]
  puts [format "lane %d forward loop setup slack %.1f ps, worst into e_value %.1f ps from %s" $lane \
    $loop_slack $any_slack $any_start]
  if {$reserve ne "" && min($loop_slack, $any_slack) < $reserve} {
    puts [format "FAIL lane %d keeps %.1f ps into e_value, under the reserve of %s ps" $lane \
      [expr {min($loop_slack, $any_slack)}] $reserve]
    set short 1
  }
}
if {$short} {
  flush stdout
  exit 1
}
