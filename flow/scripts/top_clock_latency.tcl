# clock arrival at every flop of both levels, flat, one corner a session
foreach lib $::env(LATENCY_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LATENCY_PORT_NETLIST)
read_verilog $::env(LATENCY_TOP_NETLIST)
link_design ibw_top
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]

# the top's parasitics, then the partition's for each copy
read_spef $::env(LATENCY_TOP_SPEF)
set partitions {}
foreach inst [get_cells u_port*] {
  set name [get_full_name $inst]
  read_spef -path $name $::env(LATENCY_PORT_SPEF)
  lappend partitions $name
}
if {[llength $partitions] != 8} {
  utl::error FLW 980 "found [llength $partitions] partitions, wanted 8"
}

# arrival midway between early and late, as for the skew between
# registers; the latest late arrival is listed beside it. Memories are no
# flops and are left out
set levels {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(LATENCY_MACROS)} {
    continue
  }
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_port\d+)/} $name -> partition] ? $partition : "u_spine"}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || $late > 1e6} {
    utl::error FLW 983 "no clock arrival at $name"
  }
  dict lappend levels $level [list [expr {($early + $late) / 2}] $late $name]
}

set report [open $::env(LATENCY_REPORT) w]
puts $report [format "%-9s %6s %10s %10s %10s %10s" level flops first_ps last_ps mean_ps late_ps]
set all {}
foreach level [lsort [dict keys $levels]] {
  set arrivals [lsort -real -index 0 [dict get $levels $level]]
  set times [lmap item $arrivals {lindex $item 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set late [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 1}]]
  puts $report [format "%-9s %6d %10.1f %10.1f %10.1f %10.1f" $level [llength $times] \
    [lindex $times 0] [lindex $times end] $mean $late]
  lappend all {*}$arrivals
}
if {[llength [dict keys $levels]] != 9} {
  utl::error FLW 984 "flops found in [llength [dict keys $levels]] levels, wanted the spine and 8 partitions"
}

set all [lsort -real -index 0 $all]
lassign [lindex $all 0] first first_late first_pin
lassign [lindex $all end] last last_late last_pin
set skew [expr {$last - $first}]
puts $report ""
puts $report [format "corner %s: %d flops, insertion %.1f ps at %s, skew %.1f ps from %s" \
  $::env(LATENCY_CORNER) [llength $all] $last $last_pin $skew $first_pin]
puts $report [format "limits: insertion %s ps, skew %s ps" $::env(LATENCY_INSERTION_LIMIT) $::env(LATENCY_SKEW_LIMIT)]
close $report

set missed 0
if {$last > $::env(LATENCY_INSERTION_LIMIT)} {
  utl::warn FLW 981 [format "insertion delay %.1f ps at %s is over %s ps" $last $::env(LATENCY_CORNER) $::env(LATENCY_INSERTION_LIMIT)]
  set missed 1
}
if {$skew > $::env(LATENCY_SKEW_LIMIT)} {
  utl::warn FLW 982 [format "skew %.1f ps at %s is over %s ps" $skew $::env(LATENCY_CORNER) $::env(LATENCY_SKEW_LIMIT)]
  set missed 1
}
if {$missed} {
  utl::error FLW 985 "clock latency limits missed at $::env(LATENCY_CORNER)"
}
utl::info FLW 986 [format "insertion %.1f ps, skew %.1f ps at %s" $last $skew $::env(LATENCY_CORNER)]
