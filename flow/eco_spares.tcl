source [file join [file dirname [info script]] corners.tcl]

# A change in metal only: the start's final database takes the changed netlist, and every cell
# that the netlist adds is made from unused spares, so that no cell of the start is added,
# moved, resized or removed, fill and taps included.
set start_db $::env(ECO_START)
set eco_netlist $::env(ECO_NETLIST)

define_corners slow fast
foreach file [concat $slow_libs $repair_libs $macro_libs] {
  read_liberty -corner slow $file
}
foreach file [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $file
}
read_db $start_db
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $sdc_file

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# every cell of the start with its place and signal pins, to restore any that the netlist
# update sweeps
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set start_places [cell_places]
set start_pins {}
set start_supplies {}
set start_scan_inputs {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict lappend start_supplies [$inst getName] [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    }
  }
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
      dict lappend start_pins [$inst getName] [list [[$iterm getMTerm] getName] [[$iterm getNet] getName] \
        [$iterm isOutputSignal]]
    }
  }
  if {[$inst findITerm SI] ne "NULL" && [[$inst findITerm SI] getNet] ne "NULL"} {
    dict set start_scan_inputs [$inst getName] [[[$inst findITerm SI] getNet] getName]
  }
}

proc sized {master_name} {
  return [lindex [split $master_name _] 0]
}

proc function_of {master_name} {
  regexp {^(.*?)x[0-9p]+$} [sized $master_name] -> function
  return $function
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_place {name} {
  global spare_prefix
  if {[regexp "^${spare_prefix}_lane(\[0-9\]+)_" $name -> lane]} {
    return lane$lane
  }
  if {[regexp "^${spare_prefix}_tile_(\[0-9\]+)_(\[0-9\]+)_" $name -> row column]} {
    return tile_${row}_$column
  }
  return other
}

proc tie_net {net} {
  global spare_prefix
  return [expr {$net ne "NULL" && [string match ${spare_prefix}_*_low [$net getName]]}]
}

# A spare is free while every input is on its group's tie net; a spare flop while its data input
# is. A spare that an earlier change took is therefore never taken again.
proc spare_free {inst} {
  if {[$inst findITerm CLK] ne "NULL"} {
    return [tie_net [[$inst findITerm D] getNet]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

proc free_spares {} {
  global spare_prefix
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}_* $name] || [string match *_tie $name]} {
      continue
    }
    if {![spare_free $inst]} {
      continue
    }
    dict lappend free [sized [[$inst getMaster] getName]] $inst
  }
  return $free
}
set free [free_spares]

# The netlist update may hang a new flop on any net that carries the same clock, a tap's too.
# Each new flop keeps the leaf that the changed netlist gives it, beside the register it joins.
set netlist_clocks {}
set channel [open $eco_netlist]
foreach {line name net} [regexp -all -inline -line {^\s*SDFH\S*\s+\\?(\S+)\s+\(\.CLK\(([^)]+)\)} [read $channel]] {
  # the database escapes the brackets of a bus bit in an instance name
  dict set netlist_clocks [string map {[ \\[ ] \\]} $name] $net
}
close $channel

# netlist
global_route -start_incremental
set changed_nets [take_netlist $eco_netlist]
puts "eco: $changed_nets nets changed"

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

# cones of the mix's functions for a new cell that no spare of its kind stands near
# Each entry is the cells in order, as function, output and inputs, where Y is the new cell's
# output and a capital name is one of its pins.
set mix_masters {}
foreach master_name $spare_mix {
  dict set mix_masters [function_of $master_name] $master_name
}
set cones {
  INV    {{INV Y A}}
  BUF    {{BUF Y A}}
  HB1    {{BUF Y A}}
  NAND2  {{NAND2 Y A B}}
  NOR2   {{NOR2 Y A B}}
  AND2   {{NAND2 n A B} {INV Y n}}
  OR2    {{NOR2 n A B} {INV Y n}}
  AND3   {{NAND2 n A B} {INV c C} {NOR2 Y n c}}
  OR3    {{NOR2 n A B} {INV c C} {NAND2 Y n c}}
  AND4   {{NAND2 p A B} {NAND2 q C D} {NOR2 Y p q}}
  OR4    {{NOR2 p A B} {NOR2 q C D} {NAND2 Y p q}}
  AND5   {{NAND2 p A B} {NAND2 q C D} {NOR2 r p q} {NAND2 s r E} {INV Y s}}
  NAND3  {{NAND2 n A B} {INV a n} {NAND2 Y a C}}
  NOR3   {{NOR2 n A B} {INV o n} {NOR2 Y o C}}
  XOR2   {{NOR2 n A B} {AOI21 Y A B n}}
  XNOR2  {{NAND2 n A B} {OAI21 Y A B n}}
  AO21   {{AOI21 n A1 A2 B} {INV Y n}}
  OA21   {{OAI21 n A1 A2 B} {INV Y n}}
  AOI21  {{AOI21 Y A1 A2 B}}
  OAI21  {{OAI21 Y A1 A2 B}}
  AO22   {{AO22 Y A1 A2 B1 B2}}
  AOI22  {{AOI22 Y A1 A2 B1 B2}}
  OAI22  {{NOR2 n B1 B2} {INV b n} {OAI21 Y A1 A2 b}}
  OA22   {{NOR2 n B1 B2} {INV b n} {OAI21 m A1 A2 b} {INV Y m}}
  AO32   {{NAND2 n A1 A2} {INV a n} {AO22 Y a A3 B1 B2}}
  AOI32  {{NAND2 n A1 A2} {INV a n} {AOI22 Y a A3 B1 B2}}
  OA211  {{NOR2 n A1 A2} {NAND2 m B C} {NOR2 Y n m}}
  OAI211 {{NAND2 n B C} {INV m n} {OAI21 Y A1 A2 m}}
  AOI211 {{NOR2 n B C} {INV o n} {AOI21 Y A1 A2 o}}
  AO221  {{AOI22 n A1 A2 B1 B2} {INV c C} {NAND2 Y n c}}
  AO222  {{AOI22 n A1 A2 B1 B2} {NAND2 m C1 C2} {NAND2 Y n m}}
  OA222  {{NOR2 b B1 B2} {INV x b} {OAI21 q A1 A2 x} {NOR2 c C1 C2} {NOR2 Y q c}}
  OA221  {{NOR2 b B1 B2} {INV x b} {OAI21 q A1 A2 x} {INV c C1} {NOR2 Y q c}}
  AO31   {{NAND2 n A1 A2} {INV a n} {NAND2 m a A3} {INV b B} {NAND2 Y m b}}
  OA31   {{NOR2 n A1 A2} {INV i A3} {NAND2 a n i} {NAND2 m a B1} {INV Y m}}
  OA331  {{NOR2 n A1 A2} {INV i A3} {NAND2 a n i} {NOR2 m B1 B2} {INV j B3} {NAND2 b m j}
          {NAND2 r a b} {INV c C1} {NOR2 Y r c}}
  OA332  {{NOR2 n A1 A2} {INV i A3} {NAND2 a n i} {NOR2 m B1 B2} {INV j B3} {NAND2 b m j}
          {NAND2 r a b} {NOR2 c C1 C2} {NOR2 Y r c}}
}
set pin_order {
  INV {A} BUF {A} NAND2 {A B} NOR2 {A B} AOI21 {A1 A2 B} OAI21 {A1 A2 B}
  AO22 {A1 A2 B1 B2} AOI22 {A1 A2 B1 B2}
}

# The cone's cells stand where the netlist update put the new cell, and each then takes the
# nearest free spare of its function.
set cone_count 0
proc expand_cone {inst} {
  global cones mix_masters pin_order block db cone_count
  set function [function_of [[$inst getMaster] getName]]
  lassign [$inst getLocation] x y
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  # Synthesis often ties two inputs of a group together, as an AO32 with A2 and A3 on one net,
  # which is an AO22, so the cone of the smaller function serves.
  proc same {nets first second} {
    return [expr {[dict exists $nets $first] && [dict get $nets $first] eq [dict get $nets $second]}]
  }
  if {$function eq "AO32" && [same $nets A2 A3]} {
    set function AO22
  } elseif {$function in {OA332 OA331} && [same $nets A2 A3] && [same $nets B2 B3]} {
    set function [expr {$function eq "OA332" ? "OA222" : "OA221"}]
  }
  set parts {}
  foreach part [dict get $cones $function] {
    set part_nets [lassign $part part_function output]
    set cell [odb::dbInst_create $block [$db findMaster [dict get $mix_masters $part_function]] \
      [$inst getName]_cone_$cone_count]
    incr cone_count
    $cell setLocation $x $y
    foreach signal [concat [list $output] $part_nets] pin [concat Y [dict get $pin_order $part_function]] {
      if {![dict exists $nets $signal]} {
        dict set nets $signal [odb::dbNet_create $block [$inst getName]_cone_net_${cone_count}_$signal]
      }
      [$cell findITerm $pin] connect [dict get $nets $signal]
    }
    lappend parts $cell
  }
  odb::dbInst_destroy $inst
  return $parts
}

proc nearest_free {kind x y {anchor ""}} {
  global free
  set best ""
  if {[dict exists $free $kind]} {
    foreach spare [dict get $free $kind] {
      lassign [centre $spare] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$anchor ne ""} {
        lassign $anchor anchor_x anchor_y
        set distance [expr {$distance + 3 * (abs($spare_x - $anchor_x) + abs($spare_y - $anchor_y))}]
      }
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $spare]
      }
    }
  }
  return $best
}

proc take_spare {spare} {
  global free
  set kind [sized [[$spare getMaster] getName]]
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $spare]
}

proc gate_of_leaf {inst} {
  set leaf [[ord::get_db_block] findNet [dict get $::netlist_clocks [$inst getName]]]
  if {$leaf ne "NULL"} {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

# new cells
# Flops go first, so that the nearest spare flops go to them, and among them those on a clock
# gate's own leaf, which has no buffer near its flops and so the least room for skew. The gates
# follow in name order.
set gated {}
set flops {}
set gates {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    continue
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    lappend gates [list [$inst getName] $inst]
  } elseif {[gate_of_leaf $inst] ne ""} {
    lappend gated $inst
  } else {
    lappend flops $inst
  }
}
# Two flops on neighbouring gates may want the same spare, so the one that loses most by taking
# its second choice goes first.
set ranked {}
foreach inst $gated {
  lassign [centre $inst] x y
  set gate [centre [gate_of_leaf $inst]]
  set costs {}
  foreach spare [dict get $free [sized [[$inst getMaster] getName]]] {
    lassign [centre $spare] spare_x spare_y
    lappend costs [expr {abs($spare_x - $x) + abs($spare_y - $y) + 3 * (abs($spare_x - [lindex $gate 0])
      + abs($spare_y - [lindex $gate 1]))}]
  }
  set costs [lsort -integer $costs]
  lappend ranked [list [expr {[lindex $costs 1] - [lindex $costs 0]}] $inst]
}
set gated {}
foreach entry [lsort -integer -decreasing -index 0 $ranked] {
  lappend gated [lindex $entry 1]
}
set queue [concat $gated $flops]
foreach entry [lsort -index 0 $gates] {
  lappend queue [lindex $entry 1]
}

set mapped {}
set lacking {}
set reach [expr {round($spare_reach * $micron)}]
while {[llength $queue]} {
  set queue [lassign $queue inst]
  set master_name [[$inst getMaster] getName]
  set kind [sized $master_name]
  lassign [centre $inst] x y
  set flop [expr {[$inst findITerm CLK] ne "NULL"}]

  # A clock gate that drives its flops directly has no buffer near them, so a spare flop for its
  # leaf is taken near the gate, weighted three to one against the new flop's connections, to
  # keep the skew.
  set anchor ""
  if {$flop && [gate_of_leaf $inst] ne ""} {
    set anchor [centre [gate_of_leaf $inst]]
  }
  set best [nearest_free $kind $x $y $anchor]
  if {!$flop && ![string match *_cone_* [$inst getName]] && ($best eq "" || [lindex $best 0] > $reach)
      && [dict exists $cones [function_of $master_name]]} {
    set queue [concat [expand_cone $inst] $queue]
    continue
  }
  if {$best eq ""} {
    dict incr lacking "$kind near [format {%.1f %.1f} [expr {double($x) / $micron}] [expr {double($y) / $micron}]] um"
    odb::dbInst_destroy $inst
    continue
  }
  set spare [lindex $best 1]
  lassign [centre $spare] spare_x spare_y
  take_spare $spare
  set record [list [$inst getName] [$spare getName] $master_name [[$spare getMaster] getName] \
    [spare_place [$spare getName]] [format %.1f [expr {double(abs($spare_x - $x) + abs($spare_y - $y)) / $micron}]]]

  if {$flop} {
    # The spare flop keeps its place in its scan chain. The new flop's functional loads move to
    # the spare's output, and the flop that the netlist scanned behind the new one takes its
    # scan input from the new flop's own scan input again. The clock pin joins the new flop's
    # leaf, in its own gating domain.
    set chain_in [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    set spare_output [[$spare findITerm QN] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      if {[[$load getMTerm] getName] eq "SI"} {
        reconnect $load $chain_in
      } else {
        reconnect $load $spare_output
      }
    }
    set leaf [$block findNet [dict get $netlist_clocks [$inst getName]]]
    if {$leaf eq "NULL"} {
      error "eco: no net [dict get $netlist_clocks [$inst getName]] for the clock of [$inst getName]"
    }
    lappend record [[[$spare findITerm CLK] getNet] getName] [$leaf getName]
    reconnect [$spare findITerm D] [[$inst findITerm D] getNet]
    reconnect [$spare findITerm CLK] $leaf
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        reconnect [$spare findITerm [[$iterm getMTerm] getName]] [$iterm getNet]
      }
    }
  }
  lappend mapped $record
  odb::dbInst_destroy $inst
}

# A change that the spares cannot carry stops here, before anything is written, with each
# kind that it lacks and where.
if {[dict size $lacking]} {
  dict for {need count} $lacking {
    puts "eco: lacks $count free spare [expr {$count > 1 ? {cells} : {cell}}] of $need"
  }
  error "eco: the spares cannot carry the change"
}
puts "eco: [llength $mapped] new cells made from spares"

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# scan links
# The spares keep the start's chains, so every flop of the start takes its scan input from its
# start net again, and the hold buffers that the netlist update swept off those links return.
set relinked 0
dict for {name net_name} $start_scan_inputs {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[[$inst findITerm SI] getNet] getName] ne $net_name} {
    reconnect [$inst findITerm SI] [net_named $net_name]
    incr relinked
  }
}
puts "eco: $relinked scan inputs back on their start nets"

# cells that the netlist update swept
# A cell whose output net still has loads and no driver returns to service as in the start. Any
# other is taken out of use: it keeps its kind, place and orientation, its inputs go to the
# nearest spare tie net and its output stays open.
set ties {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_*_tie [$inst getName]]} {
    lappend ties $inst
  }
}

proc nearest_tie {x y} {
  set best ""
  foreach tie $::ties {
    lassign [centre $tie] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $tie]
    }
  }
  foreach iterm [[lindex $best 1] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc in_service {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

# a cell made again takes the supply nets of the start, which no later global connection gives it
proc connect_supplies {inst} {
  foreach pin [dict get $::start_supplies [$inst getName]] {
    lassign $pin pin_name net_name
    set iterm [$inst findITerm $pin_name]
    $iterm connect [[ord::get_db_block] findNet $net_name]
    $iterm setSpecial
  }
}

# A chain of hold buffers returns from its far end, so the search repeats until none returns.
set swept {}
dict for {name place} $start_places {
  if {[$block findInst $name] eq "NULL"} {
    lappend swept $name
  }
}
set returned {}
set found 1
while {$found} {
  set found 0
  foreach name $swept {
    if {[lsearch -exact -index 0 $returned $name] >= 0} {
      continue
    }
    foreach pin [dict get $start_pins $name] {
      lassign $pin pin_name net_name output
      if {$output && [in_service $net_name]} {
        lassign [dict get $start_places $name] master_name x y orient status
        set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        connect_supplies $inst
        foreach start_pin [dict get $start_pins $name] {
          reconnect [$inst findITerm [lindex $start_pin 0]] [net_named [lindex $start_pin 1]]
        }
        lappend returned [list $name $master_name]
        set found 1
        break
      }
    }
  }
}

set restored {}
foreach name $swept {
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  lassign [dict get $start_places $name] master_name x y orient status
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  connect_supplies $inst
  set low [nearest_tie {*}[centre $inst]]
  foreach pin [dict get $start_pins $name] {
    lassign $pin pin_name net_name output
    if {!$output} {
      reconnect [$inst findITerm $pin_name] $low
    }
  }
  $inst setDoNotTouch 1
  lappend restored [list $name $master_name [$low getName]]
}
puts "eco: [llength $returned] swept cells back in service as in the start"
puts "eco: [llength $restored] cells taken out of use, kept in place with their inputs tied"

# hold on the scan links of the spare flops
# A spare flop whose clock pin moved to a later leaf can miss hold on its scan input, which comes
# straight from the flop ahead of it in the chain. Such a link takes a spare buffer.
estimate_parasitics -placement
set buffer_kind [sized [dict get $mix_masters BUF]]
set buffered {}
foreach entry $mapped {
  if {[llength $entry] < 8} {
    continue
  }
  set spare [$block findInst [lindex $entry 1]]
  set path [lindex [find_timing_paths -to [get_pins [$spare getName]/SI] -path_delay min -scenes fast] 0]
  set slack [get_property $path slack]
  if {$slack >= $hold_margin} {
    continue
  }
  lassign [centre $spare] x y
  set best [nearest_free $buffer_kind $x $y]
  if {$best eq ""} {
    error "eco: lacks a free spare $buffer_kind for the scan input of [$spare getName]"
  }
  set buffer [lindex $best 1]
  take_spare $buffer
  set link [odb::dbNet_create $block [$spare getName]_scan_in]
  reconnect [$buffer findITerm A] [[$spare findITerm SI] getNet]
  reconnect [$buffer findITerm Y] $link
  reconnect [$spare findITerm SI] $link
  lappend buffered [list [$spare getName] [$buffer getName] [format %.1f $slack]]
  lappend mapped [list [$spare getName]_scan_in [$buffer getName] - [[$buffer getMaster] getName] \
    [spare_place [$buffer getName]] [format %.1f [expr {double([lindex $best 0]) / $micron}]]]
}
puts "eco: [llength $buffered] scan inputs of spare flops take a spare buffer for hold"

global_route -end_incremental -congestion_report_file $results_dir/eco_congestion.rpt

# detailed routing of the touched nets
set drc_report $results_dir/eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $channel]]]
  close $channel
}

# changes against the start
set final_places [cell_places]
set changed {}
dict for {name place} $final_places {
  if {![dict exists $start_places $name] || [dict get $start_places $name] ne $place} {
    lappend changed $name
  }
}
dict for {name place} $start_places {
  if {![dict exists $final_places $name]} {
    lappend changed $name
  }
}
foreach name $changed {
  puts "eco: $name is not as in the start"
}

set channel [open $results_dir/eco_spares.txt w]
foreach entry $mapped {
  puts $channel [join $entry " "]
}
close $channel
set channel [open $results_dir/eco_swept.txt w]
foreach entry $returned {
  puts $channel "[join $entry { }] in_service"
}
foreach entry $restored {
  puts $channel "[join $entry { }] out_of_use"
}
close $channel

# what stays free for a later change, by place and kind
set left {}
dict for {kind spares} [free_spares] {
  foreach spare $spares {
    set place [spare_place [$spare getName]]
    dict incr left "[expr {[string match tile_* $place] ? {mix} : $place}] $kind"
  }
}
set channel [open $results_dir/eco_spares_left.txt w]
foreach key [lsort [dict keys $left]] {
  puts $channel "$key [dict get $left $key]"
}
close $channel

file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $final_dir/$design.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/eco_route.spef
read_spef $results_dir/eco_route.spef
report_stage eco_route [dict create drc_markers $markers spares_used [llength $mapped] \
  cells_taken_out_of_use [llength $restored] swept_cells_back [llength $returned] scan_inputs_relinked $relinked \
  scan_hold_buffers [llength $buffered] \
  base_cells_changed [llength $changed]]
