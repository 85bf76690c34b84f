# The fast speed grade: the base's settings with the changes that its shorter period needs
# (Architecture, "Fast speed grade"). Sourced after the base settings.

# the forward loop keeps change A's reserve of 150 ps at the grade's period
set margins_file constraints/terrapin_cfr_fast_margins.sdc
