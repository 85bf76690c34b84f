include = ["signoff/terrapin_cfr_dense.limits.toml", "signoff/power_dense.toml", "signoff/terrapin_cfr.shared.toml", "signoff/terrapin_cfr.modes.toml"]
name = "terrapin_cfr_dense_eco_b"
design = "build/rev/eco_b/src/design.json"

# change B made in metal only on the dense derivative's routed database, every new cell taken
# from its spares (make dense-eco-b)
[files]
synth = "build/rev/eco_b/synth/terrapin_cfr.v"
def = "build/dense/eco_b/final/terrapin_cfr.def"
gds = "build/dense/eco_b/final/terrapin_cfr.gds"

[frozen]
start = "build/dense/final/terrapin_cfr.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "a change in metal only: every cell of the derivative, fill and taps included, keeps its kind and place, and the change's cells are spares rewired"

# ECO limits of the specification
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized"
max = 250

[[goal]]
figure = "eco_moved_share"
value = "cells_moved / placed_cells"
max = 0.02
