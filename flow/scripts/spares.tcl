# spare cells for metal-only changes after release. Groups of small cells
# are spread so that every row of the band lies within SPARE_RADIUS um of a
# group centre, which leaves room under the 30 um that the spare check
# allows every cell, and each group holds SPARE_BASE (every kind a change may need,
# the tie cell included) and as much of SPARE_FILL, taken in turn, as keeps
# all groups together at SPARE_SHARE of the cell area. Every name starts
# with spare_, every input is tied low to the group's tie cell and every
# output is left open. The flops are the scan flops that the flow uses: D
# is tied, the clock is the clk port's net and SE the scan enable, so that
# the stitch that follows takes them into the chains like any other flop.
# The cells are placed on free sites near their group's centre, FIRM, and
# all but the flops not to be touched, before any repair; legalization
# moves the other cells around them.
# SPARE_BAND, where set, is the y range (um) of the cells to cover and of
# the rows that take the groups (the top's spine strip).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::spare_prefix spare_

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
  if {$master eq "NULL"} {
    utl::error FLW 991 "no spare cell master ${name}_ASAP7_75t_$::env(PRIMARY_VT_TAG)"
  }
  return $master
}

proc spare_area {master} {
  expr {double([$master getWidth]) * [$master getHeight]}
}

if {[info exists ::env(SPARE_BAND)] && [string trim $::env(SPARE_BAND)] ne ""} {
  lassign $::env(SPARE_BAND) bottom top
  set band_bottom [expr {round($bottom * $dbu)}]
  set band_top [expr {round($top * $dbu)}]
} else {
  set core [$block getCoreArea]
  set band_bottom [$core yMin]
  set band_top [$core yMax]
}

# the logic cells that global placement placed, in the band, whose area
# sets the share
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
    continue
  }
  if {[string match $::spare_prefix* [$inst getName]]} {
    utl::error FLW 992 "spare cells are in the design already ([$inst getName])"
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $band_bottom || $y > $band_top} {
    continue
  }
  set cell_area [expr {$cell_area + [spare_area $master]}]
  incr cell_count
}
if {!$cell_count} {
  utl::error FLW 993 "no placed cell to hold spares beside"
}

# the places to cover are the rows in the band, not only the cells placed
# so far: the repairs and the clock tree add cells where none stood, such
# as the hold buffers at the memories' pins. One point every 2 um along
# every fourth row
set points {}
set seen_rows [dict create]
set rows_seen 0
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
  set box [$row getBBox]
  if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[dict exists $seen_rows $y]} {
    set index [dict get $seen_rows $y]
  } else {
    set index $rows_seen
    dict set seen_rows $y $index
    incr rows_seen
  }
  if {$index % 4 != 0 && [$box yMax] + [$box dy] <= $band_top} {
    continue
  }
  set step [expr {2 * $dbu}]
  for {set x [expr {[$box xMin] + $step / 4}]} {$x < [$box xMax]} {incr x $step} {
    lappend points [list $x $y]
  }
  lappend points [list [expr {[$box xMax] - $step / 4}] $y]
}

proc spare_distances {points centres} {
  # each point's distance to its nearest centre, squared
  set result {}
  foreach point $points {
    lassign $point x y
    set best inf
    foreach centre $centres {
      set dx [expr {[lindex $centre 0] - $x}]
      set dy [expr {[lindex $centre 1] - $y}]
      set distance [expr {$dx * $dx + $dy * $dy}]
      if {$distance < $best} {
        set best $distance
      }
    }
    lappend result $best
  }
  return $result
}

# first centres: tiles whose corners lie within the radius of their middle,
# less 4% for the distance from a tile's middle to the nearest point, one
# group at the point nearest the middle of each tile's points
set radius [expr {$::env(SPARE_RADIUS) * $dbu}]
set tile_radius [expr {0.96 * $radius}]
set xs [lsort -integer [lmap point $points {lindex $point 0}]]
set ys [lsort -integer [lmap point $points {lindex $point 1}]]
set left [lindex $xs 0]
set bottom [lindex $ys 0]
set width [expr {max(1, [lindex $xs end] - $left)}]
set height [expr {max(1, [lindex $ys end] - $bottom)}]
set tile_rows [expr {max(1, int(ceil($height / ($tile_radius * sqrt(2)))))}]
set tile_height [expr {double($height) / $tile_rows}]
set tile_columns [expr {max(1, int(ceil($width / sqrt(4.0 * $tile_radius * $tile_radius - $tile_height * $tile_height))))}]
set tile_width [expr {double($width) / $tile_columns}]
set tiles {}
foreach point $points {
  lassign $point x y
  set column [expr {min($tile_columns - 1, int(($x - $left) / $tile_width))}]
  set row [expr {min($tile_rows - 1, int(($y - $bottom) / $tile_height))}]
  dict lappend tiles "$column $row" $point
}
set centres {}
foreach key [lsort -dictionary [dict keys $tiles]] {
  set members [dict get $tiles $key]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / double([llength $members])}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / double([llength $members])}]
  set best ""
  set best_distance inf
  foreach point $members {
    set distance [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  lappend centres $best
}

# while a point is left uncovered, a group at the middle of the uncovered
# points near the farthest one, or at that point if the middle misses it
set limit [expr {double($radius) * $radius}]
while 1 {
  set distances [spare_distances $points $centres]
  set farthest [tcl::mathfunc::max {*}$distances]
  if {$farthest <= $limit} {
    break
  }
  lassign [lindex $points [lsearch -exact $distances $farthest]] far_x far_y
  set near {}
  foreach point $points distance $distances {
    if {$distance > $limit && hypot([lindex $point 0] - $far_x, [lindex $point 1] - $far_y) <= $radius} {
      lappend near $point
    }
  }
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $near {lindex $point 0}]] / double([llength $near])}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $near {lindex $point 1}]] / double([llength $near])}]
  set best [list $far_x $far_y]
  set best_distance inf
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  if {hypot([lindex $best 0] - $far_x, [lindex $best 1] - $far_y) > $radius} {
    set best [list $far_x $far_y]
  }
  lappend centres $best
}

# groups that the others can spare, those with the fewest cells first
set owners [dict create]
foreach point $points {
  lassign $point x y
  set nearest 0
  set best inf
  set index 0
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  dict incr owners $nearest
}
set order [lsort -integer -increasing -stride 2 -index 1 [concat {*}[lmap index [lsearch -all $centres *] {
  list $index [expr {[dict exists $owners $index] ? [dict get $owners $index] : 0}]}]]]
set dropped {}
foreach {index count} $order {
  set trial [lmap position [lsearch -all $centres *] {
    expr {$position == $index || $position in $dropped ? [continue] : [lindex $centres $position]}}]
  if {[tcl::mathfunc::max {*}[spare_distances $points $trial]] <= $limit} {
    lappend dropped $index
  }
}
set centres [lmap position [lsearch -all $centres *] {
  expr {$position in $dropped ? [continue] : [lindex $centres $position]}}]
set covered [expr {sqrt([tcl::mathfunc::max {*}[spare_distances $points $centres]]) / $dbu}]

# the cells of one group: the base, then the fill in turn while the groups
# stay within their share of the cell area
set groups [llength $centres]
set budget [expr {$::env(SPARE_SHARE) * $cell_area / $groups}]
set members {}
set group_area 0.0
foreach name $::env(SPARE_BASE) {
  lappend members [spare_master $name]
  set group_area [expr {$group_area + [spare_area [lindex $members end]]}]
}
set fill [lmap name $::env(SPARE_FILL) {spare_master $name}]
for {set index 0} {[llength $fill] > 0} {incr index} {
  set master [lindex $fill [expr {$index % [llength $fill]}]]
  if {$group_area + [spare_area $master] > $budget} {
    break
  }
  lappend members $master
  set group_area [expr {$group_area + [spare_area $master]}]
}
set ties [lmap master $members {expr {[string match TIE* [$master getName]] ? $master : [continue]}}]
if {[llength $ties] != 1 || ![string match TIELO* [[lindex $ties 0] getName]]} {
  utl::error FLW 994 "SPARE_BASE must hold one TIELO cell, which ties the group's inputs"
}

# rows in the band, and what already stands on them: fixed cells and
# placement blockages (the macros' halos)
set ::spare_rows {}
set ::spare_taken {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} {
    continue
  }
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] \
    [lindex [$row getOrigin] 0] [$row getOrient] [$box yMax]]
}
if {![dict size $::spare_rows]} {
  utl::error FLW 995 "no rows in the band for spare cells"
}
proc spare_take {x0 y0 x1 y1} {
  dict for {y segments} $::spare_rows {
    set top [lindex $segments 0 5]
    if {$y0 < $top && $y1 > $y} {
      dict lappend ::spare_taken $y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc spare_site {x y width} {
  # the free site nearest to (x, y) for a cell of the given width
  set best inf
  set found {}
  set candidates [lsort -real -index 0 [lmap row_y [dict keys $::spare_rows] {
    set top [lindex [dict get $::spare_rows $row_y] 0 5]
    list [expr {abs(($row_y + $top) / 2.0 - $y)}] $row_y
  }]]
  foreach candidate $candidates {
    lassign $candidate dy row_y
    if {$dy * $dy >= $best} {
      break
    }
    set taken [expr {[dict exists $::spare_taken $row_y] ? [dict get $::spare_taken $row_y] : {}}]
    foreach segment [dict get $::spare_rows $row_y] {
      lassign $segment row_left row_right site origin orient
      set first [expr {round(($x - $width / 2.0 - $origin) / double($site))}]
      for {set step 0} {$step < 800} {incr step} {
        set dx_floor [expr {($step - 1) * $site}]
        if {$step > 0 && $dx_floor * $dx_floor + $dy * $dy >= $best} {
          break
        }
        foreach index [lsort -unique [list [expr {$first + $step}] [expr {$first - $step}]]] {
          set cell_left [expr {$origin + $index * $site}]
          set cell_right [expr {$cell_left + $width}]
          if {$cell_left < $row_left || $cell_right > $row_right} {
            continue
          }
          set clear 1
          foreach interval $taken {
            if {$cell_left < [lindex $interval 1] && $cell_right > [lindex $interval 0]} {
              set clear 0
              break
            }
          }
          if {!$clear} {
            continue
          }
          set dx [expr {$cell_left + $width / 2.0 - $x}]
          set cost [expr {$dx * $dx + $dy * $dy}]
          if {$cost < $best} {
            set best $cost
            set found [list $cell_left $row_y $orient]
          }
        }
      }
    }
  }
  if {![llength $found]} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    utl::error FLW 996 [format "no free site for a spare cell near (%.2f, %.2f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $found
}

# nets that the spare flops join: the clock port's net, on which the tree
# is built later, and the scan enable of the flops already swapped
set clock_net [[$block findBTerm clk] getNet]
set enable_net NULL
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set enable_net [[$inst findITerm SE] getNet]
    break
  }
}
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
  utl::error FLW 997 "no clk net or scan enable net for the spare flops"
}

# the groups, largest cells first so that the flops stand at the centre
set members [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $members]
set group 0
set placed 0
set total_area 0.0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set tie_net [odb::dbNet_create $block ${::spare_prefix}g${group}_tie_lo]
  set counts {}
  foreach master $members {
    set base [regsub {_ASAP7_75t_.*$} [$master getName] {}]
    dict incr counts $base
    set inst [odb::dbInst_create $block $master ${::spare_prefix}g${group}_${base}_[expr {[dict get $counts $base] - 1}]]
    lassign [spare_site $centre_x $centre_y [$master getWidth]] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    spare_take $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[string match TIE* [$master getName]]} {
          $iterm connect $tie_net
        }
      } elseif {[string match SDFH* [$master getName]] && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[string match SDFH* [$master getName]] && $pin eq "SE"} {
        $iterm connect $enable_net
      } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        # the stitch joins it to the chain
      } else {
        $iterm connect $tie_net
      }
    }
    # the flops stay open to the stitch and the clock tree, which rewire
    # them; the scan flop is barred from resizing anyway
    if {![string match SDFH* [$master getName]]} {
      $inst setDoNotTouch 1
    }
    set total_area [expr {$total_area + [spare_area $master]}]
    incr placed
  }
  $tie_net setDoNotTouch 1
  incr group
}
global_connect
utl::info FLW 998 [format "spare cells: %d groups of %d cells, %.2f um2 (%.2f%% of %.1f um2), every row within %.1f um of a group centre" \
  $groups [llength $members] [expr {$total_area / $dbu / $dbu}] [expr {100.0 * $total_area / $cell_area}] \
  [expr {$cell_area / $dbu / $dbu}] $covered]
utl::info FLW 999 "spare group: [join [lmap master $members {$master getName}] { }]"
