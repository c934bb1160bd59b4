# the written constraints keep the budgets, not the repair targets
source [file join [file dirname [info script]] port_hold_margins.tcl]
read_port_constraints
