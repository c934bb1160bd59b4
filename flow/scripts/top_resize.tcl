# setup repair on the placement, ahead of legalization; the flow repairs only
# after the clock tree, and the spine's paths along its strip need it earlier
source [file join [file dirname [info script]] top_test_controls.tcl]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
