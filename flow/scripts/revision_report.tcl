# release 3.1: the routed ECO'd top timed in functional mode at one corner
# a session, with the flow's extraction of its final layout: the worst
# paths through the spares that the edit used, and the worst of the whole
# top, against the same of release 3.0
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
# the port budgets count from the routed tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

set used {}
set list [open $::env(REPORT_USED)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend used [lindex $line 0]
  }
}
close $list

set report [open $::env(REPORT_FILE) w]
puts $report "# corner $::env(REPORT_CORNER), functional mode, the routed top of $::env(REPORT_WHAT)"
puts $report [format "worst setup %.1f ps hold %.1f ps" [worst_slack -max] [worst_slack -min]]
close $report
set pins [get_pins -of_objects [get_cells $used] -filter "direction == output"]
report_checks -path_delay max -through $pins -group_path_count 40 -format end >> $::env(REPORT_FILE)
report_checks -path_delay min -through $pins -group_path_count 10 -format end >> $::env(REPORT_FILE)
report_checks -path_delay max -through $pins -group_path_count 4 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORT_FILE)
report_checks -path_delay min -through $pins -group_path_count 2 -digits 1 >> $::env(REPORT_FILE)
