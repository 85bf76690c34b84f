# Writes the timing model of the small block at one corner, as flow/views.tcl does for the
# block: one corner a session, constraints without their driving cells, and a stop unless every
# input is driven ideally and every clock propagated. KEEP_DRIVING_CELLS=1 reads the constraints
# as they stand, and IDEAL_CLOCKS=1 leaves the clocks ideal; the checks must refuse both.
source flow/view_inputs.tcl

set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEWS_DIR)
file mkdir $out_dir
foreach group {INVBUF SEQ} {
  read_liberty [lindex [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_RVT_${corner}_nldm_*.lib*]] 0]
}
read_verilog tests/views/tiny.v
link_design tiny

set sdc tests/views/tiny.sdc
if {!([info exists ::env(KEEP_DRIVING_CELLS)] && $::env(KEEP_DRIVING_CELLS) eq "1")} {
  set removed [write_view_constraints $sdc $out_dir/tiny_$corner.sdc]
  puts "timing model: $removed set_driving_cell commands left out of $sdc"
  set sdc $out_dir/tiny_$corner.sdc
}
read_sdc $sdc
if {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"} {
  unset_propagated_clock [all_clocks]
}
if {![check_ideal_inputs] || ![check_propagated_clocks]} {
  # WRITE_REFUSED names a file for the refused model, so that the model check can be shown it
  if {[info exists ::env(WRITE_REFUSED)]} {
    write_timing_model -library_name tiny_refused $::env(WRITE_REFUSED)
  }
  exit 1
}
write_timing_model -library_name tiny_$corner $out_dir/tiny_$corner.lib
