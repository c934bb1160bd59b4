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

source [file join [file dirname [info script]] slvt_repair.tcl]
repair_timing_with_slvt
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
