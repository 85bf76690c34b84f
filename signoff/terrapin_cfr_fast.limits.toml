kind = "block"
kit = "asap7"
# The fast speed grade: the function, outline and pins of terrapin_cfr, clocked at
# 1105.92 MHz (9 x 122.88) with clk_in at 552.96 MHz from the same PLL.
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
period_ns = 0.9042
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_in"
modes = ["func"]
period_ns = 1.8084
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ports: the external delays are those of terrapin_cfr in absolute time, since the
# neighbouring logic, the die edge and the board do not get faster with this block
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

# outline of terrapin_cfr, so that the grade drops into the same place at the top level
[[goal]]
figure = "die_area_um2"
min = 21700
max = 21725
