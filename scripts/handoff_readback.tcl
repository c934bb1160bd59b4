# reads one level of the hand-off folder back in a fresh timing session, from
# its manifest alone, and writes the worst slacks of one mode and corner

proc require_file {path} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    error "cannot read '$path'"
  }
}

# a port's net bears its name, since the timer finds no net of a port
proc net_of {object kind} {
  if {$kind eq "port"} {
    return [get_nets -quiet [get_full_name $object]]
  }
  return [get_nets -quiet -of_objects $object]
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

set folder $::env(READBACK_HANDOFF)
set level $::env(READBACK_LEVEL)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)

# manifest rows: path kind level mode corner sha256 description
set manifest [file join $folder manifest.tsv]
require_file $manifest
set rows {}
set stream [open $manifest]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 7} {
    error "unparsed manifest line: $line"
  }
  lappend rows $fields
}
close $stream

# '*' in a row serves every value, and '*' in a query takes every row
proc fits {row query} {
  expr {$row eq "*" || $query eq "*" || $row eq $query}
}

proc pick {rows kind level mode corner} {
  set found {}
  foreach row $rows {
    lassign $row path row_kind row_level row_mode row_corner
    if {$row_kind eq $kind && [fits $row_level $level] && [fits $row_mode $mode] && [fits $row_corner $corner]} {
      lappend found $path
    }
  }
  return $found
}

proc one {rows kind level mode corner} {
  set found [pick $rows $kind $level $mode $corner]
  if {[llength $found] != 1} {
    error "manifest lists [llength $found] files of kind $kind for $level $mode $corner"
  }
  return [lindex $found 0]
}

proc located {folder path} {
  if {[file pathtype $path] ne "absolute"} {
    set path [file join $folder $path]
  }
  require_file $path
  return $path
}

# kit libraries at the corner, then the partition's own view at the top
set libraries [pick $rows kit_liberty * * $corner]
if {$level eq "ibw_top"} {
  lappend libraries [one $rows liberty ibw_port - $corner]
}
if {[llength $libraries] < 2} {
  error "manifest lists [llength $libraries] libraries for $corner"
}
# the timer passes no rising edge through a clock gate whose enable or test
# enable is held at 1 while its clock arc carries that condition, as in shift
# mode, so the gates' arcs are read without it
set work $::env(READBACK_WORK)
file mkdir $work
set gated 0
foreach path $libraries {
  set path [located $folder $path]
  if {[string match *.gz $path]} {
    read_liberty $path
    continue
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {$count == 0} {
    read_liberty $path
    continue
  }
  set copy [file join $work [file tail $path]]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $copy
  incr gated $count
}
if {$gated == 0} {
  error "no clock gate arc found to read without its condition"
}
set netlist [located $folder [one $rows netlist $level - -]]
set spef [located $folder [one $rows spef $level - $corner]]
set sdc [located $folder [one $rows sdc $level $mode $corner]]

read_verilog $netlist
link_design $level

set unlinked {}
foreach inst [get_cells * -filter "is_hierarchical == false"] {
  if {[get_property $inst liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] instances are not linked to a library cell: [lrange $unlinked 0 9]"
}

# a driver without parasitics passes only when its net has no load, as at
# unused memory outputs, which have no wire to extract
read_spef $spef
set annotation [capture report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated} $annotation -> count]
    || ![regexp {Found (\d+) partially} $annotation -> partial]} {
  error "no annotation counts in: $annotation"
}
set drivers [lmap line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set name
}]
if {[llength $drivers] != $count} {
  error "listed [llength $drivers] unannotated drivers of $count"
}
set unannotated 0
set loaded {}
foreach name $drivers {
  set kind pin
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set kind port
    set object [get_ports -quiet $name]
  }
  if {![llength $object]} {
    error "unannotated driver $name is neither a pin nor a port"
  }
  set net [net_of $object $kind]
  set loads {}
  if {[llength $net]} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    lappend loaded $name
  } else {
    incr unannotated
  }
}
if {[llength $loaded] || $partial > 0} {
  error "[llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 9]) and $partial with part of them"
}

# warnings from here on fail the read-back: an object that the SDC names and
# the netlist lacks is only a warning to the timer
puts "readback: constraints begin"
read_sdc $sdc
puts "readback: constraints end"

# the first timing update prints the timer's own warnings outside the checks
report_worst_slack -max
set unclocked [capture check_setup -no_clock -verbose]
set loops [capture check_setup -loops -verbose]
foreach {name text} [list "registers without a clock" $unclocked "combinational loops" $loops] {
  if {[string trim $text] ne ""} {
    puts $text
    error "$name in $level $mode $corner"
  }
}

# the timer lists as unconstrained an endpoint that only a max delay from an
# unclocked input bounds, such as the reset synchronizer's first stage. Other
# than those, an endpoint may go untimed only where it holds a constant or is
# an input that drives nothing
set listing [capture check_setup -unconstrained_endpoints -verbose]
set constant 0
set open_inputs 0
set bounded 0
set unconstrained {}
foreach line [split $listing "\n"] {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?\.} $line -> listed]} continue
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    if {[string trim $line] ne ""} {
      error "unparsed line in the unconstrained endpoints: $line"
    }
    continue
  }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  set paths {}
  if {[llength $pin]} {
    set paths [find_timing_paths -to $pin -path_delay max]
  }
  if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e6} {
    incr bounded
  } elseif {[llength $pin] && [sta::pin_sim_logic_value $pin] in {0 1}} {
    incr constant
  } elseif {[llength $port] && [get_property $port direction] eq "input"
            && ![llength [get_pins -quiet -of_objects [net_of $port port] -filter "direction == input"]]} {
    incr open_inputs
  } else {
    lappend unconstrained $name
  }
}
set read [expr {$bounded + $constant + $open_inputs + [llength $unconstrained]}]
if {[info exists listed] && $listed != $read} {
  error "listed $listed unconstrained endpoints, read $read"
}
if {[llength $unconstrained]} {
  error "[llength $unconstrained] unconstrained endpoints in $level $mode $corner: [lrange $unconstrained 0 9]"
}

set setup [number_after [capture report_worst_slack -max -digits 4] max]
set hold [number_after [capture report_worst_slack -min -digits 4] min]
# the slack of every endpoint, for the comparison with sign-off's
set endpoints 0
set stream [open $::env(READBACK_REPORT).endpoints w]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    puts $stream [join [list $side [get_full_name [get_property $path endpoint]] [get_property $path slack]] "\t"]
    if {$side eq "max"} {
      incr endpoints
    }
  }
}
close $stream

set report [open $::env(READBACK_REPORT) w]
puts $report [join [list $level $mode $corner $setup $hold $endpoints $bounded $constant $open_inputs] "\t"]
close $report
puts "readback: $level $mode $corner setup $setup hold $hold ps, $endpoints endpoints, $bounded bounded by a max\
  delay alone, $constant constant and $open_inputs unloaded inputs untimed, $unannotated unloaded drivers without parasitics"
