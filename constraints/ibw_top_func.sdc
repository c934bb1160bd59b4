source constraints/ibw_top.sdc

# functional mode: scan_mode low keeps the reset synchronizers in the path,
# scan_en low selects functional data at every flop
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
