proc require_file {path} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    error "cannot read '$path'"
  }
}

proc capture {args} {
  with_output_to_variable text $args
  return $text
}

set scope $::env(GROUPS_SCOPE)
set report [open $::env(GROUPS_REPORT) w]

# libraries and netlists of the scope; the top alone reads the partition's
# timing view as a library cell
foreach lib $::env(GROUPS_LIBS) {
  require_file $lib
  read_liberty $lib
}
switch $scope {
  port {
    require_file $::env(GROUPS_PORT_NETLIST)
    read_verilog $::env(GROUPS_PORT_NETLIST)
    link_design ibw_port
    require_file $::env(GROUPS_PORT_SPEF)
    read_spef $::env(GROUPS_PORT_SPEF)
  }
  top {
    require_file $::env(GROUPS_TOP_NETLIST)
    read_verilog $::env(GROUPS_TOP_NETLIST)
    link_design ibw_top
    require_file $::env(GROUPS_TOP_SPEF)
    read_spef $::env(GROUPS_TOP_SPEF)
  }
  flat {
    require_file $::env(GROUPS_PORT_NETLIST)
    require_file $::env(GROUPS_TOP_NETLIST)
    read_verilog $::env(GROUPS_PORT_NETLIST)
    read_verilog $::env(GROUPS_TOP_NETLIST)
    link_design ibw_top
    require_file $::env(GROUPS_TOP_SPEF)
    require_file $::env(GROUPS_PORT_SPEF)
    read_spef $::env(GROUPS_TOP_SPEF)
    foreach inst [get_cells u_port*] {
      read_spef -path [get_full_name $inst] $::env(GROUPS_PORT_SPEF)
    }
  }
  default {
    error "unknown scope '$scope'"
  }
}

set ::clock_tree_built 1
foreach sdc $::env(GROUPS_SDC) {
  require_file $sdc
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# warnings about tied pins of the partition's model are no unclocked register
set unclocked [capture check_setup -no_clock -verbose]
set unclocked [join [lsearch -all -inline -not -regexp [split $unclocked "\n"] {^\[WARNING|^\s*$}] "\n"]
if {$unclocked ne ""} {
  error "registers without a clock: [string range $unclocked 0 400]"
}

# where a path starts or ends: a port, a memory, a partition pin of the top
# alone, or a register of a unit
proc point_kind {object} {
  set name [get_full_name $object]
  if {[llength [get_ports -quiet $name]]} {
    return [list port $name]
  }
  set inst [get_cells -of_objects [get_pins $name]]
  set ref [get_property $inst ref_name]
  if {[string match fake* $ref]} {
    return [list memory $name]
  }
  if {$ref eq "ibw_port"} {
    return [list partition_pin $name]
  }
  return [list register $name]
}

proc unit_of {name} {
  set inner $name
  regexp {^u_port\d+/(.*)$} $name -> inner
  set inner [string trimleft $inner "\\"]
  if {[regexp {^(u_spine\.u_[a-z_]+|u_spine/u_[a-z_]+)} $inner -> unit]} {
    return [string map {/ .} $unit]
  }
  if {[regexp {^(u_[a-z_]+)} $inner -> unit]} {
    return $unit
  }
  return [lindex [split $inner "./"] 0]
}

proc in_partition {name scope} {
  expr {$scope eq "port" || [regexp {^u_port\d+/} $name]}
}

proc port_group {name} {
  set base [regsub {\[\d+\]$} [regsub {^u_port\d+/} $name ""] ""]
  switch -regexp -- $base {
    {^seg\d*_ready$} {return "port outputs (seg_ready, drain)"}
    {^seg} {return "segment inputs"}
    {^drain\d*_ready$} {return "drain_ready input"}
    {^drain} {return "port outputs (seg_ready, drain)"}
    {^(verdict|desc_credit|quota)} {return "verdict inputs"}
    {^desc} {return "descriptor outputs"}
    {^(drop|pages)} {return "drop and page outputs"}
    {^apb} {return "apb"}
    {^(scan|rst_n|presetn)} {return "test and reset pins"}
  }
  return "other ports"
}

proc spine_unit_group {unit} {
  switch -- $unit {
    u_spine.u_counters {return "spine drop counters"}
    u_spine.u_merge {return "spine merge (desc_data)"}
    u_spine.u_verdict {return "spine verdict fan-out"}
  }
  return "spine $unit"
}

proc classify {start end scope} {
  lassign [point_kind $start] start_kind start_name
  lassign [point_kind $end] end_kind end_name

  # the partition sees the spine through its pins
  if {$scope eq "port"} {
    if {$start_kind eq "port" && [port_group $start_name] in {"verdict inputs"}} {
      return "spine to partition pins"
    }
    if {$end_kind eq "port" && [port_group $end_name] in {"descriptor outputs" "drop and page outputs"}} {
      return "partition pins to spine"
    }
  }
  if {$start_kind eq "port"} {
    return [port_group $start_name]
  }
  if {$end_kind eq "port"} {
    return [port_group $end_name]
  }
  if {$start_kind eq "memory"} {
    return "memory read data"
  }
  if {$end_kind eq "memory"} {
    return "memory address, data, enable"
  }
  if {$end_kind eq "partition_pin"} {
    return "spine to partition pins"
  }
  if {$start_kind eq "partition_pin"} {
    return "partition pins to spine"
  }
  set start_inside [in_partition $start_name $scope]
  set end_inside [in_partition $end_name $scope]
  if {!$start_inside && $end_inside} {
    return "spine to partition pins"
  }
  if {$start_inside && !$end_inside} {
    return "partition pins to spine"
  }
  if {$end_inside} {
    return "partition [unit_of $end_name]"
  }
  return [spine_unit_group [unit_of $end_name]]
}

# every failing endpoint once, with its worst path
foreach {side check} {max setup min hold} {
  set groups {}
  set worst_paths {}
  set ends [find_timing_paths -path_delay $side -slack_max 0 -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $ends {
    set slack [get_property $path slack]
    set group [classify [get_property $path startpoint] [get_property $path endpoint] $scope]
    if {![dict exists $groups $group]} {
      dict set groups $group [list $slack 0.0 0]
      dict set worst_paths $group [list [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    lassign [dict get $groups $group] worst total count
    dict set groups $group [list $worst [expr {$total + $slack}] [expr {$count + 1}]]
  }

  puts $report "$check, $scope, [llength $ends] failing endpoints"
  puts $report [format "%-36s %10s %12s %9s" group wns_ps tns_ps endpoints]
  set rows [lsort -real -index 1 [lmap group [dict keys $groups] {list $group {*}[dict get $groups $group]}]]
  foreach row $rows {
    lassign $row group worst total count
    puts $report [format "%-36s %10.1f %12.1f %9d" $group $worst $total $count]
  }
  puts $report ""

  foreach row $rows {
    set group [lindex $row 0]
    lassign [dict get $worst_paths $group] from to
    puts $report "worst $check path of group: $group"
    puts $report [capture report_checks -path_delay $side -from $from -to $to -fields {fanout} -digits 1]
  }
}
close $report

# registers on port paths and their clock arrival against the mean, midway
# between early and late, for the partition alone
if {$scope eq "port"} {
  set registers {}
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
  foreach path [find_timing_paths -path_delay max -from [get_ports $inputs] -unconstrained \
    -group_path_count 1000000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_property $path endpoint]] 1
  }
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -unconstrained \
    -group_path_count 1000000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_property $path startpoint]] 1
  }
  set instances {}
  foreach name [dict keys $registers] {
    if {[llength [get_ports -quiet $name]]} {
      continue
    }
    set inst [get_cells -of_objects [get_pins $name]]
    if {[get_property $inst is_memory] || [get_property $inst is_macro] || [get_property $inst is_clock_gate]} {
      continue
    }
    dict set instances [get_full_name $inst] $inst
  }
  set arrivals {}
  dict for {name inst} $instances {
    set clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock"]
    if {[llength $clock_pin] != 1} {
      continue
    }
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $late > 1e6} {
      continue
    }
    lappend arrivals [list [expr {($early + $late) / 2.0}] $name]
  }
  if {![llength $arrivals]} {
    error "no clocked register on a port path"
  }
  set times [lmap entry $arrivals {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set farthest [lindex [lsort -real -decreasing -index 0 [lmap entry $arrivals {
    list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]] 0]
  set report [open $::env(GROUPS_REPORT) a]
  puts $report [format "port registers: %d, clock arrival %.1f to %.1f ps, mean %.1f, farthest %.1f ps from it (%s)" \
    [llength $arrivals] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean {*}$farthest]
  close $report
}

# worst setup and hold slack at every partition pin, for the budgets
if {[info exists ::env(GROUPS_PINS)]} {
  set table [open $::env(GROUPS_PINS) w]
  if {$scope eq "port"} {
    set pins [get_ports *]
  } else {
    set pins [get_pins -of_objects [get_cells u_port*]]
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[regexp {(^|/)clk$} $name]} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $table [join [list $name $setup $hold] "\t"]
  }
  close $table
}
