# each clock gate's test enable moves from the scan_mode tree to the leaf of
# the scan_en tree that serves most of the gate's own flops. Nothing is
# placed, so the change stays in the metal layers

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# scan flops reached from a gate's output through the clock buffers below it
proc gated_flops {net} {
  set flops {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    } elseif {![$master isBlock] && [is_repeater $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[gated_flops [$output getNet]]
        }
      }
    }
  }
  return $flops
}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set leaf_limit $::env(ECO_LEAF_LOADS_MAX)

# the scan_en tree, through its buffers
set tree [dict create [$scan_enable getName] 1]
set pending [list $scan_enable]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![is_repeater [$inst getMaster]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ![dict exists $tree [$output getName]]} {
      dict set tree [$output getName] 1
      lappend pending $output
    }
  }
}

# leaves: the nets on the scan flops' enables, each of which must be on the tree
set leaf_loads [dict create]
set leaf_place [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {![dict exists $tree [$net getName]]} {
    utl::error FLW 981 "[$inst getName] takes its scan enable from [$net getName], which scan_en does not drive"
  }
  if {![dict exists $leaf_loads [$net getName]]} {
    dict set leaf_loads [$net getName] [llength [loads $net]]
    set source [driver $net]
    dict set leaf_place [$net getName] [expr {$source eq "NULL" ? [list 0 0] : [center [$source getInst]]}]
  }
}
set leaf_start $leaf_loads

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != $::env(ECO_GATES)} {
  utl::error FLW 982 "[llength $gates] clock gates, expected $::env(ECO_GATES)"
}

set edit_report [open $::env(ECO_EDIT_REPORT) w]
puts $edit_report "gate\tfrom\tto\tflops\tflops_on_leaf\tdistance_um"
set dbu [$block getDbUnitsPerMicron]
set old_nets [dict create]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set enable [$gate findITerm SE]
  set old [$enable getNet]
  if {[dict exists $tree [$old getName]]} {
    utl::error FLW 983 "[$gate getName] already takes its test enable from the scan_en tree"
  }

  # candidate leaves, those serving most of the gate's flops first, then the
  # nearest; a leaf at its limit of loads is passed over
  set count [dict create]
  set flops [gated_flops [[$gate findITerm GCLK] getNet]]
  foreach flop $flops {
    dict incr count [[[$flop findITerm SE] getNet] getName]
  }
  set here [center $gate]
  set candidates {}
  dict for {leaf loads} $leaf_loads {
    set served [expr {[dict exists $count $leaf] ? [dict get $count $leaf] : 0}]
    lappend candidates [list $leaf $served [distance $here [dict get $leaf_place $leaf]]]
  }
  set candidates [lsort -integer -index 2 $candidates]
  set candidates [lsort -integer -decreasing -index 1 $candidates]
  set chosen ""
  foreach candidate $candidates {
    lassign $candidate leaf served span
    if {[dict get $leaf_loads $leaf] < $leaf_limit} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 984 "no scan_en leaf below $leaf_limit loads for [$gate getName]"
  }
  lassign $chosen leaf served span
  set net [$block findNet $leaf]

  # the top holds its enable leaves dont_touch against repair; the hold is
  # lifted for the connection alone
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $enable disconnect
  $enable connect $net
  $net setDoNotTouch $held
  dict incr leaf_loads $leaf
  dict set old_nets [$old getName] 1
  lappend eco_nets $old $net
  puts $edit_report [format "%s\t%s\t%s\t%d\t%d\t%.1f" [$gate getName] [$old getName] $leaf \
    [llength $flops] $served [expr {double($span) / $dbu}]]
}

# leaves that took gates, with their loads before and after
puts $edit_report "\nleaf\tloads_before\tloads_after"
dict for {leaf loads} $leaf_loads {
  if {$loads != [dict get $leaf_start $leaf]} {
    puts $edit_report "$leaf\t[dict get $leaf_start $leaf]\t$loads"
  }
}

# buffers of the old tree that drive nothing now stay in place, so that no
# cell of the released layout moves
puts $edit_report "\nbuffer_without_load\tmaster\tx_um\ty_um\tinput"
set unloaded 0
foreach name [lsort [dict keys $old_nets]] {
  set net [$block findNet $name]
  if {[llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set source [driver $net]
  if {$source eq "NULL"} {
    utl::error FLW 985 "$name lost its loads and has no driver"
  }
  set inst [$source getInst]
  lassign [$inst getLocation] x y
  set input [[$inst findITerm A] getNet]
  puts $edit_report [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$input getName]]
  incr unloaded
}
close $edit_report
utl::info FLW 986 "[llength $gates] clock gates moved to the scan_en tree, $unloaded buffers left without load"
