include = ["signoff/terrapin_cfr_fast.limits.toml", "signoff/power_fast.toml", "signoff/terrapin_cfr.shared.toml"]
name = "terrapin_cfr_fast"
# the base's description with the grade's clocks, written by scripts/grade_design.py
design = "build/fast/design.json"

# The fast speed grade: the frozen RTL and the released testbench, implemented again at
# 1105.92 MHz (clk_in at 552.96 MHz) on the base's outline, pins and macros.
[files]
synth = "build/fast/synth/terrapin_cfr.v"
def = "build/fast/final/terrapin_cfr.def"
gds = "build/fast/final/terrapin_cfr.gds"

[[mode]]
name = "func"
sdc = ["constraints/terrapin_cfr_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/terrapin_cfr_fast_shift.sdc"]

# the grade drops into the base's place at the top level, so its outline, ports and pins (sides,
# layers, shapes and order) are those of the base's final layout
[frozen]
start = "build/final/terrapin_cfr.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a new implementation of the base in the same outline and pins; placement and clock trees are its own"
