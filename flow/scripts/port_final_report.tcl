# the stock report reads the parasitics for one corner only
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
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/6_final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/6_final_hold.txt

# clock arrival at the register clock pins, midway between early and late
foreach corner $::env(CORNERS) {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $summary [format "clock_latency_%s_ps %.1f to %.1f, mean %.1f" $corner \
    [lindex $arrivals 0] [lindex $arrivals end] $mean]
}
file delete $::env(REPORTS_DIR)/6_final_clock.txt
foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner >> $::env(REPORTS_DIR)/6_final_clock.txt
}
report_clock_skew >> $::env(REPORTS_DIR)/6_final_clock.txt

# cells, buffers and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts [dict create cells 0 buffers 0 delay_cells 0 hold_cells 0]
set areas [dict create cells 0.0 buffers 0.0 delay_cells 0.0 hold_cells 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[$master isFiller] || [$master getType] ne "CORE"} {
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold_cells
    dict set areas hold_cells [expr {[dict get $areas hold_cells] + $area}]
  }
  if {[string match HB* $name]} {
    dict incr counts delay_cells
    dict set areas delay_cells [expr {[dict get $areas delay_cells] + $area}]
  } elseif {[string match BUF* $name]} {
    dict incr counts buffers
    dict set areas buffers [expr {[dict get $areas buffers] + $area}]
  }
}
dict for {kind count} $counts {
  puts $summary "$kind $count"
}
dict for {kind area} $areas {
  puts $summary [format "%s_area_um2 %.1f" $kind $area]
}
puts $summary [format "utilization_pct %.1f" \
  [expr {100 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]]
close $summary
