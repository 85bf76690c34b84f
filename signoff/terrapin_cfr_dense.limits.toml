kind = "block"
kit = "asap7"
# The dense derivative: the function, clocks, ports and pin sides of terrapin_cfr, with its
# RTL and macros, implemented again in a 2:1 outline at 65% starting utilization in place of
# 48%, so that each of the two instances on the front-end ASIC takes a quarter less area.
# planned cells: a ceiling at twice the specification's estimate of about 51,000 placed cells,
# because synthesis settings alone move the count by half; the window W sets the size itself
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# clocks
[[timing.clock]]
name = "clk_dfe"
modes = ["func"]
period_ns = 1.0172
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_in"
modes = ["func"]
period_ns = 2.0344
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ports
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.815]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_iq_*"
modes = ["func"]
output_ns = [0.0, 0.405]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_env_*"
modes = ["func"]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# latency in core cycles
[[goal]]
figure = "bench_latency_cycles"
max = 160

# outline: the 2:1 die that 65% starting utilization gives, with the base's core margins
# (cells 7,375.8 um2 and macros 2,411.0 um2 in a core of about 86.8 x 173.6 um); a denser
# die also meets it
[[goal]]
figure = "die_area_um2"
max = 16250
