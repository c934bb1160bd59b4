# release 3.1: the edit on the routed top of release 3.0. Reads 6_final.odb
# of the base variant, sources the edit, and writes the patched DEF with the
# nets that the edit changed, each with its 3.0 wiring where it had any, and
# the list of those nets for the routing step. Counts the cells that differ
# from the start by name, master and place
read_db $::env(EDIT_ODB)
set block [ord::get_db_block]

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set start_nets [dict create]
foreach start_net [$block getNets] {
  dict set start_nets [$start_net getName] 1
}

source $::env(EDIT_SCRIPT)

# nets that the edit made or whose pins it changed; the spares' tie nets are
# among them, as each used spare leaves its group's tie net
set names {}
foreach edited_net $eco_nets {
  lappend names [$edited_net getName]
}
set names [lsort -unique $names]
set new 0
set wired 0
set list [open $::env(EDIT_NETS) w]
foreach name $names {
  set edited_net [$block findNet $name]
  puts $list $name
  if {![dict exists $start_nets $name]} {
    incr new
  }
  set wire [$edited_net getWire]
  if {$wire ne "NULL"} {
    incr wired
  }
}
close $list

set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] location master orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  dict unset start_cells $name
}
set report [open $::env(EDIT_REPORT) w]
puts $report "cells_added $added"
puts $report "cells_moved $moved"
puts $report "cells_resized $resized"
puts $report "cells_removed [dict size $start_cells]"
puts $report "spares_used [llength [lsort -unique $eco_used]]"
puts $report "nets_changed [llength $names]"
puts $report "nets_new $new"
puts $report "nets_changed_with_3_0_wiring $wired"
close $report
if {$added || $moved || $resized || [dict size $start_cells]} {
  utl::error FLW 985 "the edit added, moved, resized or removed cells"
}
write_def $::env(EDIT_DEF)
