include = ["signoff/terrapin_cfr_dense.limits.toml", "signoff/power_dense.toml", "signoff/terrapin_cfr.shared.toml", "signoff/terrapin_cfr.modes.toml"]
name = "terrapin_cfr_dense"
design = "design.json"

# The dense derivative: the frozen RTL, the base's synthesized netlist and constraints, laid out
# again in a 2:1 core at 65% starting utilization with spare cells.
[files]
synth = "build/synth/terrapin_cfr.v"
def = "build/dense/final/terrapin_cfr.def"
gds = "build/dense/final/terrapin_cfr.gds"

# the derivative keeps the base's ports and, on each edge, their order; the outline, the pin
# places along the shorter edges, placement and clock trees are its own
[frozen]
start = "build/final/terrapin_cfr.def"
keep = ["ports", "pin_order"]
reason = "the derivative is a new implementation of the base in a smaller outline, with the base's ports on the same edges in the same order"
