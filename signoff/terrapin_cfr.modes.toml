# the modes of release 1.0 and its revisions, at 983.04 MHz

[[mode]]
name = "func"
sdc = ["constraints/terrapin_cfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/terrapin_cfr_shift.sdc"]
