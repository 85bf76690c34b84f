# Writes the timing model of the small block at one corner, as flow/views.tcl does for the
# block: one corner a session, constraints without their driving cells, and a stop unless every
# input is driven ideally. KEEP_DRIVING_CELLS=1 reads the constraints as they stand, which the
# check must refuse.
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
if {![check_ideal_inputs]} {
  exit 1
}
write_timing_model -library_name tiny_$corner $out_dir/tiny_$corner.lib
