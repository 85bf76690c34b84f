include = ["signoff/terrapin_cfr_dense.limits.toml", "signoff/power_dense.toml", "signoff/terrapin_cfr.shared.toml", "signoff/terrapin_cfr.modes.toml"]
name = "terrapin_cfr_dense_eco_a"
design = "build/rev/eco_a/src/design.json"

# Change A made in metal only on the dense derivative's routed database, every new cell taken
# from a spare (make dense-eco-a). It is a trial of the spares, judged with --only: the frozen
# base layers, the equivalence with change A's netlist and RTL, and the bench on the netlist.
[files]
synth = "build/rev/eco_a/synth/terrapin_cfr.v"
def = "build/dense/eco_a/final/terrapin_cfr.def"
gds = "build/dense/eco_a/final/terrapin_cfr.gds"

[frozen]
start = "build/dense/final/terrapin_cfr.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "a change in metal only: every cell of the derivative, fill included, keeps its kind and place, and change A's cells are spares rewired"
