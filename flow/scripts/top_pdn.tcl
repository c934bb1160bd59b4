add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps in the spine strip, M6 and M7 across the die; the M7
# straps are the top's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# the stock via array between M6 and M7 puts cuts 34 nm apart, under the
# 45 nm that the rules ask, so the cuts are spread out
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# partitions, whose M5 straps are joined from the M6 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -halo {2.0 2.0 2.0 2.0} -cells ibw_port
add_pdn_connect -grid partitions -layers {M5 M6}
