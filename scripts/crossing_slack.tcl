# worst setup and hold slack of the register paths between clk_in and clk_dfe, in one mode at one
# corner, read from a revision's hand-off views
# A phase offset between the two clock pins moves every one of these paths by the offset, and the
# timing models, which hold port arcs only, do not show them to a top-level timer. One corner a
# session, so that each corner's delays stay its own.
set corner $::env(CROSS_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[lsearch -exact {SS TT FF} $corner] < 0} {
  puts "FAIL unknown corner $corner"
  flush stdout
  exit 1
}
foreach file [list $::env(CROSS_NETLIST) $::env(CROSS_SPEF) $::env(CROSS_SDC)] {
  if {![file readable $file]} {
    puts "FAIL missing input $file"
    flush stdout
    exit 1
  }
}

# one release of each library, the earliest, as the sign-off reads them
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(CROSS_NETLIST)
link_design terrapin_cfr
read_spef $::env(CROSS_SPEF)
read_sdc $::env(CROSS_SDC)
set_propagated_clock [all_clocks]

# the path of least slack among those found, one a path group; "" for none
proc worst_of {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc path_line {label path} {
  puts [format "%s %s %s %s %.1f ps %s -> %s" $label $::env(CROSS_MODE) $::env(CROSS_CORNER) [lindex $path 0] \
    [get_property [lindex $path 1] slack] [get_full_name [get_property [lindex $path 1] startpoint]] \
    [get_full_name [get_property [lindex $path 1] endpoint]]]
}

# one line for each direction and check; a direction with registers but no path says so
proc crossing {from to} {
  set launch [all_registers -clock $from -clock_pins]
  if {[llength $launch] == 0} {
    puts "FAIL no register is clocked by $from"
    flush stdout
    exit 1
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from $launch -to [get_clocks $to] -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "crossing %s %s %s->%s %s none" $::env(CROSS_MODE) $::env(CROSS_CORNER) $from $to $check]
      continue
    }
    set path [worst_of $paths]
    if {$path eq ""} {
      puts "FAIL $from to $to $check: no path found has a slack"
      flush stdout
      exit 1
    }
    if {[get_property [get_property $path endpoint] is_port]} {
      puts "FAIL $from to $to $check: the worst path ends at a port"
      flush stdout
      exit 1
    }
    path_line crossing [list "$from->$to $check" $path]
  }
}

crossing clk_in clk_dfe
crossing clk_dfe clk_in

# the worst register-to-register path into clk_dfe, for comparison with the sign-off's reports
foreach {check delay} {setup max hold min} {
  set path [worst_of [find_timing_paths -from [all_registers -clock_pins] \
    -to [all_registers -clock clk_dfe -data_pins] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]]
  if {$path eq ""} {
    puts "FAIL no register path into clk_dfe for $check"
    flush stdout
    exit 1
  }
  path_line reference [list "registers->clk_dfe $check" $path]
}
