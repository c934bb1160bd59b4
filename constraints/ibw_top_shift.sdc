source /opt/signoff/sdc.tcl

# both clocks at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# shift mode: scan_mode high bypasses the reset synchronizers. scan_en is
# left free, so that its tree to every scan flop and clock gate is timed for
# the step between shift and capture
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# boundary drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# scan chains and test controls, west edge; the last chain holds the apb
# slave's flops and shifts on pclk
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_chain_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
}
set test_inputs [concat $core_chain_inputs [get_ports {scan_en scan_mode rst_n}]]
set_input_delay {*}$core_outside -max 4000 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 4000 $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[35]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[35]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[35]}]
set_input_delay {*}$apb_outside -max 4000 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]

# scan_en also enables the apb slave's chain and its two clock gates on pclk
set_input_delay {*}$apb_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]

# functional ports keep their functional budgets
set port_inputs [get_ports {seg*_valid seg*_start seg*_end seg*_channel seg*_bytes seg*_data drain*_ready}]
set port_outputs [get_ports {seg*_ready drain*_valid drain*_data drain*_tag drain*_channel drain*_page drain*_beat drain*_last drain*_bytes drain*_abort}]
set_input_delay {*}$core_outside -max 355 $port_inputs
set_input_delay {*}$core_outside -min 0 $port_inputs
set_output_delay {*}$core_outside -max 400 $port_outputs
set_output_delay {*}$core_outside -min 0 $port_outputs

set east_inputs [get_ports {verdict_valid verdict_data desc_credit}]
set_input_delay {*}$core_outside -max 490 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 445 [get_ports {desc_valid desc_data}]
set_output_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data}]

set apb_inputs [get_ports {apb_addr apb_sel apb_enable apb_write apb_wdata}]
set apb_outputs [get_ports {apb_rdata apb_ready apb_slverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# the apb handshake still crosses between the two clocks, which run from
# separate pins, so its paths keep the functional bound and no hold check
set_max_delay -ignore_clock_latency 800 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# scan_en is no crossing. each of its endpoints is timed, setup and hold,
# against the clock that it shifts on, so the same wires seen from the other
# clock take a bound of one shift period in place of the core period above,
# and keep no hold check
set apb_enables [get_pins -quiet {u_spine.u_apb.*/SE u_spine.u_apb_reset.*/SE}]
set core_enables [get_pins -quiet u_port*/scan_en]
foreach pin [get_pins -quiet -hierarchical */SE] {
  if {$pin ni $apb_enables} { lappend core_enables $pin }
}
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to $apb_enables
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to $core_enables
