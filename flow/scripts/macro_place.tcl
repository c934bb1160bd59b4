set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(PAGE_CHANNEL_WIDTH)

# macros by master
set pages {}
set chain {}
set log {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeram_256x64 { lappend pages $inst }
    fakeregfile_128x64 { lappend chain $inst }
    fakeregfile_64x64 { lappend log $inst }
  }
}
if {[llength $pages] != 8 || [llength $chain] != 1 || [llength $log] != 1} {
  utl::error FLW 901 "expected 8 page macros and one of each register file, found [llength $pages], [llength $chain] and [llength $log]"
}

# bank and slice from the instance path: of the two indexes in each name,
# the one with two values is the bank and the one with four the slice
set indexes {}
foreach inst $pages {
  lappend indexes [regexp -all -inline {\d+} [$inst getName]]
}
set count [llength [lindex $indexes 0]]
set bank_position -1
set slice_position -1
for {set position 0} {$position < $count} {incr position} {
  set values [lsort -unique [lmap numbers $indexes {lindex $numbers $position}]]
  if {[llength $values] == 2 && $bank_position < 0} {
    set bank_position $position
  } elseif {[llength $values] == 4} {
    set slice_position $position
  }
}
if {$bank_position < 0 || $slice_position < 0} {
  utl::error FLW 902 "no bank and slice index in the page macro names, such as [[lindex $pages 0] getName]"
}

set page_master [[lindex $pages 0] getMaster]
set page_width [expr {[$page_master getWidth] / double($dbu)}]
set page_height [expr {[$page_master getHeight] / double($dbu)}]

# rows from the spine edge down, on the M4 grid of the macros' pins
set pin_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set upper_row [expr {floor(($core_top - $page_height) * $dbu / $pin_pitch) * $pin_pitch / $dbu}]

set banks [lsort -integer -unique [lmap numbers $indexes {lindex $numbers $bank_position}]]
set slices [lsort -integer -unique [lmap numbers $indexes {lindex $numbers $slice_position}]]

# two rows of two facing pairs: bank 0 mirrored so that its pins face bank 1
# across the channel, slices 0 and 1 in the row nearer the port edge
foreach inst $pages numbers $indexes {
  set bank [lsearch $banks [lindex $numbers $bank_position]]
  set slice [lsearch $slices [lindex $numbers $slice_position]]
  if {$slice % 2 == 0} {
    set pair_left $core_left
  } else {
    set pair_left [expr {$core_right - 2 * $page_width - $channel}]
  }
  # four M4 tracks between the rows: abutting rows put the upper row's first
  # read pin 0.048 um from the macro below, against 0.072 um of M4 spacing
  set y [expr {$upper_row - (1 - $slice / 2) * ($page_height + 4 * $pin_pitch / double($dbu))}]
  if {$bank == 0} {
    place_macro -macro_name [$inst getName] -location [list $pair_left $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$pair_left + $page_width + $channel}] $y] -orientation R0
  }
}

# register files against the inner pairs at the spine edge, pins inward
set chain [lindex $chain 0]
set log [lindex $log 0]
set chain_width [expr {[[$chain getMaster] getWidth] / double($dbu)}]
set chain_height [expr {[[$chain getMaster] getHeight] / double($dbu)}]
set log_width [expr {[[$log getMaster] getWidth] / double($dbu)}]
set log_height [expr {[[$log getMaster] getHeight] / double($dbu)}]
set chain_y [expr {floor(($core_top - $chain_height) * $dbu / $pin_pitch) * $pin_pitch / $dbu}]
set log_y [expr {floor(($core_top - $log_height) * $dbu / $pin_pitch) * $pin_pitch / $dbu}]
place_macro -macro_name [$chain getName] -orientation MY \
  -location [list [expr {$core_left + 2 * $page_width + $channel}] $chain_y]
place_macro -macro_name [$log getName] -orientation R0 \
  -location [list [expr {$core_right - 2 * $page_width - $channel - $log_width}] $log_y]

