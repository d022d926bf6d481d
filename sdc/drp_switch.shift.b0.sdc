source [file join [file dirname [file normalize [info script]]] drp_switch.shift.sdc]

# B0 LIMITS
# The B0 stepping keeps every A0 constraint and tightens two of them. Both
# commands replace the values that the A0 file set.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]
