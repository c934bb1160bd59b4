source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# boundary drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# segments and drain, south and north edges
set port_inputs [get_ports {seg*_valid seg*_start seg*_end seg*_channel seg*_bytes seg*_data drain*_ready}]
set port_outputs [get_ports {seg*_ready drain*_valid drain*_data drain*_tag drain*_channel drain*_page drain*_beat drain*_last drain*_bytes drain*_abort}]
set_input_delay {*}$core_outside -max 355 $port_inputs
set_input_delay {*}$core_outside -min 0 $port_inputs
set_output_delay {*}$core_outside -max 400 $port_outputs
set_output_delay {*}$core_outside -min 0 $port_outputs

# verdicts and descriptors, east edge
set east_inputs [get_ports {verdict_valid verdict_data desc_credit}]
set_input_delay {*}$core_outside -max 490 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 445 [get_ports {desc_valid desc_data}]
set_output_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data}]

# apb, west edge
set apb_inputs [get_ports {apb_addr apb_sel apb_enable apb_write apb_wdata}]
set apb_outputs [get_ports {apb_rdata apb_ready apb_slverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains, west edge; the last chain holds the apb slave's flops and
# shifts on pclk, so its ends are timed against pclk. The chains carry no
# data in functional mode, and 100 ps only keeps their ends timed; the
# partitions' chain heads lie up to 640 um from these pins
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_chain_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 100 $core_chain_inputs
set_input_delay {*}$core_outside -min 0 $core_chain_inputs
set_output_delay {*}$core_outside -max 100 $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs
set_input_delay {*}$apb_outside -max 100 [get_ports {scan_in[35]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb_outside -max 100 [get_ports {scan_out[35]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[35]}]

# test controls, left free here so that layout repairs the shift paths too
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max 0 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

# rst_n and presetn are asynchronous outside test mode. each is bounded to
# one core period on its way to the reset synchronizers, and has no hold check
set_max_delay -ignore_clock_latency 800 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# apb requests cross to clk and acknowledges back through two-flop
# synchronizers. the held address, data and status are sampled two core
# cycles after their request, so one core period bounds every crossing path,
# and the crossings have no hold check
set_max_delay -ignore_clock_latency 800 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
