set out build/synth
if {[info exists env(SYNTH_DIR)]} { set out $env(SYNTH_DIR) }
file mkdir $out $out/reports $out/eqcheck

set_thread_count 4

# libraries, slow corner
# the macros come last because the first library sets the units (ps, fF) and theirs are ns and pF
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty [list \
    $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28}
set macro_libs [lmap name $macros { file join $nldm $name.lib }]
read_liberty $macro_libs

# wires as the layout will see them
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef [lmap name $macros { file join $platform lef $name.lef }]
flow_source $platform/setRC.tcl

# paths between registers are built with 5% of margin for what placement and the tree lose
set_layout_estimate -figures {derate 0.05}

# cells the layout can't use
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin, and layout swaps each remaining flop for
# its scan flop; the tiny xp and x1p cells are barred as in the kit's own flow
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# registers kept by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# inferred clock gates
# the cell's test enable is left low by synthesis, so scan has to join it to scan_en
set_clock_gating -cells ICGx1_ASAP7_75t_R

# design
set window 18
if {[info exists env(WINDOW)]} { set window $env(WINDOW) }
read_rtl -top terrapin_cfr -parameter WINDOW=$window {*}[lsort [glob rtl/*.sv]]

# constraints: the base's unless a speed grade names its own
set sdc constraints/terrapin_cfr_func.sdc
set margins constraints/terrapin_cfr_margins.sdc
if {[info exists env(SYNTH_SDC)]} { set sdc $env(SYNTH_SDC) }
if {[info exists env(SYNTH_MARGINS)]} { set margins $env(SYNTH_MARGINS) }
read_sdc -read_dir /opt/signoff $sdc
read_sdc $margins

synthesize -stages $out/eqcheck/hints

# results
write_netlist $out/terrapin_cfr.v
write_reference -findings $out/reports/reference_findings.txt $out/eqcheck/reference.v
write_hints $out/eqcheck/hints
write_register_record $out/reports/registers.tsv

report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cell_usage.txt
report_design_area > $out/reports/area.txt
report_checks -path_count 10 -digits 1 > $out/reports/worst_paths.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_self_check > $out/reports/self_check.txt
write_cell_counts -netlist $out/terrapin_cfr.v -top terrapin_cfr -macro_lib $macro_libs $out/reports/cell_counts.txt

# cell classes
set classes {}
foreach class {logic buffers inverters flops clock_gates ties macros} { dict set classes $class {0 0.0} }
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    set class macros
  } elseif {[string match DFF* $master]} {
    set class flops
  } elseif {[string match ICG* $master]} {
    set class clock_gates
  } elseif {[string match TIE* $master]} {
    set class ties
  } elseif {[get_property $cell is_buffer]} {
    set class buffers
  } elseif {[get_property $cell is_inverter]} {
    set class inverters
  } else {
    set class logic
  }
  lassign [dict get $classes $class] count area
  dict set classes $class [list [incr count] [expr {$area + [get_property $cell area]}]]
}
set summary [open $out/reports/cell_summary.txt w]
puts $summary [format "%-12s %8s %10s" class cells area_um2]
dict for {class figures} $classes {
  puts $summary [format "%-12s %8d %10.1f" $class {*}$figures]
}
close $summary
