# margins that the implementation keeps beyond the sign-off constraints

# forward recursion
# Change A puts a hold mux ahead of every input of the loop register, so every path into it
# arrives 150 ps before the setup check of the period: 904.2 - 150 = 754 ps, with the usual
# uncertainty and setup inside
set forward_loop [get_cells {u_lane*.u_env.u_fall.e_value*}]
set_max_delay 754 -to $forward_loop
