# SETUP REPAIR AT PLACEMENT

# The stock place stage only buffers for slew and load, so setup is repaired
# here with ideal clocks, ahead of the database that closes the stage.
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES OF THE NEW CELLS
global_connect

report_tns
report_wns
report_worst_slack -max
