source [file join [file dirname [info script]] .. flow common.tcl]

# Bad input for the ECO stage of the metal-only revisions: the derivative's final database with
# the data input of every spare flop moved off its tie net onto a net of its own, as an earlier
# change would leave a spare flop that it took. The stage counts a spare flop free only while its
# data input is on its group's tie net, so no spare flop is left for a change that adds flops.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set taken 0
set gates 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}_* $name] || [string match *_tie $name]} {
    continue
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    incr gates
    continue
  }
  set data [$inst findITerm D]
  set net [$data getNet]
  if {$net eq "NULL" || ![string match ${spare_prefix}_*_low [$net getName]]} {
    continue
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $data disconnect
  $data connect [odb::dbNet_create $block ${name}_taken_d]
  $inst setDoNotTouch $held
  incr taken
}
if {$taken == 0} {
  error "eco test: the start has no free spare flop to take"
}
puts "eco test: $taken spare flops taken off their tie nets, $gates spare gates left as they were"
write_db $::env(BAD_START)
