set scripts [file dirname [info script]]
set block [ord::get_db_block]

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

# the spare cells come first, so that the stitch takes their flops into the
# spine's chains and the H-tree hangs them on a spine tap
source $scripts/spares.tcl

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
