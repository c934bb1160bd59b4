set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set pitch 0.192

# centres on the M5 tracks, half a pin length inside the die
set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set track_origin [expr {[lindex $grid 0] / double($dbu)}]
set track [expr {([lindex $grid 1] - [lindex $grid 0]) / double($dbu)}]
set centre [expr {$track_origin + round(($die_width / 2 - $track_origin) / $track) * $track}]
set south_y 0.04
set north_y [expr {$die_height - 0.04}]

# pin channels between the facing page macros
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set columns [lsort -real -index 0 -unique $columns]
set channels [list \
  [expr {([lindex $columns 0 1] + [lindex $columns 1 0]) / 2}] \
  [expr {([lindex $columns 2 1] + [lindex $columns 3 0]) / 2}]]

# data bits under the channel of their slice, segment and drain bits side
# by side; slices 0 and 2 use the west channel, 1 and 3 the east one
set data {{} {}}
set south_control {}
set north_west {}
set north_east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(seg|drain)_data\[(\d+)\]$} $name -> kind bit]} {
    set side [expr {($bit / 64) % 2}]
    lset data $side [linsert [lindex $data $side] end [list [expr {$bit / 64 / 2}] [expr {$bit % 64}] $kind $name]]
  } elseif {[regexp {^(seg|drain)_} $name]} {
    lappend south_control $name
  } elseif {$name eq "clk"} {
    continue
  } elseif {[regexp {^(verdict_|quota|rst_n|scan_en|scan_mode|scan_in)} $name]} {
    lappend north_west $name
  } else {
    lappend north_east $name
  }
}

proc place_row {names first_x step y track_origin track} {
  set x [expr {$track_origin + round(($first_x - $track_origin) / $track) * $track}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# port edge
foreach side {0 1} {
  set names [lmap bit [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 [lindex $data $side]]]] {lindex $bit 3}]
  set span [expr {([llength $names] - 1) * $pitch}]
  place_row $names [expr {[lindex $channels $side] - $span / 2}] $pitch $south_y $track_origin $track
}
set south_control [lsort -dictionary $south_control]
set span [expr {([llength $south_control] - 1) * $pitch}]
place_row $south_control [expr {$centre - $span / 2}] $pitch $south_y $track_origin $track

# spine edge, clk in the middle
place_pin -pin_name clk -layer M5 -location [list $centre $north_y] -force_to_die_boundary
set north_west [lsort -dictionary -decreasing $north_west]
set north_east [lsort -dictionary $north_east]
place_row $north_east [expr {$centre + 2 * $pitch}] $pitch $north_y $track_origin $track
place_row $north_west [expr {$centre - 2 * $pitch}] -$pitch $north_y $track_origin $track
