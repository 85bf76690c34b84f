set corner $::env(CHECK_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set inputs [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)]

foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
}
lassign $inputs netlist spef sdc

# kit cells of every threshold voltage at the corner, then the macros' typical view
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] {
      read_liberty $file
    }
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $netlist
link_design terrapin_cfr
read_spef $spef

# The markers bound the constraints' messages, which the comparison counts.
puts "sdc read begins"
read_sdc $sdc
puts "sdc read ends"

set channel [open $::env(CHECK_RESULT) w]
puts $channel "setup_ps\t[format %.3f [worst_slack -max]]"
puts $channel "hold_ps\t[format %.3f [worst_slack -min]]"
close $channel
