foreach lib $::env(TAPS_LIBS) {
  read_liberty $lib
}
read_db $::env(TAPS_ODB)
read_sdc $::env(TAPS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(TAPS_SPEF)] && $::env(TAPS_SPEF) ne ""} {
  read_spef $::env(TAPS_SPEF)
} else {
  estimate_parasitics -placement
}

# taps: each partition's clock pin, and the first pins behind each spine
# branch, where the spine's own tree starts
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_port* [$inst getName]]} {
    lappend taps [list [$inst getName] [get_pins [$inst getName]/clk]]
  }
}
foreach side {west east} {
  set branch [$block findInst htree_spine_$side]
  if {$branch eq "NULL"} {
    utl::error FLW 971 "no spine branch buffer htree_spine_$side"
  }
  set pins {}
  foreach iterm [[[$branch findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  lappend taps [list spine_$side $pins]
}
if {[llength $taps] != 10} {
  utl::error FLW 972 "found [llength $taps] taps, wanted 10"
}

# latest rising arrival at each tap, derates included
set report [open $::env(TAPS_REPORT) w]
puts $report [format "%-12s %10s %10s" tap arrival_ps slew_ps]
set arrivals {}
foreach tap [lsort -index 0 $taps] {
  lassign $tap name pins
  set arrival 0.0
  set slew 0.0
  foreach pin $pins {
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  lappend arrivals $arrival
  puts $report [format "%-12s %10.1f %10.1f" $name $arrival $slew]
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set spread [expr {$latest - $earliest}]
puts $report [format "corner %s: taps %.1f to %.1f ps, spread %.1f ps, limit %s ps" \
  $::env(TAPS_CORNER) $earliest $latest $spread $::env(TAPS_LIMIT)]

puts $report ""
close $report

# registers behind the taps, the partitions' through their views
report_clock_latency -clock clk -include_internal_latency >> $::env(TAPS_REPORT)

if {$spread > $::env(TAPS_LIMIT)} {
  utl::error FLW 973 [format "tap spread %.1f ps at %s is over %s ps" $spread $::env(TAPS_CORNER) $::env(TAPS_LIMIT)]
}
utl::info FLW 974 [format "tap spread %.1f ps at %s" $spread $::env(TAPS_CORNER)]
