# constraints of the small block, with a driving cell on every input as the block's own have
create_clock -name clk -period 900 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 100 -clock clk [get_ports d]
set_output_delay 100 -clock clk [get_ports q]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R \
  -pin Y [all_inputs]
set_load 4 [all_outputs]
