include = "signoff/drp_slice.limits.toml"
design = "designs/drp_slice.json"
patience = 3

[files]
synth = "build/drp_slice/results/asap7/drp_slice/base/1_2_yosys.v"
odb = "build/drp_slice/results/asap7/drp_slice/base/6_final.odb"
gds = "build/drp_slice/results/asap7/drp_slice/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["sdc/drp_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/drp_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"
