# the spine is placed by its data flow: the verdict capture, the descriptor
# queues and the merge under the east pins, the apb slave with the registers
# and counters that it reads under the west pins, and each port's verdict
# registers under the column of the partition that they serve. The queues
# stay with the merge, because the merge's pop and the queues' heads form
# one loop in a cycle, and the counters stay with the apb slave, because
# its read multiplexer takes them in one core cycle. Only flops carry the
# units' names, so the regions hold flops and the logic between them
# follows by its wires
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(SPINE_STRIP) strip_bottom strip_top
lassign $::env(PARTITION_ORIGIN) origin_x
set width $::env(PARTITION_WIDTH)
set channel $::env(PARTITION_CHANNEL)
set east_width $::env(SPINE_EAST_WIDTH)
set west_width $::env(SPINE_WEST_WIDTH)

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# prefixes of flop names, matched with the escapes of the database removed
proc make_region {name left right prefixes} {
  set block [ord::get_db_block]
  lassign $::env(SPINE_STRIP) bottom top
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [microns $left] [microns $bottom] [microns $right] [microns $top]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $inst_name]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    utl::error FLW 951 "region $name holds no flop of [join $prefixes {, }]"
  }
  utl::info FLW 952 [format "region %s, %.1f to %.1f um: %d flops" [$region getName] $left $right $count]
}

set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

set east_left [expr {$core_right - $east_width}]
set west_right [expr {$core_left + $west_width}]
set east {u_spine.u_verdict.arrive u_spine.u_merge. u_spine.g_queue}
set west {u_spine.u_apb. u_spine.u_regs. u_spine.u_apb_reset. u_spine.u_counters.}

# a column that the east or west region covers for the most part hands its
# verdict registers to that region
set columns {}
for {set column 0} {$column < 4} {incr column} {
  set prefixes {}
  foreach port [list $column [expr {$column + 4}]] {
    lappend prefixes "u_spine.u_verdict.g_port\[$port\]."
  }
  set column_left [expr {$origin_x + $column * ($width + $channel)}]
  set left [expr {max($column_left, $west_right)}]
  set right [expr {min($column_left + $width, $east_left)}]
  if {$right - $left >= $width / 2} {
    lappend columns $column $left $right $prefixes
  } elseif {$left > $column_left} {
    lappend west {*}$prefixes
  } else {
    lappend east {*}$prefixes
  }
}

make_region spine_east $east_left $core_right $east
make_region spine_west $core_left $west_right $west
foreach {column left right prefixes} $columns {
  make_region spine_column_$column $left $right $prefixes
}
