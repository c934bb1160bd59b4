source [file join [file dirname [info script]] gate_place.tcl]

# the trees behind the spine's clock gates are built first, on their own.
# the trees under the taps, which the flow builds next from CTS_ARGS, then
# see the gates' delay and their trees as the gates' insertion delay, and
# balance the free flops against them
set block [ord::get_db_block]
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend gated [$net getName]
  }
}
utl::info FLW 942 "[llength $gated] gated clock nets get their trees first"
if {[llength $gated]} {
  clock_tree_synthesis -clk_nets $gated
}
