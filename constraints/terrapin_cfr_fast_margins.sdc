# The fast speed grade, at 1105.92 MHz: the base's implementation margins at the grade's
# clk_dfe period of 904.2 ps.

# margins that the implementation keeps beyond the sign-off constraints

# forward recursion
# ECO A adds a term inside this loop, so the base builds it to arrive 150 ps before the setup
# check of the period: 904.2 - 150 = 754 ps, with the usual uncertainty and setup inside
set forward_loop [get_cells {u_lane*.u_env.u_fall.e_value*}]
set_max_delay 754 -from $forward_loop -to $forward_loop
