include = ["signoff/terrapin_cfr.limits.toml", "signoff/power.toml", "signoff/terrapin_cfr.shared.toml", "signoff/terrapin_cfr.modes.toml"]
design = "build/rev/eco_a/src/design.json"

[files]
synth = "build/rev/eco_a/synth/terrapin_cfr.v"
def = "build/rev/eco_a/final/terrapin_cfr.def"
gds = "build/rev/eco_a/final/terrapin_cfr.gds"

[frozen]
start = "build/final/terrapin_cfr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "hold3751",
  "hold4183",
  "u_lane0.u_env.u_fall.rose$_SDFF_PP0_",
  "u_lane1.u_env.u_fall.rose$_SDFF_PP0_",
  "u_lane2.u_env.u_fall.rose$_SDFF_PP0_",
  "u_lane3.u_env.u_fall.rose$_SDFF_PP0_",
]
reason = "removed: the hold buffers on the scan links into the registers that the new flops now precede, which the netlist update takes off (hold3751, hold4183). Added to the clock tree: the new flop rose of each lane joins the leaf clock net of e_value[15] on the lane's datapath gate."

# ECO limits of the specification
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized"
max = 250

[[goal]]
figure = "eco_moved_share"
value = "cells_moved / placed_cells"
max = 0.02
