# clocks
create_clock -name clk_dfe -period 904.2 [get_ports clk_dfe]
create_clock -name clk_in -period 1808.4 [get_ports clk_in]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional operation holds the scan chains off
set_case_analysis 0 [get_ports scan_en]

# board
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports m_env_*]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have only a typical view, so they carry twice the cells' derate
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

source /opt/signoff/sdc.tcl

# clk_in interface
# the idle scan ports get the data ports' budgets of their chain's clock, so that the stitched
# chains stay timed in this mode too
set outside [at_mean_arrival clk_in]
set_input_delay {*}$outside -max 815 [get_ports {s_axis_* scan_in[8]}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_* scan_in[8]}]
set_output_delay {*}$outside -max 815 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[8]}]

# clk_dfe interface
set outside [at_mean_arrival clk_dfe]
set_input_delay {*}$outside -max 405 [get_ports {scan_in[7:0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7:0]}]
set_output_delay {*}$outside -max 405 [get_ports {m_iq_* scan_out[7:0]}]
set_output_delay {*}$outside -min 0 [get_ports {m_iq_* scan_out[7:0]}]
set_output_delay {*}$outside -max 560 [get_ports m_env_*]
set_output_delay {*}$outside -min 0 [get_ports m_env_*]

# asynchronous resets
# both resets enter two-flop synchronizers, so the wire to the first stage is bounded
# to one clk_dfe period and has no hold check
set_max_delay 904.2 -ignore_clock_latency -from [get_ports {rst_dfe_n rst_in_n}]
set_false_path -hold -from [get_ports {rst_dfe_n rst_in_n}]

# clk_in to clk_dfe
# the capture flops are read by clk_dfe logic only on the load edge in the middle of the clk_in
# period, never on the common edge, so their hold is checked one clk_dfe cycle earlier; the
# toggle that makes the load keeps its hold check. The gearbox's assertion load_off_common_edge,
# on in every testbench run, shows that the load enable is never high on a common edge.
set_multicycle_path -hold -end 1 -from [get_cells {u_lane*.u_in_capture.beat* u_lane*.u_in_capture.captured_*}] -to [get_clocks clk_dfe]
