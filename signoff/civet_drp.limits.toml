kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.5

[timing]
max_slew_ns = 0.160

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.005, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.005, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.027]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "m_rec_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_codes_per_cycle"
min = 7.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 15

# OUTLINE
# The specification's 3:2 top on the partitions' height of 285.12 um, about 427.7 x 285.1 um.
[[goal]]
figure = "die_area_um2"
max = 123000
