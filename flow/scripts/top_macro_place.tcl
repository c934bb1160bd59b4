set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
lassign $::env(PARTITION_ORIGIN) origin_x origin_y
set channel $::env(PARTITION_CHANNEL)

# partitions by query; the port number is the instance's index
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_port(\d+)$} [$inst getName] -> port]} {
    dict set partitions $port $inst
  }
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 931 "expected partitions u_port0 to u_port7, found [lsort [dict keys $partitions]]"
}

set master [[dict get $partitions 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {abs($width - $::env(PARTITION_WIDTH)) > 0.001 || abs($height - $::env(PARTITION_HEIGHT)) > 0.001} {
  utl::error FLW 932 "partition view is $width x $height um, the floorplan settings $::env(PARTITION_WIDTH) x $::env(PARTITION_HEIGHT) um"
}

# ports 0 to 3 west to east in the south row, port edge down; ports 4 to 7
# above them, mirrored about the x axis so that their port edge faces north
dict for {port inst} $partitions {
  set x [expr {$origin_x + ($port % 4) * ($width + $channel)}]
  if {$port < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $origin_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$die_top - $origin_y - $height}]] -orientation MX -exact
  }
}
