source $::env(FLOW_LIB)/route.tcl

# REGISTER FILE PINS
# The register files sit on the row grid, which puts their pins 24 nm off the
# platform's M4 tracks.
route_tracks_on_macro_pins fakeregfile_64x64 rclk

# M5 stays open over the register files. Clock nets route on M5 and M6 only,
# and with M5 closed there the branches of the tree that cross the row went
# round its ends and reached 119 ps of slew at the leaf buffers.
