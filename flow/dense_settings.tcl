set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/final"}]

# outline
# The core is sized from the netlist at 65% in place of 48%, with the base's aspect ratio and
# margins, which gives 1607 sites by 644 rows and a die of 16,234 um2.
set core_utilization 0.65

# the base's pins, each on its edge and layer and in its order, spread over the shorter edges
set pin_scale_source build/final/terrapin_cfr.def

# macro pin edges
set pin_keepout 3.0

# placement
set place_padding 0
set place_density 0.75

# spare cells
# Each lane's set holds half again as many of each cell, by function and drive, as change A added
# to the worst lane (run R05), beside the lane's forward pass, in LVT because change A sits on a
# single-cycle loop. The general mix is one group in
# each of 60 tiles, about 1% of the cells. The kit has no 2:1 multiplexer, so AO22 with an
# inverter takes its place. Spare flops join the lane gates' or the ungated clock's leaves.
set spare_prefix spare
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 10
set spare_lane_path u_lane%d.u_env.u_fall.*
set spare_lane_cells {
  AO32x1_ASAP7_75t_L 35
  AO32x2_ASAP7_75t_L 2
  OA332x1_ASAP7_75t_L 9
  OA331x1_ASAP7_75t_L 2
  OA22x2_ASAP7_75t_L 2
  OA211x2_ASAP7_75t_L 2
  OA222x2_ASAP7_75t_L 2
  AOI211x1_ASAP7_75t_L 2
  AO22x1_ASAP7_75t_L 3
  NOR2x1_ASAP7_75t_L 2
  INVx1_ASAP7_75t_L 5
  BUFx2_ASAP7_75t_L 3
  SDFHx1_ASAP7_75t_L 2
}
set spare_grid {5 12}
set spare_clock_gates {u_lane*.u_lane_regs.u_clock_gate.u_icg}
set spare_mix {
  INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R
  OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}

# metal-only changes
# A new gate takes a spare of its own kind within a tile's height or so, and is otherwise made
# as a small cone of the mix's functions from the spares beside it.
set spare_reach 15
