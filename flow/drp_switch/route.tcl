source $::env(FLOW_LIB)/route.tcl

# REGISTER FILE PINS
# The register files sit on the row grid, which puts their pins 24 nm off the
# platform's M4 tracks.
route_tracks_on_macro_pins fakeregfile_64x64 rclk
