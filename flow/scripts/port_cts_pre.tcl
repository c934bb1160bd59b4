# clock wires are estimated on M5, which carries the tree, in place of the
# platform's figure for thin layers
set_wire_rc -clock -layer M5

# the memories come off the clock while the tree is built, because as sinks
# they made the whole register tree about 20 ps slower; port_cts_post.tcl
# hangs them on the register tree
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::port_macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::port_macro_clock_pins $iterm
  }
}
foreach iterm $::port_macro_clock_pins {
  $iterm disconnect
}
utl::info FLW 931 "[llength $::port_macro_clock_pins] memory clock pins taken off [$clock_net getName]"

source [file join [file dirname [info script]] gate_place.tcl]
