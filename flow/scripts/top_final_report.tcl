# the stock report annotates one corner only
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set summary [open $::env(REPORTS_DIR)/6_final_summary.txt w]

# timing at each corner
foreach corner $::env(CORNERS) {
  puts $summary [format "wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "hold_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts $summary [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} > $::env(REPORTS_DIR)/6_final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} > $::env(REPORTS_DIR)/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final_limits.txt

# cells and area; hold cells are those that repair named so
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set hold_cells 0
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary "hold_cells $hold_cells"
puts $summary [format "hold_area_um2 %.1f" $hold_area]
puts $summary [format "hold_area_pct %.2f" [expr {100 * $hold_area / $cell_area}]]
close $summary
