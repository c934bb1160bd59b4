# clock arrival at each reference register of a level's constraints, from the
# hand-off netlist and parasitics at one corner

foreach path $::env(ARRIVALS_LIBS) {
  read_liberty $path
}
read_verilog $::env(ARRIVALS_NETLIST)
link_design $::env(ARRIVALS_LEVEL)
read_spef $::env(ARRIVALS_SPEF)
read_sdc $::env(ARRIVALS_SDC)

set report [open $::env(ARRIVALS_REPORT) w]
foreach {clock pin} $::env(ARRIVALS_PINS) {
  set object [get_pins $pin]
  if {[llength $object] != 1} {
    error "no single pin $pin"
  }
  set early [get_property $object arrival_min_rise]
  set late [get_property $object arrival_max_rise]
  if {$early eq "" || $late eq "" || $late > 1e6 || $early < -1e6} {
    error "no arrival of $clock at $pin"
  }
  puts $report [join [list $clock $pin $early $late] "\t"]
}
close $report
