proc require_file {path} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    error "cannot read '$path'"
  }
}

proc slack_ps {value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
    return NA
  }
  format %.2f $value
}

set stem $::env(BUFFER_OUT)/$::env(BUFFER_STEM)
set design $::env(BUFFER_DESIGN)

# libraries of one corner
foreach lib $::env(BUFFER_LIBS) {
  require_file $lib
  read_liberty $lib
}

# a database with its own routes, or netlists with extracted parasitics.
# BUFFER_SPEFS holds pairs of instance path and file, "." for the top
if {[info exists ::env(BUFFER_DB)] && $::env(BUFFER_DB) ne ""} {
  require_file $::env(BUFFER_DB)
  read_db $::env(BUFFER_DB)
} else {
  foreach netlist $::env(BUFFER_NETLISTS) {
    require_file $netlist
    read_verilog $netlist
  }
  link_design $design
}

set ::clock_tree_built 1
foreach sdc $::env(BUFFER_SDC) {
  require_file $sdc
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# the platform's wire figures, which the flow's estimates use
if {[info exists ::env(BUFFER_RC)] && $::env(BUFFER_RC) ne ""} {
  source $::env(BUFFER_RC)
}

switch $::env(BUFFER_PARASITICS) {
  global_routing {
    estimate_parasitics -global_routing
  }
  spef {
    foreach {path spef} $::env(BUFFER_SPEFS) {
      require_file $spef
      if {$path eq "."} {
        read_spef $spef
      } else {
        read_spef -path $path $spef
      }
    }
  }
  default {
    error "unknown parasitics '$::env(BUFFER_PARASITICS)'"
  }
}
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2

# hold slack at every input of a register, a memory or a partition view
set stream [open $stem.endpoints.tsv w]
puts $stream "pin\thold_ps\tsetup_ps"
set checked 0
foreach inst [get_cells -hierarchical * -filter "is_hierarchical == false"] {
  set cell [get_property $inst liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} {
    continue
  }
  set sequential [expr {[get_property $inst is_macro] || [get_property $inst is_memory]
    || [llength [get_lib_pins -quiet -of_objects $cell -filter "is_register_clock == true"]]}]
  if {!$sequential} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set hold [slack_ps [get_property $pin slack_min]]
    if {$hold eq "NA"} {
      continue
    }
    puts $stream "[get_full_name $pin]\t$hold\t[slack_ps [get_property $pin slack_max]]"
    incr checked
  }
}
foreach port [all_outputs] {
  set hold [slack_ps [get_property $port slack_min]]
  if {$hold ne "NA"} {
    puts $stream "[get_full_name $port]\t$hold\t[slack_ps [get_property $port slack_max]]"
    incr checked
  }
}
close $stream
puts "endpoints with a hold check: $checked"

# startpoint of each endpoint's worst hold path, for its path group
if {[info exists ::env(BUFFER_STARTS_BELOW)] && $::env(BUFFER_STARTS_BELOW) ne ""} {
  set stream [open $stem.starts.tsv w]
  puts $stream "end\tstart\thold_ps"
  foreach path [find_timing_paths -path_delay min -slack_max $::env(BUFFER_STARTS_BELOW) \
    -group_path_count 1000000 -endpoint_path_count 1] {
    puts $stream [join [list [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]] [slack_ps [get_property $path slack]]] "\t"]
  }
  close $stream
}

# worst hold paths through each buffer, up to eight endpoints a buffer,
# with the buffer's own delay
if {[info exists ::env(BUFFER_THROUGH)] && $::env(BUFFER_THROUGH) ne ""} {
  set stream [open $stem.through.tsv w]
  puts $stream "buffer\tstart\tend\thold_ps\tdelay_ps"
  set count 0
  foreach pattern $::env(BUFFER_THROUGH) {
    foreach inst [get_cells -quiet -hierarchical $pattern] {
      set output [get_pins -quiet -of_objects $inst -filter "direction == output"]
      if {![llength $output]} {
        continue
      }
      set input [get_pins -quiet -of_objects $inst -filter "direction == input"]
      set delay NA
      if {[llength $input] == 1} {
        set delay [slack_ps [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]]
      }
      set paths [find_timing_paths -path_delay min -through $output -group_path_count 8 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {![llength $paths]} {
        puts $stream "[get_full_name $inst]\tNA\tNA\tNA\t$delay"
      }
      foreach path $paths {
        puts $stream [join [list [get_full_name $inst] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]] [slack_ps [get_property $path slack]] $delay] "\t"]
      }
      incr count
    }
  }
  close $stream
  puts "buffers traced: $count"
}

# worst hold path out through each output pin of a partition copy, for the
# partition's output groups, whose endpoints lie outside it when flat
if {[info exists ::env(BUFFER_BOUNDARY)] && $::env(BUFFER_BOUNDARY) ne ""} {
  set stream [open $stem.boundary.tsv w]
  puts $stream "pin\thold_ps"
  foreach pin [get_pins -quiet $::env(BUFFER_BOUNDARY) -filter "direction == output"] {
    set path [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path]} {
      puts $stream "[get_full_name $pin]\t[slack_ps [get_property $path slack]]"
    }
  }
  close $stream
}

# clock arrival at each register clock pin, for the branch split
set stream [open $stem.clocks.tsv w]
puts $stream "pin\tearly_ps\tlate_ps"
foreach pin [all_registers -clock_pins] {
  puts $stream "[get_full_name $pin]\t[slack_ps [get_property $pin arrival_min_rise]]\t[slack_ps [get_property $pin arrival_max_rise]]"
}
close $stream
