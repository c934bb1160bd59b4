source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)

# the released layout, timed with the parasitics that sign-off extracted.
# Constraints read after them (ECO_CONSTRAINTS) take their reference
# registers from the extracted tree, as sign-off does
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}
if {[env_var_exists_and_non_empty ECO_CONSTRAINTS]} {
  set ::clock_tree_built 1
  source $::env(ECO_CONSTRAINTS)
} else {
  read_sdc $::env(ECO_SDC)
}
set_propagated_clock [all_clocks]

set report [open $::env(ECO_REPORT) w]
foreach corner $::env(CORNERS) {
  puts $report [format "start_setup_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $report [format "start_hold_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
}

# cells and wires of the start, to count what the edit changes
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# the edit names every net whose pins it changed in eco_nets, and every cell
# that it added in eco_added
set eco_nets {}
set eco_added {}
global_route -start_incremental
source $::env(ECO_EDIT)

# touched nets lose their wires and are routed again
set rerouted 0
foreach net [lsort -unique $eco_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 980 "the edit left nets unrouted"
}

# cells added, moved, resized and removed against the start
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] location master orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  dict unset start_cells $name
}
puts $report "cells_added $added"
puts $report "cells_moved $moved"
puts $report "cells_resized $resized"
puts $report "cells_removed [dict size $start_cells]"
puts $report "nets_edited [llength [lsort -unique $eco_nets]]"
puts $report "nets_unwired $rerouted"
puts $report "router_violations [exec sh -c "grep -c '^violation type' $::env(REPORTS_DIR)/eco_route_drc.rpt || true"]"
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
