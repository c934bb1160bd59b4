# hold repair targets by path group. HOLD_SLACK_MARGIN covers the shift and
# register paths, which lost at most 7.4 ps from global to detailed routing
# and read the same timed alone and flat. The groups below lost more, or are
# signed off alone against budgets that the top may use up, so each gets its
# own target on top of the 8 ps hold uncertainty:
#   segment inputs    20 ps, 19.3 ps lost to detailed routing
#   other inputs      15 ps, up to 13.5 ps lost
#   memory inputs     15 ps, 11.9 ps lost, and typical views only
#   outputs           10 ps, up to 8.3 ps lost
# The targets hold only while the flow repairs; the constraints are read
# again afterwards, so the written constraints and the views keep the budgets

proc read_port_constraints {} {
  # port budgets follow the built tree
  set ::clock_tree_built 1
  source $::env(PORT_CONSTRAINTS)
  set_propagated_clock [all_clocks]

  # shift mode times rst_n like a scan input and checks hold from it into
  # the reset synchronizer, which the flow's constraints leave untimed
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
  unset_path_exceptions -hold -from [get_ports rst_n]
}

proc tighten_hold_targets {} {
  set base $::env(HOLD_SLACK_MARGIN)
  set outside [at_mean_arrival clk]

  # inputs: a smaller -min delay asks for more hold slack
  set segment_inputs [get_ports {seg_valid seg_start seg_end seg_channel seg_bytes seg_data}]
  set_input_delay {*}$outside -min [expr {-35 - (20 - $base)}] $segment_inputs
  set_input_delay {*}$outside -min [expr {-25 - (15 - $base)}] [get_ports drain_ready]
  set spine_inputs [get_ports {verdict_valid verdict_tag verdict_drop verdict_payload desc_credit quota rst_n}]
  set_input_delay {*}$outside -min [expr {0 - (15 - $base)}] $spine_inputs
  set_input_delay {*}$outside -min [expr {-10 - (15 - $base)}] [get_ports scan_in]

  # outputs
  set port_outputs [get_ports {seg_ready drain_valid drain_data drain_tag drain_channel drain_page drain_beat drain_last drain_bytes drain_abort}]
  set spine_outputs [get_ports {desc_valid desc_data drop_quota drop_nobuf drop_stray pages}]
  set_output_delay {*}$outside -min [expr {-25 - (10 - $base)}] $port_outputs
  set_output_delay {*}$outside -min [expr {-40 - (10 - $base)}] $spine_outputs
  set_output_delay {*}$outside -min [expr {0 - (10 - $base)}] [get_ports scan_out]

  # memories, by the hold uncertainty at their clock pins
  set memory_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "name == clk"]
  set_clock_uncertainty -hold [expr {8 + (15 - $base)}] $memory_clocks
  utl::info FLW 940 "hold targets over $base ps: [llength $memory_clocks] memory clock pins"
}
