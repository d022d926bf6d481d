`verilator_config
lint_off -rule UNUSEDPARAM -file "*/drp_pkg.sv"
lint_off -rule DECLFILENAME -file "*/drp_switch_icg_model.sv"
lint_off -rule UNUSEDSIGNAL -file "*/drp_switch.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*/drp_switch_lane.sv" -match "*pool_rdata*"
lint_off -rule UNUSEDSIGNAL -file "*/drp_switch_lane.sv" -match "*'bits'*"
