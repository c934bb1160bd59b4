# port budgets and crossing bounds follow the built tree, so the constraints
# are read again with the tree in place
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] top_test_controls.tcl]

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# the east ports are timed from the spine's mean clock arrival, which comes
# about 20 ps after the partitions' at SS. Timed flat, from the tile's mean,
# the verdict inputs then lose that much hold and the descriptor outputs
# that much setup, so the repair aims 20 ps past both. The verdict inputs
# lost another 15 ps to routing and extraction, 2.7 ps short at FF in
# sign-off with a 20 ps aim, so their hold aim is 35 ps. Sign-off takes as
# its reference the register nearest the mean of the extracted tree, which
# was 20 ps away from the one taken here, and verdict_data[47] missed setup
# by 10 ps there, so the verdict inputs' setup aim is 20 ps too
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -min -35 [get_ports {verdict_valid verdict_data desc_credit}]
set_input_delay {*}$core_outside -max 510 [get_ports {verdict_valid verdict_data desc_credit}]
set_output_delay {*}$core_outside -max 465 [get_ports {desc_valid desc_data}]

# the east inputs' port buffers are LVT. On those paths the clock tree's
# derate takes about 50 ps of the window between setup at SS and hold at
# FF, and an RVT BUFx4 took 46 ps of what was left at SS
set count 0
foreach port [get_ports {verdict_valid verdict_data* desc_credit}] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {[regexp {^(BUF\w+)_ASAP7_75t_R$} $cell -> base]} {
      replace_cell $inst ${base}_ASAP7_75t_L
      incr count
    }
  }
}
utl::info FLW 945 "$count east input buffers made LVT"

source [file join [file dirname [info script]] slvt_repair.tcl]
source_env_var_if_exists ROUTER_REPAIR_TCL
repair_timing_with_slvt

set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] top_test_controls.tcl]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
