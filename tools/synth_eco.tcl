# synthesis of a revision's patched sources with the base's script
# RTL_DIR holds the patched copy of rtl/. With CHOICES_IN the operators are built as the base
# synthesis built them, so that unchanged logic keeps its gates; CHOICES_OUT records them.
rename read_rtl base_read_rtl
proc read_rtl {args} {
  set words {}
  foreach word $args {
    if {[string match rtl/*.sv $word]} {
      set word [file join $::env(RTL_DIR) [file tail $word]]
    }
    lappend words $word
  }
  base_read_rtl {*}$words
}

rename synthesize base_synthesize
proc synthesize {args} {
  if {[info exists ::env(CHOICES_IN)]} {
    lappend args -like $::env(CHOICES_IN)
  }
  base_synthesize {*}$args
  if {[info exists ::env(CHOICES_OUT)]} {
    report_choices > $::env(CHOICES_OUT)
  }
}

source tools/synth.tcl
