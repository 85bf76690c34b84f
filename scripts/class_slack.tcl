# worst setup slack at SS of the path classes that the outline moves, read from hand-off views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [list $::env(CLASS_NETLIST) $::env(CLASS_SPEF) $::env(CLASS_SDC)] {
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
read_verilog $::env(CLASS_NETLIST)
link_design terrapin_cfr
read_spef $::env(CLASS_SPEF)
read_sdc $::env(CLASS_SDC)

proc worst {label args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL no path for $label"
    flush stdout
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "%-34s %8.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# classes
set macros [get_cells -hierarchical *u_macro]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set resets [get_cells {u_rst_dfe.rst$* u_rst_in.rst$*}]
worst "into the macros" -to $macro_inputs
worst "out of the macros" -from $macros
worst "input ports to the capture flops" -from [get_ports s_axis_*]
worst "lane flops to the DPD outputs" -to [get_ports m_iq_*]
worst "lane flops to the modulator outputs" -to [get_ports m_env_*]
worst "synchronized resets to the flops" -from $resets
foreach lane {0 1 2 3} {
  worst "lane $lane forward recursion" -to [get_pins "u_lane$lane.u_env.u_fall.e_value*/D"]
}
worst "register to register" -from [all_registers] -to [all_registers]
