# Where the SLVT cells of a layout are: its standard cells by threshold voltage and by the unit
# that they feed. A register belongs to the unit of its instance name, lane numbers dropped; a
# gate, whose name from synthesis or repair carries no unit, belongs to the unit of the nearest
# register or output port that its output reaches, searched forward through gates.
# It counts the cells that the own Vt check counts (fill, taps and macros left out).
# inputs: LAYOUT_DEF; prints one line for each unit with SLVT cells, most first
source [file join [file dirname [info script]] layout_session.tcl]

if {![info exists ::env(LAYOUT_DEF)] || ![file readable $::env(LAYOUT_DEF)]} {
  puts "FAIL LAYOUT_DEF is not set or not readable"
  exit 1
}
read_layout $::env(LAYOUT_DEF)

# the unit of a register or macro: its instance name up to the third level, numbers dropped
proc name_unit {name} {
  set parts [split $name .]
  regsub -all {\[[0-9]+\]|[0-9]+} [join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .] {N} unit
  if {[llength $parts] < 2} {
    return "top level"
  }
  return $unit
}

proc is_register {master} {
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}

# breadth first from the cell's outputs to the nearest register, macro or output port
proc unit_of {inst} {
  if {[is_register [$inst getMaster]]} {
    return [name_unit [$inst getName]]
  }
  set front [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $front] > 0 && [dict size $seen] < 5000} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        foreach bterm [$net getBTerms] {
          return "output [regsub {\[[0-9]+\]} [$bterm getName] {}]"
        }
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} { continue }
          set load [$sink getInst]
          if {[dict exists $seen [$load getName]]} { continue }
          dict set seen [$load getName] 1
          if {[is_register [$load getMaster]]} {
            return [name_unit [$load getName]]
          }
          lappend next $load
        }
      }
    }
    set front $next
  }
  return "unreached"
}

set groups [dict create]
set totals {RVT 0 LVT 0 SLVT 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    continue
  }
  switch -regexp -- [$master getName] {
    {_SL$} { set vt SLVT }
    {_L$} { set vt LVT }
    {_R$} { set vt RVT }
    default {
      puts "FAIL [$master getName] has no known threshold voltage"
      exit 1
    }
  }
  dict incr totals $vt
  set group [unit_of $inst]
  if {![dict exists $groups $group]} {
    dict set groups $group {RVT 0 LVT 0 SLVT 0}
  }
  dict set groups $group $vt [expr {[dict get $groups $group $vt] + 1}]
}

set total [tcl::mathop::+ {*}[dict values $totals]]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d (%.2f%%)" $total [dict get $totals RVT] \
  [dict get $totals LVT] [dict get $totals SLVT] [expr {100.0 * [dict get $totals SLVT] / $total}]]
set rows {}
dict for {group counts} $groups {
  if {[dict get $counts SLVT] > 0} {
    set all [tcl::mathop::+ {*}[dict values $counts]]
    lappend rows [list $group [dict get $counts SLVT] $all]
  }
}
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row group slvt all
  puts [format "%-50s SLVT %5d of %6d cells (%.1f%%)" $group $slvt $all [expr {100.0 * $slvt / $all}]]
}
