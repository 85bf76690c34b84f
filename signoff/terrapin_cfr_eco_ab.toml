include = ["signoff/terrapin_cfr.limits.toml", "signoff/power.toml", "signoff/terrapin_cfr.shared.toml", "signoff/terrapin_cfr.modes.toml"]
design = "build/rev/eco_ab/src/design.json"

[files]
synth = "build/rev/eco_ab/synth/terrapin_cfr.v"
def = "build/rev/eco_ab/final/terrapin_cfr.def"
gds = "build/rev/eco_ab/final/terrapin_cfr.gds"

[frozen]
start = "build/final/terrapin_cfr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "hold3751",
  "hold4183",
  "_070188_",
  "_076378_",
  "_081666_",
  "_085447_",
  "hold4047",
  "hold4075",
  "hold4431",
  "hold4545",
  "u_lane0.u_env.u_fall.rose$_SDFF_PP0_",
  "u_lane1.u_env.u_fall.rose$_SDFF_PP0_",
  "u_lane2.u_env.u_fall.rose$_SDFF_PP0_",
  "u_lane3.u_env.u_fall.rose$_SDFF_PP0_",
  "u_lane0.u_lane_regs.clipped$_SDFFE_PP0P_",
  "u_lane1.u_lane_regs.clipped$_SDFFE_PP0P_",
  "u_lane2.u_lane_regs.clipped$_SDFFE_PP0P_",
  "u_lane3.u_lane_regs.clipped$_SDFFE_PP0P_",
  "u_parser.reply_clipped[0]$_DFFE_PP_",
  "u_parser.reply_clipped[1]$_DFFE_PP_",
  "u_parser.reply_clipped[2]$_DFFE_PP_",
  "u_parser.reply_clipped[3]$_DFFE_PP_",
  "u_lane0.u_out_stage.clipped_word[0]$_DFFE_PP_",
  "u_lane0.u_out_stage.clipped_word[1]$_DFFE_PP_",
  "u_lane1.u_out_stage.clipped_word[0]$_DFFE_PP_",
  "u_lane1.u_out_stage.clipped_word[1]$_DFFE_PP_",
  "u_lane2.u_out_stage.clipped_word[0]$_DFFE_PP_",
  "u_lane2.u_out_stage.clipped_word[1]$_DFFE_PP_",
  "u_lane3.u_out_stage.clipped_word[0]$_DFFE_PP_",
  "u_lane3.u_out_stage.clipped_word[1]$_DFFE_PP_",
]
reason = "removed by change A: the hold buffers on the scan links into the registers that the new flops now precede, which the netlist update takes off (hold3751, hold4183); by change B: the gate of each lane that held m_iq_tdata[3] at 0 during a reply, which change B replaces (_070188_, _076378_, _081666_, _085447_), and the hold buffers on the scan links into the registers that the new flops now precede, which the netlist update takes off (hold4047, hold4075, hold4431, hold4545). Added to the clock tree: the new flop rose of each lane joins the leaf clock net of e_value[15] on the lane's datapath gate; the new flops clipped, reply_clipped[n] and clipped_word[k] join the leaf clock nets of overrun, reply_status and the reply words."

# ECO limits of the specification
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized"
max = 250

[[goal]]
figure = "eco_moved_share"
value = "cells_moved / placed_cells"
max = 0.02
