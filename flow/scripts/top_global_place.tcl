set scripts [file dirname [info script]]
set block [ord::get_db_block]

# segment and drain ports drop straight onto partition pins 6 um away. Where
# rows lie in the margin between the die edge and the partitions, each port
# keeps its buffer there, right at its pin. Without such rows a buffer would
# sit in the spine strip, so the buffers are taken out and the nets held as
# plain wires.
set partition_bottom inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}]
  }
}
set margin_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $partition_bottom} {
    incr margin_rows
  }
}

set removed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$margin_rows > 0 || ![regexp {^(seg|drain)\d+_} [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  while {[llength [$net getITerms]] == 1} {
    set port_iterm [lindex [$net getITerms] 0]
    set buffer [$port_iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set far_net [[$buffer findITerm [expr {[$port_iterm isInputSignal] ? "Y" : "A"}]] getNet]
    foreach iterm [$far_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $far_net
    incr removed
  }
  $net setDoNotTouch 1
}
utl::info FLW 955 "$margin_rows rows in the south margin, $removed buffers taken off the partition port nets"

# the spine's chains are scan_in and scan_out 32 to 35 at the top, and the
# stitch script numbers its chains from 0, so those ports trade names with
# the first ones while it runs
proc swap_port_names {first count} {
  set block [ord::get_db_block]
  foreach direction {in out} {
    for {set index 0} {$index < $count} {incr index} {
      set low [$block findBTerm "scan_${direction}\[$index\]"]
      set high [$block findBTerm "scan_${direction}\[[expr {$first + $index}]\]"]
      $low rename "scan_${direction}_swap"
      $high rename "scan_${direction}\[$index\]"
      $low rename "scan_${direction}\[[expr {$first + $index}]\]"
    }
  }
}

swap_port_names $::env(SCAN_FIRST_CHAIN) $::env(SCAN_CHAINS)
source $scripts/scan_stitch.tcl
swap_port_names $::env(SCAN_FIRST_CHAIN) $::env(SCAN_CHAINS)

# timing repair would regroup the enable's leaves past their fanout
foreach net [$block getNets] {
  if {[string match scan_en_0_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

source $scripts/htree.tcl
