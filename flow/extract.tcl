source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_SPEF_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs [lmap master $macro_masters {string cat $platform_dir/lef/ $master .lef}]] {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# The kit's technology LEF gives the cuts no resistance, so they take the platform's values, as
# the sign-off's extraction does.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit has one set of extraction rules, so each corner takes its model 0.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
