source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# the top's registers can be clocked ahead of this partition's, so some -min
# delays are negative and hold at those pins is repaired in the partition

# segments and drain, port edge
set segment_inputs [get_ports {seg_valid seg_start seg_end seg_channel seg_bytes seg_data}]
set port_outputs [get_ports {seg_ready drain_valid drain_data drain_tag drain_channel drain_page drain_beat drain_last drain_bytes drain_abort}]
set_input_delay {*}$outside -max 445 $segment_inputs
set_input_delay {*}$outside -min -35 $segment_inputs
set_input_delay {*}$outside -max 470 [get_ports drain_ready]
set_input_delay {*}$outside -min -25 [get_ports drain_ready]
set_output_delay {*}$outside -max 545 $port_outputs
set_output_delay {*}$outside -min -25 $port_outputs

# verdicts, descriptors, quota and drop events, spine edge
set spine_inputs [get_ports {verdict_valid verdict_tag verdict_drop verdict_payload desc_credit quota}]
set spine_outputs [get_ports {desc_valid desc_data drop_quota drop_nobuf drop_stray pages}]
set_input_delay {*}$outside -max 445 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 555 $spine_outputs
set_output_delay {*}$outside -min -40 $spine_outputs

# scan chains
set_input_delay {*}$outside -max 430 [get_ports scan_in]
set_input_delay {*}$outside -min -10 [get_ports scan_in]
set_output_delay {*}$outside -max 500 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# test controls, left free here so that layout repairs the shift paths too
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -max 100 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# rst_n is asynchronous to clk outside test mode. it is bounded to one core
# period on its way to the reset synchronizer, and has no hold check
set_max_delay -ignore_clock_latency 800 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
