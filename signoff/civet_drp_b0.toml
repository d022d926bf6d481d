include = "signoff/civet_drp.limits.toml"
design = "designs/civet_drp.json"
patience = 4

# The B0 round writes the variant b0 on the partitions' B0 views. A run with
# -D variant=base -D views=build/views -D partitions=a0 judges the A0 top
# against the B0 constraints.
[vars]
variant = "b0"
views = "build/views/b0"
partitions = "b0"

[files]
synth = "build/civet_drp/results/asap7/civet_drp/base/1_2_yosys.v"
odb = "build/civet_drp/results/asap7/civet_drp/$variant/6_final.odb"
gds = "build/civet_drp/results/asap7/civet_drp/$variant/6_final.gds"

[[macro]]
name = "drp_slice"
lef = "$views/drp_slice.lef"
gds = "build/drp_slice/results/asap7/drp_slice/$partitions/6_final.gds"
lib = { slow = "$views/drp_slice_slow.lib", fast = "$views/drp_slice_fast.lib", typical = "$views/drp_slice_typical.lib" }

[[macro]]
name = "drp_switch"
lef = "$views/drp_switch.lef"
gds = "build/drp_switch/results/asap7/drp_switch/$partitions/6_final.gds"
lib = { slow = "$views/drp_switch_slow.lib", fast = "$views/drp_switch_fast.lib", typical = "$views/drp_switch_typical.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["sdc/civet_drp.func.b0.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/civet_drp.shift.b0.sdc"]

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "only bits 1:0 of CONTROL and ERROR are writable, so the other write data bits and their byte strobes are read by nothing (the interface note, Registers)"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register block answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

# FREEZE
# The top's A0 database is the routed variant base. Partition and macro
# places, the supply wiring and the wires of the clock nets have no key here,
# because a layer can only be frozen whole, so scripts/signoff/touched.py
# compares them.
[frozen]
start = "build/civet_drp/results/asap7/civet_drp/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# B0 GOALS
[[goal]]
figure = "setup_slack_ns"
min = 0.0

# A0 has 33,794 instances without fillers and taps, so 4% is 1,351. A resized
# cell that also moves counts twice here, which makes the bound conservative.
[[goal]]
figure = "touched_instances"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1351

[power]
# Feed points where M8 straps of the chip every 43.2 um cross the top's
# M7 straps, written by scripts/power_sources.py from the top's database.
sources.VDD = [["M7", 3.024, 21.600], ["M7", 3.024, 64.800], ["M7", 3.024, 108.000], ["M7", 3.024, 151.200], ["M7", 3.024, 194.400], ["M7", 3.024, 237.600], ["M7", 3.024, 280.800], ["M7", 8.400, 21.600], ["M7", 8.400, 64.800], ["M7", 8.400, 108.000], ["M7", 8.400, 151.200], ["M7", 8.400, 194.400], ["M7", 8.400, 237.600], ["M7", 8.400, 280.800], ["M7", 13.776, 21.600], ["M7", 13.776, 64.800], ["M7", 13.776, 108.000], ["M7", 13.776, 151.200], ["M7", 13.776, 194.400], ["M7", 13.776, 237.600], ["M7", 13.776, 280.800], ["M7", 19.152, 21.600], ["M7", 19.152, 64.800], ["M7", 19.152, 108.000], ["M7", 19.152, 151.200], ["M7", 19.152, 194.400], ["M7", 19.152, 237.600], ["M7", 19.152, 280.800], ["M7", 24.528, 21.600], ["M7", 24.528, 64.800], ["M7", 24.528, 108.000], ["M7", 24.528, 151.200], ["M7", 24.528, 194.400], ["M7", 24.528, 237.600], ["M7", 24.528, 280.800], ["M7", 29.904, 21.600], ["M7", 29.904, 64.800], ["M7", 29.904, 108.000], ["M7", 29.904, 151.200], ["M7", 29.904, 194.400], ["M7", 29.904, 237.600], ["M7", 29.904, 280.800], ["M7", 35.280, 21.600], ["M7", 35.280, 64.800], ["M7", 35.280, 108.000], ["M7", 35.280, 151.200], ["M7", 35.280, 194.400], ["M7", 35.280, 237.600], ["M7", 35.280, 280.800], ["M7", 40.656, 21.600], ["M7", 40.656, 64.800], ["M7", 40.656, 108.000], ["M7", 40.656, 151.200], ["M7", 40.656, 194.400], ["M7", 40.656, 237.600], ["M7", 40.656, 280.800], ["M7", 46.032, 21.600], ["M7", 46.032, 64.800], ["M7", 46.032, 108.000], ["M7", 46.032, 151.200], ["M7", 46.032, 194.400], ["M7", 46.032, 237.600], ["M7", 46.032, 280.800], ["M7", 51.408, 21.600], ["M7", 51.408, 64.800], ["M7", 51.408, 108.000], ["M7", 51.408, 151.200], ["M7", 51.408, 194.400], ["M7", 51.408, 237.600], ["M7", 51.408, 280.800], ["M7", 56.784, 21.600], ["M7", 56.784, 64.800], ["M7", 56.784, 108.000], ["M7", 56.784, 151.200], ["M7", 56.784, 194.400], ["M7", 56.784, 237.600], ["M7", 56.784, 280.800], ["M7", 62.160, 21.600], ["M7", 62.160, 64.800], ["M7", 62.160, 108.000], ["M7", 62.160, 151.200], ["M7", 62.160, 194.400], ["M7", 62.160, 237.600], ["M7", 62.160, 280.800], ["M7", 67.536, 21.600], ["M7", 67.536, 64.800], ["M7", 67.536, 108.000], ["M7", 67.536, 151.200], ["M7", 67.536, 194.400], ["M7", 67.536, 237.600], ["M7", 67.536, 280.800], ["M7", 72.912, 21.600], ["M7", 72.912, 64.800], ["M7", 72.912, 108.000], ["M7", 72.912, 151.200], ["M7", 72.912, 194.400], ["M7", 72.912, 237.600], ["M7", 72.912, 280.800], ["M7", 78.288, 21.600], ["M7", 78.288, 64.800], ["M7", 78.288, 108.000], ["M7", 78.288, 151.200], ["M7", 78.288, 194.400], ["M7", 78.288, 237.600], ["M7", 78.288, 280.800], ["M7", 83.664, 21.600], ["M7", 83.664, 64.800], ["M7", 83.664, 108.000], ["M7", 83.664, 151.200], ["M7", 83.664, 194.400], ["M7", 83.664, 237.600], ["M7", 83.664, 280.800], ["M7", 89.040, 21.600], ["M7", 89.040, 64.800], ["M7", 89.040, 108.000], ["M7", 89.040, 151.200], ["M7", 89.040, 194.400], ["M7", 89.040, 237.600], ["M7", 89.040, 280.800], ["M7", 94.416, 21.600], ["M7", 94.416, 64.800], ["M7", 94.416, 108.000], ["M7", 94.416, 151.200], ["M7", 94.416, 194.400], ["M7", 94.416, 237.600], ["M7", 94.416, 280.800], ["M7", 99.792, 21.600], ["M7", 99.792, 64.800], ["M7", 99.792, 108.000], ["M7", 99.792, 151.200], ["M7", 99.792, 194.400], ["M7", 99.792, 237.600], ["M7", 99.792, 280.800], ["M7", 105.168, 21.600], ["M7", 105.168, 64.800], ["M7", 105.168, 108.000], ["M7", 105.168, 151.200], ["M7", 105.168, 194.400], ["M7", 105.168, 237.600], ["M7", 105.168, 280.800], ["M7", 110.544, 21.600], ["M7", 110.544, 64.800], ["M7", 110.544, 108.000], ["M7", 110.544, 151.200], ["M7", 110.544, 194.400], ["M7", 110.544, 237.600], ["M7", 110.544, 280.800], ["M7", 115.920, 21.600], ["M7", 115.920, 64.800], ["M7", 115.920, 108.000], ["M7", 115.920, 151.200], ["M7", 115.920, 194.400], ["M7", 115.920, 237.600], ["M7", 115.920, 280.800], ["M7", 121.296, 21.600], ["M7", 121.296, 64.800], ["M7", 121.296, 108.000], ["M7", 121.296, 151.200], ["M7", 121.296, 194.400], ["M7", 121.296, 237.600], ["M7", 121.296, 280.800], ["M7", 126.672, 21.600], ["M7", 126.672, 64.800], ["M7", 126.672, 108.000], ["M7", 126.672, 151.200], ["M7", 126.672, 194.400], ["M7", 126.672, 237.600], ["M7", 126.672, 280.800], ["M7", 132.048, 21.600], ["M7", 132.048, 64.800], ["M7", 132.048, 108.000], ["M7", 132.048, 151.200], ["M7", 132.048, 194.400], ["M7", 132.048, 237.600], ["M7", 132.048, 280.800], ["M7", 137.424, 21.600], ["M7", 137.424, 64.800], ["M7", 137.424, 108.000], ["M7", 137.424, 151.200], ["M7", 137.424, 194.400], ["M7", 137.424, 237.600], ["M7", 137.424, 280.800], ["M7", 142.800, 21.600], ["M7", 142.800, 64.800], ["M7", 142.800, 108.000], ["M7", 142.800, 151.200], ["M7", 142.800, 194.400], ["M7", 142.800, 237.600], ["M7", 142.800, 280.800], ["M7", 148.176, 21.600], ["M7", 148.176, 64.800], ["M7", 148.176, 108.000], ["M7", 148.176, 151.200], ["M7", 148.176, 194.400], ["M7", 148.176, 237.600], ["M7", 148.176, 280.800], ["M7", 153.552, 21.600], ["M7", 153.552, 64.800], ["M7", 153.552, 108.000], ["M7", 153.552, 151.200], ["M7", 153.552, 194.400], ["M7", 153.552, 237.600], ["M7", 153.552, 280.800], ["M7", 158.928, 21.600], ["M7", 158.928, 64.800], ["M7", 158.928, 108.000], ["M7", 158.928, 151.200], ["M7", 158.928, 194.400], ["M7", 158.928, 237.600], ["M7", 158.928, 280.800], ["M7", 164.304, 21.600], ["M7", 164.304, 64.800], ["M7", 164.304, 108.000], ["M7", 164.304, 151.200], ["M7", 164.304, 194.400], ["M7", 164.304, 237.600], ["M7", 164.304, 280.800], ["M7", 169.680, 21.600], ["M7", 169.680, 64.800], ["M7", 169.680, 108.000], ["M7", 169.680, 151.200], ["M7", 169.680, 194.400], ["M7", 169.680, 237.600], ["M7", 169.680, 280.800], ["M7", 175.056, 21.600], ["M7", 175.056, 64.800], ["M7", 175.056, 108.000], ["M7", 175.056, 151.200], ["M7", 175.056, 194.400], ["M7", 175.056, 237.600], ["M7", 175.056, 280.800], ["M7", 180.432, 21.600], ["M7", 180.432, 64.800], ["M7", 180.432, 108.000], ["M7", 180.432, 151.200], ["M7", 180.432, 194.400], ["M7", 180.432, 237.600], ["M7", 180.432, 280.800], ["M7", 185.808, 21.600], ["M7", 185.808, 64.800], ["M7", 185.808, 108.000], ["M7", 185.808, 151.200], ["M7", 185.808, 194.400], ["M7", 185.808, 237.600], ["M7", 185.808, 280.800], ["M7", 191.184, 21.600], ["M7", 191.184, 64.800], ["M7", 191.184, 108.000], ["M7", 191.184, 151.200], ["M7", 191.184, 194.400], ["M7", 191.184, 237.600], ["M7", 191.184, 280.800], ["M7", 196.560, 21.600], ["M7", 196.560, 64.800], ["M7", 196.560, 108.000], ["M7", 196.560, 151.200], ["M7", 196.560, 194.400], ["M7", 196.560, 237.600], ["M7", 196.560, 280.800], ["M7", 201.936, 21.600], ["M7", 201.936, 64.800], ["M7", 201.936, 108.000], ["M7", 201.936, 151.200], ["M7", 201.936, 194.400], ["M7", 201.936, 237.600], ["M7", 201.936, 280.800], ["M7", 207.312, 21.600], ["M7", 207.312, 64.800], ["M7", 207.312, 108.000], ["M7", 207.312, 151.200], ["M7", 207.312, 194.400], ["M7", 207.312, 237.600], ["M7", 207.312, 280.800], ["M7", 212.688, 21.600], ["M7", 212.688, 64.800], ["M7", 212.688, 108.000], ["M7", 212.688, 151.200], ["M7", 212.688, 194.400], ["M7", 212.688, 237.600], ["M7", 212.688, 280.800], ["M7", 218.064, 21.600], ["M7", 218.064, 64.800], ["M7", 218.064, 108.000], ["M7", 218.064, 151.200], ["M7", 218.064, 194.400], ["M7", 218.064, 237.600], ["M7", 218.064, 280.800], ["M7", 223.440, 21.600], ["M7", 223.440, 64.800], ["M7", 223.440, 108.000], ["M7", 223.440, 151.200], ["M7", 223.440, 194.400], ["M7", 223.440, 237.600], ["M7", 223.440, 280.800], ["M7", 228.816, 21.600], ["M7", 228.816, 64.800], ["M7", 228.816, 108.000], ["M7", 228.816, 151.200], ["M7", 228.816, 194.400], ["M7", 228.816, 237.600], ["M7", 228.816, 280.800], ["M7", 234.192, 21.600], ["M7", 234.192, 64.800], ["M7", 234.192, 108.000], ["M7", 234.192, 151.200], ["M7", 234.192, 194.400], ["M7", 234.192, 237.600], ["M7", 234.192, 280.800], ["M7", 239.568, 21.600], ["M7", 239.568, 64.800], ["M7", 239.568, 108.000], ["M7", 239.568, 151.200], ["M7", 239.568, 194.400], ["M7", 239.568, 237.600], ["M7", 239.568, 280.800], ["M7", 244.944, 21.600], ["M7", 244.944, 64.800], ["M7", 244.944, 108.000], ["M7", 244.944, 151.200], ["M7", 244.944, 194.400], ["M7", 244.944, 237.600], ["M7", 244.944, 280.800], ["M7", 250.320, 21.600], ["M7", 250.320, 64.800], ["M7", 250.320, 108.000], ["M7", 250.320, 151.200], ["M7", 250.320, 194.400], ["M7", 250.320, 237.600], ["M7", 250.320, 280.800], ["M7", 255.696, 21.600], ["M7", 255.696, 64.800], ["M7", 255.696, 108.000], ["M7", 255.696, 151.200], ["M7", 255.696, 194.400], ["M7", 255.696, 237.600], ["M7", 255.696, 280.800], ["M7", 261.072, 21.600], ["M7", 261.072, 64.800], ["M7", 261.072, 108.000], ["M7", 261.072, 151.200], ["M7", 261.072, 194.400], ["M7", 261.072, 237.600], ["M7", 261.072, 280.800], ["M7", 266.448, 21.600], ["M7", 266.448, 64.800], ["M7", 266.448, 108.000], ["M7", 266.448, 151.200], ["M7", 266.448, 194.400], ["M7", 266.448, 237.600], ["M7", 266.448, 280.800], ["M7", 271.824, 21.600], ["M7", 271.824, 64.800], ["M7", 271.824, 108.000], ["M7", 271.824, 151.200], ["M7", 271.824, 194.400], ["M7", 271.824, 237.600], ["M7", 271.824, 280.800], ["M7", 277.200, 21.600], ["M7", 277.200, 64.800], ["M7", 277.200, 108.000], ["M7", 277.200, 151.200], ["M7", 277.200, 194.400], ["M7", 277.200, 237.600], ["M7", 277.200, 280.800], ["M7", 282.576, 21.600], ["M7", 282.576, 64.800], ["M7", 282.576, 108.000], ["M7", 282.576, 151.200], ["M7", 282.576, 194.400], ["M7", 282.576, 237.600], ["M7", 282.576, 280.800], ["M7", 287.952, 21.600], ["M7", 287.952, 64.800], ["M7", 287.952, 108.000], ["M7", 287.952, 151.200], ["M7", 287.952, 194.400], ["M7", 287.952, 237.600], ["M7", 287.952, 280.800], ["M7", 293.328, 21.600], ["M7", 293.328, 64.800], ["M7", 293.328, 108.000], ["M7", 293.328, 151.200], ["M7", 293.328, 194.400], ["M7", 293.328, 237.600], ["M7", 293.328, 280.800], ["M7", 298.704, 21.600], ["M7", 298.704, 64.800], ["M7", 298.704, 108.000], ["M7", 298.704, 151.200], ["M7", 298.704, 194.400], ["M7", 298.704, 237.600], ["M7", 298.704, 280.800], ["M7", 304.080, 21.600], ["M7", 304.080, 64.800], ["M7", 304.080, 108.000], ["M7", 304.080, 151.200], ["M7", 304.080, 194.400], ["M7", 304.080, 237.600], ["M7", 304.080, 280.800], ["M7", 309.456, 21.600], ["M7", 309.456, 64.800], ["M7", 309.456, 108.000], ["M7", 309.456, 151.200], ["M7", 309.456, 194.400], ["M7", 309.456, 237.600], ["M7", 309.456, 280.800], ["M7", 314.832, 21.600], ["M7", 314.832, 64.800], ["M7", 314.832, 108.000], ["M7", 314.832, 151.200], ["M7", 314.832, 194.400], ["M7", 314.832, 237.600], ["M7", 314.832, 280.800], ["M7", 320.208, 21.600], ["M7", 320.208, 64.800], ["M7", 320.208, 108.000], ["M7", 320.208, 151.200], ["M7", 320.208, 194.400], ["M7", 320.208, 237.600], ["M7", 320.208, 280.800], ["M7", 325.584, 21.600], ["M7", 325.584, 64.800], ["M7", 325.584, 108.000], ["M7", 325.584, 151.200], ["M7", 325.584, 194.400], ["M7", 325.584, 237.600], ["M7", 325.584, 280.800], ["M7", 330.960, 21.600], ["M7", 330.960, 64.800], ["M7", 330.960, 108.000], ["M7", 330.960, 151.200], ["M7", 330.960, 194.400], ["M7", 330.960, 237.600], ["M7", 330.960, 280.800], ["M7", 336.336, 21.600], ["M7", 336.336, 64.800], ["M7", 336.336, 108.000], ["M7", 336.336, 151.200], ["M7", 336.336, 194.400], ["M7", 336.336, 237.600], ["M7", 336.336, 280.800], ["M7", 341.712, 21.600], ["M7", 341.712, 64.800], ["M7", 341.712, 108.000], ["M7", 341.712, 151.200], ["M7", 341.712, 194.400], ["M7", 341.712, 237.600], ["M7", 341.712, 280.800], ["M7", 347.088, 21.600], ["M7", 347.088, 64.800], ["M7", 347.088, 108.000], ["M7", 347.088, 151.200], ["M7", 347.088, 194.400], ["M7", 347.088, 237.600], ["M7", 347.088, 280.800], ["M7", 352.464, 21.600], ["M7", 352.464, 64.800], ["M7", 352.464, 108.000], ["M7", 352.464, 151.200], ["M7", 352.464, 194.400], ["M7", 352.464, 237.600], ["M7", 352.464, 280.800], ["M7", 357.840, 21.600], ["M7", 357.840, 64.800], ["M7", 357.840, 108.000], ["M7", 357.840, 151.200], ["M7", 357.840, 194.400], ["M7", 357.840, 237.600], ["M7", 357.840, 280.800], ["M7", 363.216, 21.600], ["M7", 363.216, 64.800], ["M7", 363.216, 108.000], ["M7", 363.216, 151.200], ["M7", 363.216, 194.400], ["M7", 363.216, 237.600], ["M7", 363.216, 280.800], ["M7", 368.592, 21.600], ["M7", 368.592, 64.800], ["M7", 368.592, 108.000], ["M7", 368.592, 151.200], ["M7", 368.592, 194.400], ["M7", 368.592, 237.600], ["M7", 368.592, 280.800], ["M7", 373.968, 21.600], ["M7", 373.968, 64.800], ["M7", 373.968, 108.000], ["M7", 373.968, 151.200], ["M7", 373.968, 194.400], ["M7", 373.968, 237.600], ["M7", 373.968, 280.800], ["M7", 379.344, 21.600], ["M7", 379.344, 64.800], ["M7", 379.344, 108.000], ["M7", 379.344, 151.200], ["M7", 379.344, 194.400], ["M7", 379.344, 237.600], ["M7", 379.344, 280.800]]
sources.VSS = [["M7", 0.464, 21.600], ["M7", 0.464, 64.800], ["M7", 0.464, 108.000], ["M7", 0.464, 151.200], ["M7", 0.464, 194.400], ["M7", 0.464, 237.600], ["M7", 0.464, 280.800], ["M7", 5.840, 21.600], ["M7", 5.840, 64.800], ["M7", 5.840, 108.000], ["M7", 5.840, 151.200], ["M7", 5.840, 194.400], ["M7", 5.840, 237.600], ["M7", 5.840, 280.800], ["M7", 11.216, 21.600], ["M7", 11.216, 64.800], ["M7", 11.216, 108.000], ["M7", 11.216, 151.200], ["M7", 11.216, 194.400], ["M7", 11.216, 237.600], ["M7", 11.216, 280.800], ["M7", 16.592, 21.600], ["M7", 16.592, 64.800], ["M7", 16.592, 108.000], ["M7", 16.592, 151.200], ["M7", 16.592, 194.400], ["M7", 16.592, 237.600], ["M7", 16.592, 280.800], ["M7", 21.968, 21.600], ["M7", 21.968, 64.800], ["M7", 21.968, 108.000], ["M7", 21.968, 151.200], ["M7", 21.968, 194.400], ["M7", 21.968, 237.600], ["M7", 21.968, 280.800], ["M7", 27.344, 21.600], ["M7", 27.344, 64.800], ["M7", 27.344, 108.000], ["M7", 27.344, 151.200], ["M7", 27.344, 194.400], ["M7", 27.344, 237.600], ["M7", 27.344, 280.800], ["M7", 32.720, 21.600], ["M7", 32.720, 64.800], ["M7", 32.720, 108.000], ["M7", 32.720, 151.200], ["M7", 32.720, 194.400], ["M7", 32.720, 237.600], ["M7", 32.720, 280.800], ["M7", 38.096, 21.600], ["M7", 38.096, 64.800], ["M7", 38.096, 108.000], ["M7", 38.096, 151.200], ["M7", 38.096, 194.400], ["M7", 38.096, 237.600], ["M7", 38.096, 280.800], ["M7", 43.472, 21.600], ["M7", 43.472, 64.800], ["M7", 43.472, 108.000], ["M7", 43.472, 151.200], ["M7", 43.472, 194.400], ["M7", 43.472, 237.600], ["M7", 43.472, 280.800], ["M7", 48.848, 21.600], ["M7", 48.848, 64.800], ["M7", 48.848, 108.000], ["M7", 48.848, 151.200], ["M7", 48.848, 194.400], ["M7", 48.848, 237.600], ["M7", 48.848, 280.800], ["M7", 54.224, 21.600], ["M7", 54.224, 64.800], ["M7", 54.224, 108.000], ["M7", 54.224, 151.200], ["M7", 54.224, 194.400], ["M7", 54.224, 237.600], ["M7", 54.224, 280.800], ["M7", 59.600, 21.600], ["M7", 59.600, 64.800], ["M7", 59.600, 108.000], ["M7", 59.600, 151.200], ["M7", 59.600, 194.400], ["M7", 59.600, 237.600], ["M7", 59.600, 280.800], ["M7", 64.976, 21.600], ["M7", 64.976, 64.800], ["M7", 64.976, 108.000], ["M7", 64.976, 151.200], ["M7", 64.976, 194.400], ["M7", 64.976, 237.600], ["M7", 64.976, 280.800], ["M7", 70.352, 21.600], ["M7", 70.352, 64.800], ["M7", 70.352, 108.000], ["M7", 70.352, 151.200], ["M7", 70.352, 194.400], ["M7", 70.352, 237.600], ["M7", 70.352, 280.800], ["M7", 75.728, 21.600], ["M7", 75.728, 64.800], ["M7", 75.728, 108.000], ["M7", 75.728, 151.200], ["M7", 75.728, 194.400], ["M7", 75.728, 237.600], ["M7", 75.728, 280.800], ["M7", 81.104, 21.600], ["M7", 81.104, 64.800], ["M7", 81.104, 108.000], ["M7", 81.104, 151.200], ["M7", 81.104, 194.400], ["M7", 81.104, 237.600], ["M7", 81.104, 280.800], ["M7", 86.480, 21.600], ["M7", 86.480, 64.800], ["M7", 86.480, 108.000], ["M7", 86.480, 151.200], ["M7", 86.480, 194.400], ["M7", 86.480, 237.600], ["M7", 86.480, 280.800], ["M7", 91.856, 21.600], ["M7", 91.856, 64.800], ["M7", 91.856, 108.000], ["M7", 91.856, 151.200], ["M7", 91.856, 194.400], ["M7", 91.856, 237.600], ["M7", 91.856, 280.800], ["M7", 97.232, 21.600], ["M7", 97.232, 64.800], ["M7", 97.232, 108.000], ["M7", 97.232, 151.200], ["M7", 97.232, 194.400], ["M7", 97.232, 237.600], ["M7", 97.232, 280.800], ["M7", 102.608, 21.600], ["M7", 102.608, 64.800], ["M7", 102.608, 108.000], ["M7", 102.608, 151.200], ["M7", 102.608, 194.400], ["M7", 102.608, 237.600], ["M7", 102.608, 280.800], ["M7", 107.984, 21.600], ["M7", 107.984, 64.800], ["M7", 107.984, 108.000], ["M7", 107.984, 151.200], ["M7", 107.984, 194.400], ["M7", 107.984, 237.600], ["M7", 107.984, 280.800], ["M7", 113.360, 21.600], ["M7", 113.360, 64.800], ["M7", 113.360, 108.000], ["M7", 113.360, 151.200], ["M7", 113.360, 194.400], ["M7", 113.360, 237.600], ["M7", 113.360, 280.800], ["M7", 118.736, 21.600], ["M7", 118.736, 64.800], ["M7", 118.736, 108.000], ["M7", 118.736, 151.200], ["M7", 118.736, 194.400], ["M7", 118.736, 237.600], ["M7", 118.736, 280.800], ["M7", 124.112, 21.600], ["M7", 124.112, 64.800], ["M7", 124.112, 108.000], ["M7", 124.112, 151.200], ["M7", 124.112, 194.400], ["M7", 124.112, 237.600], ["M7", 124.112, 280.800], ["M7", 129.488, 21.600], ["M7", 129.488, 64.800], ["M7", 129.488, 108.000], ["M7", 129.488, 151.200], ["M7", 129.488, 194.400], ["M7", 129.488, 237.600], ["M7", 129.488, 280.800], ["M7", 134.864, 21.600], ["M7", 134.864, 64.800], ["M7", 134.864, 108.000], ["M7", 134.864, 151.200], ["M7", 134.864, 194.400], ["M7", 134.864, 237.600], ["M7", 134.864, 280.800], ["M7", 140.240, 21.600], ["M7", 140.240, 64.800], ["M7", 140.240, 108.000], ["M7", 140.240, 151.200], ["M7", 140.240, 194.400], ["M7", 140.240, 237.600], ["M7", 140.240, 280.800], ["M7", 145.616, 21.600], ["M7", 145.616, 64.800], ["M7", 145.616, 108.000], ["M7", 145.616, 151.200], ["M7", 145.616, 194.400], ["M7", 145.616, 237.600], ["M7", 145.616, 280.800], ["M7", 150.992, 21.600], ["M7", 150.992, 64.800], ["M7", 150.992, 108.000], ["M7", 150.992, 151.200], ["M7", 150.992, 194.400], ["M7", 150.992, 237.600], ["M7", 150.992, 280.800], ["M7", 156.368, 21.600], ["M7", 156.368, 64.800], ["M7", 156.368, 108.000], ["M7", 156.368, 151.200], ["M7", 156.368, 194.400], ["M7", 156.368, 237.600], ["M7", 156.368, 280.800], ["M7", 161.744, 21.600], ["M7", 161.744, 64.800], ["M7", 161.744, 108.000], ["M7", 161.744, 151.200], ["M7", 161.744, 194.400], ["M7", 161.744, 237.600], ["M7", 161.744, 280.800], ["M7", 167.120, 21.600], ["M7", 167.120, 64.800], ["M7", 167.120, 108.000], ["M7", 167.120, 151.200], ["M7", 167.120, 194.400], ["M7", 167.120, 237.600], ["M7", 167.120, 280.800], ["M7", 172.496, 21.600], ["M7", 172.496, 64.800], ["M7", 172.496, 108.000], ["M7", 172.496, 151.200], ["M7", 172.496, 194.400], ["M7", 172.496, 237.600], ["M7", 172.496, 280.800], ["M7", 177.872, 21.600], ["M7", 177.872, 64.800], ["M7", 177.872, 108.000], ["M7", 177.872, 151.200], ["M7", 177.872, 194.400], ["M7", 177.872, 237.600], ["M7", 177.872, 280.800], ["M7", 183.248, 21.600], ["M7", 183.248, 64.800], ["M7", 183.248, 108.000], ["M7", 183.248, 151.200], ["M7", 183.248, 194.400], ["M7", 183.248, 237.600], ["M7", 183.248, 280.800], ["M7", 188.624, 21.600], ["M7", 188.624, 64.800], ["M7", 188.624, 108.000], ["M7", 188.624, 151.200], ["M7", 188.624, 194.400], ["M7", 188.624, 237.600], ["M7", 188.624, 280.800], ["M7", 194.000, 21.600], ["M7", 194.000, 64.800], ["M7", 194.000, 108.000], ["M7", 194.000, 151.200], ["M7", 194.000, 194.400], ["M7", 194.000, 237.600], ["M7", 194.000, 280.800], ["M7", 199.376, 21.600], ["M7", 199.376, 64.800], ["M7", 199.376, 108.000], ["M7", 199.376, 151.200], ["M7", 199.376, 194.400], ["M7", 199.376, 237.600], ["M7", 199.376, 280.800], ["M7", 204.752, 21.600], ["M7", 204.752, 64.800], ["M7", 204.752, 108.000], ["M7", 204.752, 151.200], ["M7", 204.752, 194.400], ["M7", 204.752, 237.600], ["M7", 204.752, 280.800], ["M7", 210.128, 21.600], ["M7", 210.128, 64.800], ["M7", 210.128, 108.000], ["M7", 210.128, 151.200], ["M7", 210.128, 194.400], ["M7", 210.128, 237.600], ["M7", 210.128, 280.800], ["M7", 215.504, 21.600], ["M7", 215.504, 64.800], ["M7", 215.504, 108.000], ["M7", 215.504, 151.200], ["M7", 215.504, 194.400], ["M7", 215.504, 237.600], ["M7", 215.504, 280.800], ["M7", 220.880, 21.600], ["M7", 220.880, 64.800], ["M7", 220.880, 108.000], ["M7", 220.880, 151.200], ["M7", 220.880, 194.400], ["M7", 220.880, 237.600], ["M7", 220.880, 280.800], ["M7", 226.256, 21.600], ["M7", 226.256, 64.800], ["M7", 226.256, 108.000], ["M7", 226.256, 151.200], ["M7", 226.256, 194.400], ["M7", 226.256, 237.600], ["M7", 226.256, 280.800], ["M7", 231.632, 21.600], ["M7", 231.632, 64.800], ["M7", 231.632, 108.000], ["M7", 231.632, 151.200], ["M7", 231.632, 194.400], ["M7", 231.632, 237.600], ["M7", 231.632, 280.800], ["M7", 237.008, 21.600], ["M7", 237.008, 64.800], ["M7", 237.008, 108.000], ["M7", 237.008, 151.200], ["M7", 237.008, 194.400], ["M7", 237.008, 237.600], ["M7", 237.008, 280.800], ["M7", 242.384, 21.600], ["M7", 242.384, 64.800], ["M7", 242.384, 108.000], ["M7", 242.384, 151.200], ["M7", 242.384, 194.400], ["M7", 242.384, 237.600], ["M7", 242.384, 280.800], ["M7", 247.760, 21.600], ["M7", 247.760, 64.800], ["M7", 247.760, 108.000], ["M7", 247.760, 151.200], ["M7", 247.760, 194.400], ["M7", 247.760, 237.600], ["M7", 247.760, 280.800], ["M7", 253.136, 21.600], ["M7", 253.136, 64.800], ["M7", 253.136, 108.000], ["M7", 253.136, 151.200], ["M7", 253.136, 194.400], ["M7", 253.136, 237.600], ["M7", 253.136, 280.800], ["M7", 258.512, 21.600], ["M7", 258.512, 64.800], ["M7", 258.512, 108.000], ["M7", 258.512, 151.200], ["M7", 258.512, 194.400], ["M7", 258.512, 237.600], ["M7", 258.512, 280.800], ["M7", 263.888, 21.600], ["M7", 263.888, 64.800], ["M7", 263.888, 108.000], ["M7", 263.888, 151.200], ["M7", 263.888, 194.400], ["M7", 263.888, 237.600], ["M7", 263.888, 280.800], ["M7", 269.264, 21.600], ["M7", 269.264, 64.800], ["M7", 269.264, 108.000], ["M7", 269.264, 151.200], ["M7", 269.264, 194.400], ["M7", 269.264, 237.600], ["M7", 269.264, 280.800], ["M7", 274.640, 21.600], ["M7", 274.640, 64.800], ["M7", 274.640, 108.000], ["M7", 274.640, 151.200], ["M7", 274.640, 194.400], ["M7", 274.640, 237.600], ["M7", 274.640, 280.800], ["M7", 280.016, 21.600], ["M7", 280.016, 64.800], ["M7", 280.016, 108.000], ["M7", 280.016, 151.200], ["M7", 280.016, 194.400], ["M7", 280.016, 237.600], ["M7", 280.016, 280.800], ["M7", 285.392, 21.600], ["M7", 285.392, 64.800], ["M7", 285.392, 108.000], ["M7", 285.392, 151.200], ["M7", 285.392, 194.400], ["M7", 285.392, 237.600], ["M7", 285.392, 280.800], ["M7", 290.768, 21.600], ["M7", 290.768, 64.800], ["M7", 290.768, 108.000], ["M7", 290.768, 151.200], ["M7", 290.768, 194.400], ["M7", 290.768, 237.600], ["M7", 290.768, 280.800], ["M7", 296.144, 21.600], ["M7", 296.144, 64.800], ["M7", 296.144, 108.000], ["M7", 296.144, 151.200], ["M7", 296.144, 194.400], ["M7", 296.144, 237.600], ["M7", 296.144, 280.800], ["M7", 301.520, 21.600], ["M7", 301.520, 64.800], ["M7", 301.520, 108.000], ["M7", 301.520, 151.200], ["M7", 301.520, 194.400], ["M7", 301.520, 237.600], ["M7", 301.520, 280.800], ["M7", 306.896, 21.600], ["M7", 306.896, 64.800], ["M7", 306.896, 108.000], ["M7", 306.896, 151.200], ["M7", 306.896, 194.400], ["M7", 306.896, 237.600], ["M7", 306.896, 280.800], ["M7", 312.272, 21.600], ["M7", 312.272, 64.800], ["M7", 312.272, 108.000], ["M7", 312.272, 151.200], ["M7", 312.272, 194.400], ["M7", 312.272, 237.600], ["M7", 312.272, 280.800], ["M7", 317.648, 21.600], ["M7", 317.648, 64.800], ["M7", 317.648, 108.000], ["M7", 317.648, 151.200], ["M7", 317.648, 194.400], ["M7", 317.648, 237.600], ["M7", 317.648, 280.800], ["M7", 323.024, 21.600], ["M7", 323.024, 64.800], ["M7", 323.024, 108.000], ["M7", 323.024, 151.200], ["M7", 323.024, 194.400], ["M7", 323.024, 237.600], ["M7", 323.024, 280.800], ["M7", 328.400, 21.600], ["M7", 328.400, 64.800], ["M7", 328.400, 108.000], ["M7", 328.400, 151.200], ["M7", 328.400, 194.400], ["M7", 328.400, 237.600], ["M7", 328.400, 280.800], ["M7", 333.776, 21.600], ["M7", 333.776, 64.800], ["M7", 333.776, 108.000], ["M7", 333.776, 151.200], ["M7", 333.776, 194.400], ["M7", 333.776, 237.600], ["M7", 333.776, 280.800], ["M7", 339.152, 21.600], ["M7", 339.152, 64.800], ["M7", 339.152, 108.000], ["M7", 339.152, 151.200], ["M7", 339.152, 194.400], ["M7", 339.152, 237.600], ["M7", 339.152, 280.800], ["M7", 344.528, 21.600], ["M7", 344.528, 64.800], ["M7", 344.528, 108.000], ["M7", 344.528, 151.200], ["M7", 344.528, 194.400], ["M7", 344.528, 237.600], ["M7", 344.528, 280.800], ["M7", 349.904, 21.600], ["M7", 349.904, 64.800], ["M7", 349.904, 108.000], ["M7", 349.904, 151.200], ["M7", 349.904, 194.400], ["M7", 349.904, 237.600], ["M7", 349.904, 280.800], ["M7", 355.280, 21.600], ["M7", 355.280, 64.800], ["M7", 355.280, 108.000], ["M7", 355.280, 151.200], ["M7", 355.280, 194.400], ["M7", 355.280, 237.600], ["M7", 355.280, 280.800], ["M7", 360.656, 21.600], ["M7", 360.656, 64.800], ["M7", 360.656, 108.000], ["M7", 360.656, 151.200], ["M7", 360.656, 194.400], ["M7", 360.656, 237.600], ["M7", 360.656, 280.800], ["M7", 366.032, 21.600], ["M7", 366.032, 64.800], ["M7", 366.032, 108.000], ["M7", 366.032, 151.200], ["M7", 366.032, 194.400], ["M7", 366.032, 237.600], ["M7", 366.032, 280.800], ["M7", 371.408, 21.600], ["M7", 371.408, 64.800], ["M7", 371.408, 108.000], ["M7", 371.408, 151.200], ["M7", 371.408, 194.400], ["M7", 371.408, 237.600], ["M7", 371.408, 280.800], ["M7", 376.784, 21.600], ["M7", 376.784, 64.800], ["M7", 376.784, 108.000], ["M7", 376.784, 151.200], ["M7", 376.784, 194.400], ["M7", 376.784, 237.600], ["M7", 376.784, 280.800]]
