include = ["signoff/terrapin_cfr.limits.toml", "signoff/power.toml", "signoff/terrapin_cfr.shared.toml", "signoff/terrapin_cfr.modes.toml"]
design = "design.json"

[files]
synth = "build/synth/terrapin_cfr.v"
def = "build/final/terrapin_cfr.def"
gds = "build/final/terrapin_cfr.gds"
