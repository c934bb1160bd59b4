foreach lef $env(LEF_FILES) {
  read_lef $lef
}
read_def $env(DEF_FILE)

# taps and fill have no function
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R} $env(NETLIST_FILE)
