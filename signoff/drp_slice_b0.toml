include = "signoff/drp_slice.limits.toml"
design = "designs/drp_slice_b0.json"
patience = 3

# The B0 round writes the variant b0. A run with -D variant=a0 judges the A0
# database against the B0 constraints.
[vars]
variant = "b0"

[files]
synth = "build/drp_slice/results/asap7/drp_slice/base/1_2_yosys.v"
odb = "build/drp_slice/results/asap7/drp_slice/$variant/6_final.odb"
gds = "build/drp_slice/results/asap7/drp_slice/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["sdc/drp_slice.func.b0.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/drp_slice.shift.b0.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# In shift mode the scan ports take half of the 10 ns period.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Partition budgets: every boundary port is a flop on each side with the top wire
# between, and each side keeps 300 ps of the 909 ps period (the plan, Timing budgets).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.582]
output_ns = [0.0, 0.582]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# In shift mode every other port keeps its functional budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.582]
output_ns = [0.0, 0.582]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# FREEZE
# The ECO starts from the routed A0 slice. Macro places, the supply wiring and
# the wires of the clock nets have no key here, because a layer can only be
# frozen whole, so scripts/signoff/touched.py compares them.
[frozen]
start = "build/drp_slice/results/asap7/drp_slice/a0/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# B0 GOALS
[[goal]]
figure = "setup_slack_ns"
min = 0.0

# A0 has 16,466 instances without fillers and taps, so 4% is 658. A resized
# cell that also moves counts twice here, which makes the bound conservative.
[[goal]]
figure = "touched_instances"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 658
