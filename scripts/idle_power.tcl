source [file join [file dirname [info script]] layout_session.tcl]
package require json

set idle_limit_pct 15.0
set report_dir $::env(POWER_DIR)

read_layout $::env(LAYOUT_DEF)
read_corner TT
read_sdc $sdc_file
set parasitics [read_parasitics]

# power of each window
# both windows come from one netlist and one scope, so the second file annotates exactly the
# pins of the first and leaves none of its activity behind
set least_annotated_pct 95.0
set results {}
foreach window {full idle} {
  # The activity files escape every dot and dollar in a flat instance name, which the timer's
  # names keep plain, so they are unescaped first. Otherwise no flop or clock gate is annotated.
  set channel [open $report_dir/$window.saif]
  set activity [string map [list \\. . \\$ $] [read $channel]]
  close $channel
  set saif $report_dir/${window}_names.saif
  set channel [open $saif w]
  puts -nonewline $channel $activity
  close $channel
  unset activity

  read_saif -scope $::env(SAIF_SCOPE) $saif
  report_activity_annotation > $report_dir/${window}_annotation.rpt
  set channel [open $report_dir/${window}_annotation.rpt]
  set annotation [read $channel]
  close $channel
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "FAIL the activity annotation of $saif could not be read"
    exit 1
  }

  report_power > $report_dir/${window}_power.rpt
  report_power -format json -digits 6 > $report_dir/${window}_power.json
  set channel [open $report_dir/${window}_power.json]
  set power [json::json2dict [read $channel]]
  close $channel
  set total [dict get $power Total total]
  set macro [dict get $power Macro total]
  set pad [dict get $power Pad total]
  set clock [dict get $power Clock total]
  set leakage 0.0
  foreach group {Sequential Combinational} {
    set leakage [expr {$leakage + [dict get $power $group leakage]}]
  }
  dict set results $window [dict create cells [expr {$total - $macro - $pad}] macros $macro \
    clock $clock leakage $leakage annotated $annotated unannotated $unannotated]
}

proc milliwatts {window key} {
  return [format %.3f [expr {1e3 * [dict get $::results $window $key]}]]
}

foreach window {full idle} label {"full load" "all muted"} {
  puts [format "%-10s standard cells %s mW, macros %s mW, %d pins annotated, %d not" $label \
    [milliwatts $window cells] [milliwatts $window macros] \
    [dict get $results $window annotated] [dict get $results $window unannotated]]
}

# the standard cells' power split into the clock network, the other cells' leakage and the rest
foreach window {full idle} label {"full load" "all muted"} {
  set rest [expr {[dict get $results $window cells] - [dict get $results $window clock] \
    - [dict get $results $window leakage]}]
  puts [format "%-10s clock network %s mW, leakage of the other cells %s mW, the rest %.3f mW" $label \
    [milliwatts $window clock] [milliwatts $window leakage] [expr {1e3 * $rest}]]
}

set failed 0
if {[dict get $results full annotated] != [dict get $results idle annotated]} {
  puts "FAIL the two windows annotate different pins"
  set failed 1
}
foreach window {full idle} {
  set annotated [dict get $results $window annotated]
  set pins [expr {$annotated + [dict get $results $window unannotated]}]
  if {$pins == 0 || 100.0 * $annotated / $pins < $least_annotated_pct} {
    puts [format "FAIL the %s window annotates %d of %d pins, under %.0f%%" $window $annotated $pins $least_annotated_pct]
    set failed 1
  }
}
set full [dict get $results full cells]
if {$full <= 0} {
  puts "FAIL no standard-cell power at full load"
  exit 1
}
set ratio_pct [expr {100.0 * [dict get $results idle cells] / $full}]
set line [format "idle %s mW is %.1f%% of full load %s mW (limit %.0f%%), typical corner, %s" \
  [milliwatts idle cells] $ratio_pct [milliwatts full cells] $idle_limit_pct $parasitics]
if {$ratio_pct > $idle_limit_pct} {
  puts "FAIL $line"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "idle power: $line"
