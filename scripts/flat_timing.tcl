proc require_file {path} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    error "cannot read '$path'"
  }
}

# a parasitics file must describe the level that it is read for
proc require_spef {path design} {
  require_file $path
  set stream [open $path]
  set head [read $stream 4096]
  close $stream
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $head -> found]} {
    error "$path has no *DESIGN line"
  }
  if {$found ne $design} {
    error "$path describes $found, not $design"
  }
}

proc capture {args} {
  with_output_to_variable text $args
  return $text
}

proc number_after {text word} {
  if {![regexp "$word\\s+(-?\[0-9.eE+-\]+)" $text -> value]} {
    error "no figure after '$word' in: $text"
  }
  return $value
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set report [open $::env(FLAT_REPORT) w]
set misses {}

# libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  require_file $lib
  read_liberty $lib
}
require_file $::env(FLAT_PORT_NETLIST)
require_file $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ibw_top

# every leaf must be a library cell, and every copy the routed partition
set unlinked {}
foreach inst [get_cells -hierarchical * -filter "is_hierarchical == false"] {
  if {[get_property $inst liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] instances are not linked to a library cell: [lrange $unlinked 0 9]"
}
set partitions [lsort -dictionary [lmap inst [get_cells u_port*] {get_full_name $inst}]]
if {[llength $partitions] != $::env(FLAT_PARTITIONS)} {
  error "found [llength $partitions] partitions, expected $::env(FLAT_PARTITIONS)"
}
foreach name $partitions {
  set inst [get_cells $name]
  if {![get_property $inst is_hierarchical] || [get_property $inst ref_name] ne "ibw_port"} {
    error "$name is not linked to the partition netlist"
  }
}

# parasitics of the top, then of each copy under its own path. A net that
# crosses the boundary counts as annotated once its top part is, so each
# file is first held against its own netlist
set coverage [file join [file dirname [file normalize [info script]]] spef_coverage.py]
set covered {}
foreach {netlist spef design} [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) ibw_top \
  $::env(FLAT_PORT_NETLIST) $::env(FLAT_PORT_SPEF) ibw_port] {
  require_spef $spef $design
  if {[catch {exec python3 $coverage --netlist $netlist --module $design --spef $spef} result]} {
    error "parasitics incomplete: $result"
  }
  lappend covered $result
}
read_spef $::env(FLAT_TOP_SPEF)
foreach name $partitions {
  read_spef -path $name $::env(FLAT_PORT_SPEF)
}

# constraints of the mode, then the memory derate of the partition
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  require_file $sdc
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# a driver without parasitics passes only when its net has no load, as at
# unused memory outputs and unused input bits, which have no wire to extract
set annotation [capture report_parasitic_annotation -report_unannotated]
set partial [lindex [regexp -inline {Found (\d+) partially} $annotation] 1]
if {![regexp {Found (\d+) unannotated} $annotation -> count] || $partial eq ""} {
  error "no count of unannotated drivers in: $annotation"
}
set drivers [lmap line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set name
}]
if {[llength $drivers] != $count} {
  error "listed [llength $drivers] unannotated drivers of $count"
}
set unloaded 0
set unannotated {}
foreach name $drivers {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {![llength $object]} {
    error "unannotated driver $name is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $object]
  set loads {}
  if {[llength $net]} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {[llength $unannotated] || $partial > 0} {
  puts $report $annotation
  close $report
  error "[llength $unannotated] loaded drivers without parasitics ([lrange $unannotated 0 9]) and $partial with part of them"
}

# a register that no clock reaches would drop out of every figure
set unclocked [capture check_setup -no_clock -verbose]
if {[string trim $unclocked] ne ""} {
  puts $report $unclocked
  close $report
  error "registers without a clock in $mode mode"
}

puts $report "flat timing of ibw_top with [llength $partitions] copies of ibw_port, $mode mode, $corner corner"
puts $report "top: $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)"
puts $report "partition: $::env(FLAT_PORT_NETLIST) $::env(FLAT_PORT_SPEF)"
puts $report [join $covered "\n"]
puts $report "every leaf linked, every loaded driver annotated ($unloaded without load), every register clocked"
puts $report ""

if {$check eq "timing"} {

  # whole design
  puts $report [format "%-8s %10s %10s %10s" check wns_ps tns_ps failing]
  foreach {side name} {max setup min hold} {
    set worst [number_after [capture report_worst_slack -$side -digits 2] $side]
    set total [number_after [capture report_tns -$side -digits 2] $side]
    set failing [llength [find_timing_paths -path_delay $side -slack_max -0.001 \
      -group_path_count 100000 -endpoint_path_count 1]]
    puts $report [format "%-8s %10.2f %10.2f %10d" $name $worst $total $failing]
    if {$worst < 0} {
      lappend misses [format "%s %.2f ps" $name $worst]
    }
  }
  puts $report ""

  # paths across the partition boundary, by where they start and end
  set spine_starts {}
  foreach pin [all_registers -clock_pins] {
    if {![string match u_port* [get_full_name $pin]]} {
      lappend spine_starts $pin
    }
  }
  set spine_ends {}
  foreach pin [all_registers -data_pins] {
    if {![string match u_port* [get_full_name $pin]]} {
      lappend spine_ends $pin
    }
  }
  set boundary_inputs [get_pins -of_objects [get_cells u_port*] -filter "direction == input"]
  set boundary_outputs [get_pins -of_objects [get_cells u_port*] -filter "direction == output"]
  set classes [list \
    "spine to partition" [list -from $spine_starts -through $boundary_inputs] \
    "partition to spine" [list -through $boundary_outputs -to $spine_ends] \
    "top inputs to partition" [list -from [all_inputs] -through $boundary_inputs] \
    "partition to top outputs" [list -through $boundary_outputs -to [all_outputs]]]
  puts $report [format "%-26s %-6s %10s %10s %8s   %s" paths check wns_ps tns_ps failing "worst path"]
  foreach {class selection} $classes {
    foreach {side name} {max setup min hold} {
      set ends [find_timing_paths -path_delay $side {*}$selection -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1]
      if {![llength $ends]} {
        puts $report [format "%-26s %-6s %10s" $class $name "no path"]
        continue
      }
      set total 0.0
      set failing 0
      foreach end $ends {
        set slack [get_property $end slack]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      set worst [lindex $ends 0]
      puts $report [format "%-26s %-6s %10.2f %10.2f %8d   %s -> %s" $class $name \
        [get_property $worst slack] $total $failing \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
  }
  puts $report ""

  # worst paths in full
  foreach side {max min} {
    puts $report [capture report_checks -path_delay $side -group_path_count $::env(FLAT_PATHS) \
      -format end -digits 2]
    puts $report [capture report_checks -path_delay $side -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 2]
  }

  # every failing endpoint with the start of its worst path
  foreach {side name} {max setup min hold} {
    foreach end [find_timing_paths -path_delay $side -slack_max -0.001 -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1] {
      puts $report [format "failing %-5s %9.2f  %s -> %s" $name [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }

} elseif {$check eq "latency"} {

  # clock arrival at every flop, midway between the early and late derates,
  # which is the underated tree delay. memories and clock gates are no flops
  set levels {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_memory] || [get_property $inst is_macro] || [get_property $inst is_clock_gate]} {
      continue
    }
    set name [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $late > 1e6} {
      error "no clock arrival at $name"
    }
    set level [expr {[regexp {^(u_port\d+)/} $name -> partition] ? $partition : "spine"}]
    dict lappend levels $level [list [expr {($early + $late) / 2.0}] $late $name]
  }
  if {[dict size $levels] != [llength $partitions] + 1} {
    error "flops found in [dict size $levels] levels, expected the spine and [llength $partitions] partitions"
  }

  puts $report [format "%-8s %7s %9s %9s %9s %9s" level flops min_ps mean_ps max_ps late_ps]
  set all {}
  foreach level [lsort -dictionary [dict keys $levels]] {
    set flops [lsort -real -index 0 [dict get $levels $level]]
    set times [lmap flop $flops {lindex $flop 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set late [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 1}]]
    puts $report [format "%-8s %7d %9.1f %9.1f %9.1f %9.1f" $level [llength $flops] \
      [lindex $times 0] $mean [lindex $times end] $late]
    lappend all {*}$flops
  }
  set all [lsort -real -index 0 $all]
  lassign [lindex $all 0] first - first_pin
  lassign [lindex $all end] last - last_pin
  set skew [expr {$last - $first}]
  set insertion_limit $::env(FLAT_INSERTION_LIMIT)
  set skew_limit $::env(FLAT_SKEW_LIMIT)
  puts $report ""
  puts $report [format "insertion delay %.1f ps (limit %s) at %s" $last $insertion_limit $last_pin]
  puts $report [format "skew %.1f ps (limit %s) from %s" $skew $skew_limit $first_pin]
  if {$last > $insertion_limit} {
    lappend misses [format "insertion delay %.1f ps over %s ps" $last $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend misses [format "skew %.1f ps over %s ps" $skew $skew_limit]
  }

} else {
  error "unknown check '$check'"
}

puts $report ""
if {[llength $misses]} {
  puts $report "FAIL $check $mode $corner: [join $misses {, }]"
} else {
  puts $report "PASS $check $mode $corner"
}
close $report
if {[llength $misses]} {
  error "$check missed in $mode mode at the $corner corner: [join $misses {, }]"
}
