# forward pass
changed u_lane[0-3]\.u_env\.u_fall\.e_value\[\d+\]

# rise flag, on the datapath gate with e_value
new u_lane0.u_env.u_fall.rose u_lane0.u_env.u_fall.e_value[15]
new u_lane1.u_env.u_fall.rose u_lane1.u_env.u_fall.e_value[15]
new u_lane2.u_env.u_fall.rose u_lane2.u_env.u_fall.e_value[15]
new u_lane3.u_env.u_fall.rose u_lane3.u_env.u_fall.e_value[15]
