# release 3.1: the new paths of the REVISION and SCRATCH edit, timed on the
# routed top of release 3.0 before any database is edited. One corner a
# session. Every net keeps the parasitics that sign-off extracted from the
# routed top; the nets that the edit adds or cuts get a placement estimate
# from the places of the spares that the edit uses, which are their detours.
# Nothing is written but the report
foreach lib $::env(TIME_LIBS) {
  read_liberty $lib
}
read_db $::env(TIME_ODB)
# the port budgets count from the routed tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TIME_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(TIME_SPEF)

set report [open $::env(TIME_REPORT) w]
puts $report "# corner $::env(TIME_CORNER), routed top of release 3.0 with sign-off's parasitics"
puts $report [format "before setup %.1f ps hold %.1f ps" [worst_slack -max] [worst_slack -min]]

source $::env(TIME_EDIT)

# the edited and new nets: placement estimates on those nets alone
estimate_parasitics -placement
read_spef $::env(TIME_SPEF)
set block [ord::get_db_block]
set edited {}
foreach edited_net $eco_nets {
  if {[string match *tie_lo [$edited_net getName]]} {
    continue
  }
  lappend edited [$edited_net getName]
}
puts $report [format "edited nets %d" [llength $edited]]
puts $report [format "after setup %.1f ps hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# the new paths: through every used spare, worst setup and hold at its pins
set rows {}
foreach spare [lsort -unique $eco_used] {
  foreach pin [get_pins -of_objects [get_cells $spare] -filter "direction == output"] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    lappend rows [list $spare [get_property $pin lib_pin_name] $setup $hold]
  }
}
set worst_setup INF
set worst_hold INF
foreach row $rows {
  lassign $row spare pin setup hold
  if {$setup ne "INF" && ($worst_setup eq "INF" || $setup < $worst_setup)} {
    set worst_setup $setup
  }
  if {$hold ne "INF" && ($worst_hold eq "INF" || $hold < $worst_hold)} {
    set worst_hold $hold
  }
}
if {$worst_setup eq "INF" || $worst_hold eq "INF"} {
  utl::error FLW 987 "no timed path through the used spares"
}
puts $report [format "new paths setup %.1f ps hold %.1f ps" $worst_setup $worst_hold]
puts $report "# worst slack through each used spare's output (ps): setup, hold"
foreach row [lsort -real -index 2 $rows] {
  lassign $row spare pin setup hold
  puts $report [format "%-24s %-3s %8s %8s" $spare $pin \
    [expr {$setup eq "INF" ? "-" : [format %.1f $setup]}] [expr {$hold eq "INF" ? "-" : [format %.1f $hold]}]]
}
puts $report "# worst setup paths through the new logic"
close $report
set used_pins [get_pins -of_objects [get_cells [lsort -unique $eco_used]] -filter "direction == output"]
report_checks -path_delay max -through $used_pins -group_path_count 40 -format end >> $::env(TIME_REPORT)
report_checks -path_delay min -through $used_pins -group_path_count 10 -format end >> $::env(TIME_REPORT)
report_checks -path_delay max -through $used_pins -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap} -digits 1 >> $::env(TIME_REPORT)
report_checks -path_delay min -through $used_pins -group_path_count 3 -digits 1 >> $::env(TIME_REPORT)
