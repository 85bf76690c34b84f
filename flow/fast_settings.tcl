# the forward loop keeps change A's reserve of 150 ps at the grade's period
set margins_file constraints/terrapin_cfr_fast_margins.sdc

# the base's outline: 1870 sites by 748 rows of core inside the base's margins, so that the die
# is the base's 105.3 x 206.28 um, which the grade's 5% more cells fill to 49% at the start
set core_grid {1870 748}
set core_utilization 0.49

# the base's pins, each on its layer and in its place
set pin_source build/final/terrapin_cfr.def
