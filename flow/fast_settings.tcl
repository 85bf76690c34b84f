# The fast speed grade: the base's settings with the changes that its shorter period needs
# (Architecture, "Fast speed grade"). Sourced after the base settings.

# the forward loop keeps change A's reserve of 150 ps at the grade's period
set margins_file constraints/terrapin_cfr_fast_margins.sdc

# the base's outline: 1870 sites by 748 rows of core inside the base's margins, so that the die
# is the base's 105.3 x 206.28 um and the pins land where the base has them
set core_grid {1870 748}
