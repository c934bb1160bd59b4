# a detailed route that leaves violations is called once more, and starts
# from its own wires; one short between a memory's clock and a signal net
# was left so in a partition with the larger hold margin
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set handle [open $report]
set left [regexp -all {violation type} [read $handle]]
close $handle
if {$left > 0} {
  utl::info FLW 961 "$left routing violations left, routing again"
  detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5
}
