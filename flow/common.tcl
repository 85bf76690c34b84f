source [file join [file dirname [info script]] settings.tcl]
# a speed grade's settings, read after the base's, change only what they name
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
set_thread_count $thread_count

proc read_libraries {} {
  foreach file [concat $::slow_libs $::macro_libs] {
    read_liberty $file
  }
}

proc open_stage {stage {timing 0}} {
  if {$timing} {
    read_libraries
  }
  read_db $::results_dir/$stage.odb
  if {$timing} {
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use
  }
}

proc save_stage {stage} {
  write_db $::results_dir/$stage.odb
  write_def $::results_dir/$stage.def
}

# Object queries that match nothing are recorded while the constraints are read, so the
# report stage can fail on them instead of leaving a warning in the log.
proc read_constraints {} {
  set ::sdc_unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::unwatched_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set objects [uplevel 1 [list ::unwatched_COMMAND {*}$args]]
      if {[llength $objects] == 0 && "-quiet" ni $args} {
        lappend ::sdc_unmatched "COMMAND $args"
      }
      return $objects
    }]
  }
  try {
    read_sdc $::sdc_file
    read_sdc $::margins_file
  } finally {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
      rename ::$command {}
      rename ::unwatched_$command ::$command
    }
  }
  return $::sdc_unmatched
}

proc find_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc lane_of {inst} {
  if {![regexp {^u_lane(\d+)[./]} [$inst getName] -> lane]} {
    error "macro [$inst getName] sits in no lane"
  }
  return $lane
}
