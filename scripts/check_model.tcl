# Times the block's ports at one corner, either flat (MODEL_MODE=flat: the hand-off netlist and
# SPEF, propagated clocks and the mode's derates) or through its timing model (MODEL_MODE=model:
# the model in a top of the same ports, propagated clocks, the derates of all cells), with the
# same boundary constraints from scripts/model_check.py, and writes each data port's worst setup
# and hold slack.
set corner $::env(CHECK_CORNER)
set mode $::env(MODEL_MODE)
set dir $::env(MODEL_CHECK_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach file [list $dir/wrapper.v $dir/ports.tcl $dir/boundary.sdc $dir/derates.sdc $dir/cell_derates.sdc] {
  if {![file readable $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
}

if {$mode eq "flat"} {
  foreach file [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF)] {
    if {![file readable $file]} {
      puts "FAIL missing input $file"
      exit 1
    }
  }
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
  read_verilog $::env(HANDOFF_NETLIST)
  link_design terrapin_cfr
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $dir/boundary.sdc
  read_sdc $dir/derates.sdc
  set_propagated_clock [all_clocks]
} elseif {$mode eq "model"} {
  if {![file readable $::env(MODEL_LIB)]} {
    puts "FAIL missing input $::env(MODEL_LIB)"
    exit 1
  }
  read_liberty $::env(MODEL_LIB)
  read_verilog $dir/wrapper.v
  link_design wrapper
  read_sdc $dir/boundary.sdc
  # The top derates the model's cell as any other: its delay arcs carry no derate of their own.
  read_sdc $dir/cell_derates.sdc
  # A top with a propagated clock: the timer then takes the model's clock-to-output arcs whole,
  # where with an ideal clock it takes off the model's clock tree latency.
  set_propagated_clock [all_clocks]
} else {
  puts "FAIL unknown MODEL_MODE $mode"
  exit 1
}
source $dir/ports.tcl

set channel [open $::env(CHECK_RESULT) w]
set count 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach object [get_ports *] {
  set port [get_full_name $object]
  if {$port in $clock_ports} {
    continue
  }
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  puts $channel "$port\t$setup\t$hold"
  incr count
}
close $channel
puts "model check $mode $corner: $count ports"
