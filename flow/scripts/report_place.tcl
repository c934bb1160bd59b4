source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set summary [open $::env(REPORTS_DIR)/3_place_summary.txt w]

# timing at each corner
foreach corner $::env(CORNERS) {
  puts $summary [format "wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "hold_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/3_place_paths.txt
report_checks -path_delay max -corner slow -group_path_count 200 -sort_by_slack -format end > $::env(REPORTS_DIR)/3_place_ends.txt

# area and utilization, macros counted
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(LAYOUT_NETLIST)

# congestion from a trial global route of the placed cells
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt -verbose
close $summary
