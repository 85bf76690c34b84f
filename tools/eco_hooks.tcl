source [file join [file dirname [info script]] pnr_hooks.tcl]

# netlist of an ECO
# laypnr's update_netlist keeps the cells and wires of logic that is unchanged, sweeps what no
# longer drives anything and puts new cells next to their connections for the legalizer.
proc take_netlist {file} {
  return [update_netlist $file]
}

# repair after an ECO
# Only cells on failing paths change, nothing moves, and the clock tree stays. Hold repair pads
# only the ends that miss.
dict set tool_options eco_repair_setup [list -few_cells -skip_cell_moves -skip_last_gasp]
dict set tool_options eco_repair_hold [list -hold_missed_only -skip_cell_moves]
