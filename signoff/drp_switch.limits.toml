kind = "block"
kit = "asap7"
cells = 44000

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
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 2.0

# OUTLINE
# The front-end outline at the specification's 46% utilization, 258.174 x 56.160 um.
[[goal]]
figure = "die_area_um2"
max = 14500
