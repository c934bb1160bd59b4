# drain_ready inputs: the router's estimate reads the spine's trees about
# 15 ps slower at FF than extraction does, so their hold looks met while
# their setup looks short, and repair never pads them. Each gets one buffer
# before its partition pin, after repair, where extraction shows room for it
# at SS.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_route -start_incremental
foreach bterm [$block getBTerms] {
  if {![regexp {^drain(\d+)_ready$} [$bterm getName] -> port]} {
    continue
  }
  set pin [get_pins u_port$port/drain_ready]
  set box [[$block findITerm "u_port$port/drain_ready"] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {$port < 4 ? 2.0 : [[$block getDieArea] yMax] / double($dbu) - 2.0}]
  insert_buffer -buffer_cell $::env(DRAIN_READY_DELAY_CELL) -load_pins $pin -location [list $x $y] \
    -buffer_name drain_ready_delay_$port -net_name drain_ready_delay_$port
}
detailed_placement
check_placement -verbose
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
