include = "signoff/drp_switch.limits.toml"
design = "designs/drp_switch.json"
patience = 3

[files]
synth = "build/drp_switch/results/asap7/drp_switch/base/1_2_yosys.v"
odb = "build/drp_switch/results/asap7/drp_switch/base/6_final.odb"
gds = "build/drp_switch/results/asap7/drp_switch/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["sdc/drp_switch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/drp_switch.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"
