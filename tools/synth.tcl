set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

set_thread_count $env(SYNTH_THREADS)

# slow corner cells first, since the first file sets the units, memories last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

# thin cells as in the platform, and every flop without an SDFH twin,
# so that scan insertion can swap each flop in place
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# registers stay one to one with the rtl for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$env(SYNTH_FILES)
link_design

# instantiated clock gates stay, also those held open
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# the reset synchronizers' bypass cells stay, so that scan_mode cuts the pin off
set bypasses [get_cells -hierarchical -quiet *u_bypass]
if {[llength $bypasses]} {
  set_dont_touch $bypasses
}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# summary with the threshold voltage mix
set counts [dict create cells 0 flops 0 gates 0 macros 0 RVT 0 LVT 0 SLVT 0]
set area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  dict incr counts cells
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
  }
  if {[regexp {^ICG} $name]} {
    dict incr counts gates
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counts [dict get {R RVT L LVT SL SLVT} $flavour]
  } else {
    dict incr counts macros
  }
}
set cells [dict get $counts cells]
set summary [open $out/summary.txt w]
foreach key {cells flops gates macros} {
  puts $summary "$key [dict get $counts $key]"
}
puts $summary [format "area_um2 %.1f" $area]
foreach vt {RVT LVT SLVT} {
  puts $summary [format "%s %d %.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
puts $summary [format "worst_slack_unbuffered_ps %.1f" [worst_slack]]
puts $summary [format "total_negative_slack_unbuffered_ps %.1f" [total_negative_slack]]
close $summary
