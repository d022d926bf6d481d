include = "signoff/civet_drp.limits.toml"
design = "designs/civet_drp.json"
patience = 4

[files]
synth = "build/civet_drp/results/asap7/civet_drp/base/1_2_yosys.v"
odb = "build/civet_drp/results/asap7/civet_drp/base/6_final.odb"
gds = "build/civet_drp/results/asap7/civet_drp/base/6_final.gds"

[[macro]]
name = "drp_slice"
lef = "build/views/drp_slice.lef"
gds = "build/drp_slice/results/asap7/drp_slice/base/6_final.gds"
lib = { slow = "build/views/drp_slice_slow.lib", fast = "build/views/drp_slice_fast.lib", typical = "build/views/drp_slice_typical.lib" }

[[macro]]
name = "drp_switch"
lef = "build/views/drp_switch.lef"
gds = "build/drp_switch/results/asap7/drp_switch/base/6_final.gds"
lib = { slow = "build/views/drp_switch_slow.lib", fast = "build/views/drp_switch_fast.lib", typical = "build/views/drp_switch_typical.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["sdc/civet_drp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/civet_drp.shift.sdc"]

# PORTS
# Scan ports have no budget in the specification. In functional mode scan_en is
# held at 0 and the chain ends are ordinary flops with half a period outside; in
# shift mode every port has 4 ns of the 10 ns period outside.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "m_rec_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Every input is driven by a BUFx4 of the neighbouring block and every output
# sees a buffer input and about 20 um of wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "reset ports pass a two-flop synchronizer of their own clock for assertion and release"
