source [file join [file dirname [info script]] common.tcl]
open_stage 8_detail_place 1
set unmatched [read_constraints]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set summary {}

# timing at the slow corner
set timing_report $results_dir/timing_ss.rpt
file delete $timing_report
report_worst_slack -max -digits 1 >> $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count $report_paths -fields {slew capacitance fanout} \
  -sort_by_slack -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack -digits 1 >> $timing_report
dict set summary setup_wns_ps [format %.1f [sta::worst_slack -max]]
dict set summary setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
dict set summary hold_wns_ps [format %.1f [sta::worst_slack -min]]

# constraints
dict set summary unmatched_constraints [llength $unmatched]
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# The timer also lists endpoints that only a set_max_delay bounds. Those are the asynchronous
# inputs, which keep exactly that bound, so they are not counted as open.
set setup_report $results_dir/unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $setup_report
set channel [open $setup_report]
set listed [read $channel]
close $channel
set open_endpoints {}
set bounded_endpoints {}
foreach {line name} [regexp -all -inline -line {^\s+(\S+)$} $listed] {
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  set bounded 0
  foreach path_end [find_timing_paths -to $endpoint -path_delay max] {
    if {[$path_end is_path_delay] && ![$path_end is_unconstrained]} {
      set bounded 1
    }
  }
  if {$bounded} {
    lappend bounded_endpoints $name
  } else {
    lappend open_endpoints $name
  }
}
if {[string trim $listed] ne "" && [llength $open_endpoints] + [llength $bounded_endpoints] == 0} {
  lappend failures "the unconstrained endpoints in $setup_report could not be read"
}
foreach name $open_endpoints {
  lappend failures "unconstrained endpoint $name"
}
dict set summary unconstrained_endpoints [llength $open_endpoints]
dict set summary max_delay_only_endpoints [llength $bounded_endpoints]

# macros
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core_x0 [[$block getCoreArea] xMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros [find_macros]
set illegal {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MX}} {
    dict lappend illegal $name "orientation [$macro getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    dict lappend illegal $name "outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || ([$box xMin] - $core_x0) % $site_width} {
    dict lappend illegal $name "off grid"
  }
  if {![$macro isPlaced]} {
    dict lappend illegal $name "not placed"
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      dict lappend illegal $name "overlaps [$other getName]"
    }
  }
}
dict set summary macros [llength $macros]
dict set summary illegal_macros [dict size $illegal]
dict for {name faults} $illegal {
  lappend failures "macro $name: [join $faults {, }]"
}

# supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
dict set summary unconnected_supply_pins $unconnected
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net -error_file $results_dir/power_grid_$net.rpt} message]} {
    lappend failures "supply net $net is broken: $message"
  }
}

# area and cells
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![string match ENDCAP* [$master getType]]} {
    incr cell_count
  }
}
dict set summary cells $cell_count
dict set summary utilization_pct [format %.2f [expr {100.0 * $cell_area / $core_area}]]

# scan flops and chains
lassign $scan_twins plain_prefix scan_prefix
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match $scan_prefix* $master_name]} {
    incr scan_flops
  } elseif {[string match $plain_prefix* $master_name]} {
    incr plain_flops
  }
}
dict set summary scan_flops $scan_flops
dict set summary plain_flops $plain_flops

# a chain counts when its scan_out port is driven by a scan flop, through buffers, inverters and
# the gate that holds scan_out low in functional mode
set chains 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set net [[$block findBTerm $scan_out_port\[$index\]] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [$driver getMaster]
    if {[string match $scan_prefix* [$master getName]]} {
      incr chains
      break
    }
    if {[string match $scan_out_gate [$driver getName]]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
dict set summary scan_chains $chains

# scan enable tree
set tree_buffers 0
set widest_fanout 0
set nets [list [[$block findBTerm $scan_enable] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr tree_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set widest_fanout [expr {max($widest_fanout, $fanout)}]
}
dict set summary scan_enable_buffers $tree_buffers
dict set summary scan_enable_max_fanout $widest_fanout

# congestion estimate from a trial global route, not kept
set congestion_report $results_dir/congestion.rpt
file delete $congestion_report
if {[catch {global_route -verbose -allow_congestion -congestion_report_file $congestion_report} message]} {
  lappend failures "trial global route stopped: $message"
}
set congested 0
set overflow 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  foreach {line tracks} [regexp -all -inline -line {congestion:(\d+)} [read $channel]] {
    incr congested
    incr overflow $tracks
  }
  close $channel
}
dict set summary congested_gcells $congested
dict set summary overflow_tracks $overflow

set channel [open $results_dir/summary.txt w]
dict for {key value} $summary {
  puts $channel "$key $value"
}
foreach failure $failures {
  puts $channel "fail $failure"
}
close $channel
puts [join [lmap {key value} $summary {string cat $key " " $value}] \n]

if {[llength $failures]} {
  puts stderr [join $failures \n]
  exit 1
}
