set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
lassign $::env(SPINE_STRIP) strip_bottom strip_top
set spine_centre [expr {($strip_bottom + $strip_top) / 2}]
set pitch 0.192

proc track_grid {layer axis} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set points [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  list [expr {[lindex $points 0] / double($dbu)}] [expr {([lindex $points 1] - [lindex $points 0]) / double($dbu)}]
}

proc on_track {value grid} {
  lassign $grid origin step
  expr {$origin + round(($value - $origin) / $step) * $step}
}

# segment and drain pins straight over the partition pins they feed, on the
# die edge that the partition's port edge faces
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_port* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set south [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu < $die_height / 2}]
  foreach iterm [$inst getITerms] {
    if {![regexp {^(seg|drain)_} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set bterms [[$iterm getNet] getBTerms]
    if {[llength $bterms] != 1} {
      utl::error FLW 941 "[$inst getName]/[[$iterm getMTerm] getName] reaches [llength $bterms] top ports"
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {$south ? 0.04 : $die_height - 0.04}]
    set name [[lindex $bterms 0] getName]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    dict set placed $name 1
  }
}

# the clock enters at the southwest corner, in the margin west of port 0
lassign $::env(PARTITION_ORIGIN) origin_x
set clock_x [on_track [expr {$origin_x / 2}] [track_grid M7 x]]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0.04] -force_to_die_boundary
dict set placed clk 1

# east and west edges, centred on the spine strip
set east {}
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[dict exists $placed $name] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(verdict_|desc_)} $name]} {
    lappend east $name
  } elseif {[regexp {^(apb_|pclk$|presetn$|rst_n$|scan_)} $name]} {
    lappend west $name
  } else {
    utl::error FLW 942 "no edge for top port $name"
  }
}

set grid [track_grid M4 y]
foreach side {east west} x [list [expr {$die_width - 0.04}] 0.04] {
  set names [lsort -dictionary [set $side]]
  set span [expr {([llength $names] - 1) * $pitch}]
  if {$span > $strip_top - $strip_bottom} {
    utl::error FLW 943 "$side pins span $span um, more than the spine strip"
  }
  set y [on_track [expr {$spine_centre + $span / 2}] $grid]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}
utl::info FLW 944 "top pins: [dict size $placed] over the partitions, [llength $east] east, [llength $west] west"
