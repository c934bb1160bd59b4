set block [ord::get_db_block]
set db [ord::get_db]
set ::htree_buffer [$db findMaster $::env(HTREE_BUFFER)]
set delay_master [$db findMaster $::env(HTREE_DELAY_BUFFER)]
if {$::htree_buffer eq "NULL" || $delay_master eq "NULL"} {
  utl::error FLW 951 "no buffer cell $::env(HTREE_BUFFER) or $::env(HTREE_DELAY_BUFFER)"
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# partition clock pins, grouped into columns by x
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set columns {}
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [centre [$iterm getBBox]] x y
    dict lappend columns [format %.3f $x] [list $y $iterm]
    lappend partition_pins $iterm
  }
}
if {[dict size $columns] != 4 || [llength $partition_pins] != 8} {
  utl::error FLW 952 "expected 8 partition clock pins in 4 columns, found [llength $partition_pins] in [dict size $columns]"
}

# column nodes halfway between the facing clock pins of each column, half
# nodes between pairs of columns, and the centre between the half nodes
set column_x [lsort -real [dict keys $columns]]
set centre_line 0.0
foreach x $column_x {
  set pins [lsort -real -index 0 [dict get $columns $x]]
  set centre_line [expr {$centre_line + ([lindex $pins 0 0] + [lindex $pins 1 0]) / 8.0}]
}
set half_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
set centre_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]

# the trunk runs one line above the nodes and the spine branches one line
# below, so that their buffers never compete for the nodes' sites
set line_offset $::env(HTREE_LINE_OFFSET)
set trunk_line [expr {$centre_line + $line_offset}]
set spine_line [expr {$centre_line - $line_offset}]

# taps and endcaps that the buffers must stay clear of; hooks run inside a
# proc, so the list is global
set ::htree_fixed {}
set ::htree_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::htree_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc site_near {x y width} {
  # the nearest legal site of the row at y, clear of fixed cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set point_y [expr {round($y * $dbu)}]
  set width [expr {round($width * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$point_y < [$box yMin] || $point_y >= [$box yMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set first [expr {round(($x * $dbu - $origin) / double($site))}]
    for {set step 0} {$step < 200} {incr step} {
      foreach index [list [expr {$first + $step}] [expr {$first - $step}]] {
        set left [expr {$origin + $index * $site}]
        set right [expr {$left + $width}]
        if {$left < [$box xMin] || $right > [$box xMax]} {
          continue
        }
        set clear 1
        foreach cell $::htree_fixed {
          lassign $cell x0 y0 x1 y1
          if {$left < $x1 && $right > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $left [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  utl::error FLW 953 "no free site near ($x, $y)"
}

proc tree_buffer {name x y {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} {
    set master $::htree_buffer
  }
  set width [microns [$master getWidth]]
  lassign [site_near [expr {$x - $width / 2}] $y $width] left bottom orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  lappend ::htree_cells $inst
  set box [$inst getBBox]
  lappend ::htree_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  return $inst
}

proc drive {driver name loads} {
  # a new net from the driver's output to the given input pins; a net that
  # took its driver's own name would clash with it in a written netlist
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# every sink but the partitions goes to the spine tap of its half
set spine_sinks {{} {}}
foreach iterm [$clock_net getITerms] {
  if {[lsearch -exact $partition_pins $iterm] >= 0} {
    continue
  }
  set side [expr {[lindex [centre [[$iterm getInst] getBBox]] 0] < $centre_x ? 0 : 1}]
  lset spine_sinks $side [linsert [lindex $spine_sinks $side] end $iterm]
}

# nodes, leaves first
set tree_nets {}
set halves {}
foreach side {0 1} name {west east} {
  set loads {}
  foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    set x [lindex $column_x $column]
    set buffer [tree_buffer htree_column_$column $x $centre_line]
    lappend tree_nets [drive $buffer htree_column_${column}_out [lmap pin [dict get $columns $x] {lindex $pin 1}]]
    lappend loads [$buffer findITerm A]
  }

  # the spine branch leaves the half node with the wire of a partition
  # branch, to the inner column, and drives the spine's own tree
  set inner_x [lindex $column_x [expr {$side == 0 ? 1 : 2}]]
  set spine_buffer [tree_buffer htree_spine_$name $inner_x $spine_line]
  lappend loads [$spine_buffer findITerm A]

  # the spine's tree starts behind a chain of delay buffers at the tap, which
  # brings its latency up to that of the partitions' own trees
  set driver $spine_buffer
  set net_name htree_spine_${name}_out
  for {set stage 0} {$stage < $::env(HTREE_SPINE_DELAY_STAGES)} {incr stage} {
    set delay [tree_buffer spine_delay_${name}_$stage $inner_x [expr {$spine_line - ($stage + 1) * 0.27}] $delay_master]
    set net [drive $driver $net_name [list [$delay findITerm A]]]
    if {$stage == 0} {
      lappend tree_nets $net
    }
    set driver $delay
    set net_name spine_delay_${name}_${stage}_out
  }
  drive $driver spine_clock_$name [lindex $spine_sinks $side]

  set half [tree_buffer htree_half_$name [lindex $half_x $side] $centre_line]
  lappend tree_nets [drive $half htree_half_${name}_out $loads]
  lappend halves [$half findITerm A]
}
set centre_buffer [tree_buffer htree_centre $centre_x $centre_line]
lappend tree_nets [drive $centre_buffer htree_centre_out $halves]

# trunk from the first row west of the centre line to the centre, in equal
# segments no longer than the set length
lassign [centre [$clock_port getBBox]] pin_x pin_y
set core [$block getCoreArea]
set start_x [expr {max($pin_x, [microns [$core xMin]] + 1.0)}]
set segments [expr {int(ceil(($centre_x - $start_x) / $::env(HTREE_TRUNK_SEGMENT)))}]
set load [$centre_buffer findITerm A]
for {set index [expr {$segments - 1}]} {$index >= 0} {incr index -1} {
  set x [expr {$start_x + $index * ($centre_x - $start_x) / $segments}]
  set buffer [tree_buffer htree_trunk_$index $x $trunk_line]
  lappend tree_nets [drive $buffer htree_trunk_${index}_out [list $load]]
  set load [$buffer findITerm A]
}
$load disconnect
$load connect $clock_net
lappend tree_nets $clock_net

# wired, so held from here on, and routed on M6 and M7
foreach inst $::htree_cells {
  $inst setDoNotTouch 1
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}
set_net_routing -layers M6-M7 [get_nets [lmap net $tree_nets {$net getName}]]
utl::info FLW 954 [format "h-tree: centre line %.2f um, centre %.2f um, %d trunk buffers, spine taps of %d and %d sinks" \
  $centre_line $centre_x $segments [llength [lindex $spine_sinks 0]] [llength [lindex $spine_sinks 1]]]
