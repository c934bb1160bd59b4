# setup repair on the placement, ahead of legalization; the flow repairs only
# after the clock tree, and the spine's paths along its strip need it earlier
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
