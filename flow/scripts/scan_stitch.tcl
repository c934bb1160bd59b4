set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc clock_source {net} {
  # back through clock gates and buffers to a port
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            break
          }
        }
        break
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_even {items parts} {
  set size [llength $items]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend pieces [lrange $items [expr {$part * $size / $parts}] [expr {($part + 1) * $size / $parts - 1}]]
  }
  return $pieces
}

proc serpentine {items band descending} {
  # rows of the given height, every other row backwards
  set rows {}
  foreach item $items {
    dict lappend rows [expr {int([lindex $item 1] / $band)}] $item
  }
  set order {}
  set backwards 0
  foreach row [lsort -integer {*}[expr {$descending ? "-decreasing" : "-increasing"}] [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {$backwards} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set backwards [expr {!$backwards}]
  }
  return $order
}

# scan flops by clock domain
set domains {}
set sources {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $sources $key]} {
    dict set sources $key [clock_source $clock_net]
  }
  set domain [dict get $sources $key]
  if {$domain eq ""} {
    utl::error FLW 921 "no clock port found for [$inst getName]"
  }
  dict lappend domains $domain [list {*}[location $inst] $inst]
}
if {[dict size $domains] > $chain_count} {
  utl::error FLW 922 "[dict size $domains] clock domains for $chain_count chains"
}

# chains shared among the domains by flop count, one at least each
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
set shares {}
set given 0
dict for {domain flops} $domains {
  set share [expr {max(1, int(double($chain_count) * [llength $flops] / $total))}]
  dict set shares $domain $share
  incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict map {domain flops} $domains {llength $flops}]] 0]
dict incr shares $largest [expr {$chain_count - $given}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc gated {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}
}

proc by_clock_branch {order} {
  # the flops of one clock gate follow one another, at the place of the
  # first, so that few shift paths cross between gated branches, whose
  # skew took most of the hold buffers. the first and the last flop are
  # ungated ones, so that scan_in and scan_out meet the root's latency; a
  # gated first flop, clocked 44 ps after the reference at FF, left the
  # functional scan_in no window between hold and setup at 800 ps
  set groups [dict create]
  foreach inst $order {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set result [concat {*}[dict values $groups]]
  for {set position [expr {[llength $result] - 1}]} {$position >= 0} {incr position -1} {
    set inst [lindex $result $position]
    if {![gated $inst]} {
      set result [concat [lreplace $result $position $position] [list $inst]]
      break
    }
  }
  for {set position 0} {$position < [llength $result] - 1} {incr position} {
    set inst [lindex $result $position]
    if {![gated $inst]} {
      set result [concat [list $inst] [lreplace $result $position $position]]
      break
    }
  }
  return $result
}

# each chain runs down the west half of its strip and back up the east half,
# so that both ends lie near the spine edge
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(2.16 * $dbu)}]
set chains {}
dict for {domain flops} $domains {
  foreach strip [split_even [lsort -integer -index 0 $flops] [dict get $shares $domain]] {
    lassign [split_even $strip 2] west east
    set order [concat [serpentine $west $band 1] [serpentine $east $band 0]]
    lappend chains [by_clock_branch [lmap item $order {lindex $item 2}]]
  }
}

# a synchronizer's second stage follows its first, so that no chain ends on
# the first stage and the first stage drives nothing else
foreach first_stage [$block getInsts] {
  set name [$first_stage getName]
  if {![string match *sync*first* $name] || ![string match SDFH* [[$first_stage getMaster] getName]]} {
    continue
  }
  set second_stage [$block findInst [regsub {first} $name second]]
  if {$second_stage eq "NULL"} {
    utl::error FLW 923 "no second stage for $name"
  }
  set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $second_stage}]
  set chains [lmap chain $chains {
    set position [lsearch -exact $chain $first_stage]
    expr {$position < 0 ? $chain : [linsert $chain [expr {$position + 1}] $second_stage]}
  }]
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_input_net {port} {
  # past the port buffers that the flow put in
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$port getName]]
    $port connect $net
  }
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [output_net $inst Y "[$port getName]_buffered"]
  }
  return $net
}

proc port_tie_load {port} {
  # the pin that a tie cell drives on the way to an output port, through
  # port buffers; returns {pin tie_net}, pin being an iterm or the port
  set load $port
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list $load $net]
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return [list $load $net]
    }
    set load [$inst findITerm A]
    if {$load eq "NULL"} {
      utl::error FLW 927 "[$port getName] is driven by [$inst getName], not by a tie cell"
    }
    set net [$load getNet]
  }
  return [list $load NULL]
}

# stitch, chain n from scan_in[n] to scan_out[n]
set index 0
foreach chain $chains {
  set input_port [$block findBTerm "scan_in\[$index\]"]
  set output_port [$block findBTerm "scan_out\[$index\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    utl::error FLW 924 "no scan_in or scan_out port for chain $index"
  }
  set net [port_input_net $input_port]
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN "scan_link_${index}_$position"]
    incr position
  }

  # the tie-off of the output goes, and the last flop drives the port
  lassign [port_tie_load $output_port] load tie_net
  $load disconnect
  $load connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 925 "scan chain $index: [llength $chain] flops"
  incr index
}

proc cluster {items size} {
  # groups of at most size items, in columns by x and then by y
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set result {}
  foreach column [split_even [lsort -integer -index 0 $items] $columns] {
    set sorted [lsort -integer -index 1 $column]
    set parts [expr {([llength $sorted] + $size - 1) / $size}]
    if {$parts > 0} {
      lappend result {*}[split_even $sorted $parts]
    }
  }
  return $result
}

# scan enable buffer tree, leaves of 24 flops and branches of 12 leaves,
# in place of any buffering that placement gave the enable
set enable_net [port_input_net [$block findBTerm scan_en]]
set sinks {}
set old_nets {}
foreach chain $chains {
  foreach inst $chain {
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net ne $enable_net} {
      dict set old_nets [$net getName] 1
    }
    $iterm disconnect
    lappend sinks [list {*}[location $inst] $iterm]
  }
}
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set level 0
foreach size {24 12} {
  set drivers {}
  set number 0
  foreach group [cluster $sinks $size] {
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$number"]
    set net [odb::dbNet_create $block "scan_en_${level}_$number"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
      set x [expr {$x + [lindex $item 0]}]
      set y [expr {$y + [lindex $item 1]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $enable_net
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr number
  }
  set sinks $drivers
  incr level
}

# buffers left without loads go, back to the enable net
set removed 0
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && $net ne $enable_net && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
utl::info FLW 926 "scan enable tree: [llength $sinks] branch buffers, $removed earlier buffers removed"
global_connect
