source /opt/signoff/sdc.tcl

# core clock at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode: scan_mode high bypasses the reset synchronizer. scan_en is
# left free, so that its tree to every scan flop and clock gate is timed for
# the step between shift and capture
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have a typical view only
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# boundary drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# scan chains and test controls from the west edge of the top
set test_inputs [get_ports {scan_in scan_en scan_mode rst_n}]
set_input_delay {*}$outside -max 4500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 4500 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# functional ports keep their functional budgets
set segment_inputs [get_ports {seg_valid seg_start seg_end seg_channel seg_bytes seg_data}]
set port_outputs [get_ports {seg_ready drain_valid drain_data drain_tag drain_channel drain_page drain_beat drain_last drain_bytes drain_abort}]
set_input_delay {*}$outside -max 445 $segment_inputs
set_input_delay {*}$outside -min -35 $segment_inputs
set_input_delay {*}$outside -max 470 [get_ports drain_ready]
set_input_delay {*}$outside -min -25 [get_ports drain_ready]
set_output_delay {*}$outside -max 545 $port_outputs
set_output_delay {*}$outside -min -25 $port_outputs

set spine_inputs [get_ports {verdict_valid verdict_tag verdict_drop verdict_payload desc_credit quota}]
set spine_outputs [get_ports {desc_valid desc_data drop_quota drop_nobuf drop_stray pages}]
set_input_delay {*}$outside -max 445 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 555 $spine_outputs
set_output_delay {*}$outside -min -40 $spine_outputs
