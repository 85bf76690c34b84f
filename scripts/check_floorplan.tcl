source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

set faults {}
proc fault {message} {
  lappend ::faults $message
  puts "FAIL $message"
}

proc load_layout {def} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::macro_masters {
    read_lef $::platform_dir/lef/$master.lef
  }
  read_def $def
}

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_physical {master} {
  set type [$master getType]
  return [expr {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]}]
}

proc overlaps {box area} {
  lassign $area x_low y_low x_high y_high
  return [expr {[$box xMin] < $x_high && $x_low < [$box xMax] && [$box yMin] < $y_high && $y_low < [$box yMax]}]
}

# placed design
load_layout $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Utilization and shape come from the floorplan's own DEF, before taps and repairs, read as
# text because one session holds one design.
set channel [open $::env(FLOORPLAN_DEF)]
set floorplan [read $channel]
close $channel
regexp {\nCOMPONENTS .*?\nEND COMPONENTS} $floorplan components
set area 0.0
foreach {line master} [regexp -all -inline -line {^\s*- \S+ (\S+)} $components] {
  set cell [[ord::get_db] findMaster $master]
  set area [expr {$area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x_low Inf
set y_low Inf
set x_high -Inf
set y_high -Inf
foreach {line x y count step} [regexp -all -inline -line {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $floorplan] {
  set x_low [expr {min($x_low, $x)}]
  set y_low [expr {min($y_low, $y)}]
  set x_high [expr {max($x_high, $x + $count * $step)}]
  set y_high [expr {max($y_high, $y + $row_height)}]
}
set core_width [micron [expr {$x_high - $x_low}]]
set core_height [micron [expr {$y_high - $y_low}]]
set utilization [expr {$area / ($core_width * $core_height)}]
puts [format "floorplan utilization %.2f%%, core %.3f x %.3f um" [expr {100 * $utilization}] $core_width $core_height]
if {abs($utilization - $core_utilization) > 0.01} {
  fault [format "utilization %.2f%% is not %.0f%% +- 1" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
set ratio [expr {$core_height / $core_width}]
if {abs($ratio - $aspect_ratio) > 0.01 * $aspect_ratio} {
  fault [format "core aspect ratio %.3f is not %.1f" $ratio $aspect_ratio]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set band_height [expr {[$core dy] / double($lane_count)}]
set keepout [expr {round($pin_keepout * [$block getDbUnitsPerMicron])}]

proc band_of {y} {
  return [expr {int(floor(($y - [$::core yMin]) / $::band_height))}]
}

# macros and their keep-outs
set keepouts {}
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  set box [$inst getBBox]
  if {![regexp {^u_lane(\d+)[./]} $name -> lane]} {
    fault "macro $name belongs to no lane"
    continue
  }
  set orient [$inst getOrient]
  set expected [expr {$lane % 2 ? $macro_orient_odd : $macro_orient_even}]
  if {$orient ni {R0 MX}} {
    fault "macro $name is turned $orient"
  } elseif {$orient ne $expected} {
    fault "macro $name is $orient, lane $lane wants $expected"
  }
  set band_low [expr {[$core yMin] + $lane * $band_height}]
  set band_high [expr {$band_low + $band_height}]
  if {[$box yMin] < $band_low || [$box yMax] > $band_high || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    fault [format "macro %s (%.3f %.3f) - (%.3f %.3f) leaves the band of lane %d" $name \
      [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]] $lane]
  }
  # R0 and MX both leave the pins on the west edge
  lappend keepouts $name [list [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]]
}
if {$macro_count != 3 * $lane_count} {
  fault "$macro_count macros, the plan has [expr {3 * $lane_count}]"
}

set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} {
    continue
  }
  set box [$inst getBBox]
  foreach {name area} $keepouts {
    if {[overlaps $box $area]} {
      incr intruders
      if {$intruders <= 5} {
        fault "cell [$inst getName] sits in the pin keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fault "[expr {$intruders - 5}] more cells sit in pin keep-outs"
}

# pins by side and lane
set sides {}
foreach pattern $west_pins {
  lappend sides $pattern west
}
foreach pattern $east_pins {
  lappend sides $pattern east
}
foreach pattern [concat $clock_pins $test_pins] {
  lappend sides $pattern south
}
set bus_width {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base bit]} {
    dict incr bus_width $base
  }
}
set scan_ports {scan_in 0 scan_out 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side ""
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  if {$side eq ""} {
    fault "port $name has no side in the plan"
    continue
  }
  set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                   [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  if {$found ne $side} {
    fault "port $name is on the $found edge, not $side"
    continue
  }
  if {$side in {west east} && [regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set lane [expr {$bit / ([dict get $bus_width $base] / $lane_count)}]
    set band [band_of [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$band != $lane} {
      fault "port $name of lane $lane lies in the band of lane $band"
    }
  }
  if {[regexp {^(scan_in|scan_out)\[} $name -> base]} {
    dict incr scan_ports $base
  }
}

# routing layers
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  lassign $layers bottom top
  if {[lsearch $layer_order $bottom] < 0 || [lsearch $layer_order $top] > [lsearch $layer_order M7] ||
      [lsearch $layer_order $bottom] > [lsearch $layer_order $top]} {
    fault "$kind routing layers $bottom-$top leave M1..M7"
  }
}
if {[lindex $signal_layers 1] ne "M7"} {
  fault "signal routing stops at [lindex $signal_layers 1], not M7"
}

# scan chains
dict for {base count} $scan_ports {
  if {$count != $scan_chain_count} {
    fault "$count $base ports for $scan_chain_count scan chains"
  }
}

# scan inputs and scan_out ports that a net reaches, through buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string first $::scan_out_port\[ [$bterm getName]] == 0} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[string match BUF* $master_name] || [string match INV* $master_name] ||
          [string match $::scan_out_gate [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# each chain is followed from its scan_in port, flop by flop, to the scan_out port of its own
set chained {}
set chain_lengths {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set bterm [$block findBTerm $scan_in_port\[$index\]]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set end "its output is open"
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set end [expr {[llength $sinks] ? "[llength $sinks] scan inputs or ports follow" : "nothing follows"}]
      break
    }
    lassign [lindex $sinks 0] kind sink
    if {$kind eq "port"} {
      set end [expr {$sink eq "$scan_out_port\[$index\]" ? "" : "it reaches $sink"}]
      break
    }
    if {[dict exists $chained [$sink getName]]} {
      set end "it loops"
      break
    }
    dict set chained [$sink getName] $index
    incr length
    set net [[$sink findITerm QN] getNet]
  }
  if {$end ne ""} {
    fault "scan chain $index stops after $length flops, $end"
  }
  lappend chain_lengths $length
}
puts "scan chain lengths: $chain_lengths"

lassign $scan_twins plain_prefix scan_prefix
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match $scan_prefix* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != [dict size $chained]} {
  fault "[expr {$scan_flops - [dict size $chained]}] of $scan_flops scan flops are in no chain"
}

for {set lane 0} {$lane < $lane_count} {incr lane} {
  set first [expr {$lane * $scan_lane_chains}]
  set lane_lengths [lrange $chain_lengths $first [expr {$first + $scan_lane_chains - 1}]]
  if {[tcl::mathfunc::max {*}$lane_lengths] - [tcl::mathfunc::min {*}$lane_lengths] > 1} {
    fault "scan chains of lane $lane are not balanced: [join $lane_lengths { and }] flops"
  }
}

if {[llength $faults]} {
  puts "floorplan check: [llength $faults] faults"
  exit 1
}
puts "floorplan check: clean"
