set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the nets that clock the clock gates, by the gates' places. most flops sit
# behind a gate, so the free tree's own leaves are few and far between
set feeds {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict set feeds [$inst getName] [list $net {*}[centre [$inst getBBox]]]
  }
}
if {![dict size $feeds]} {
  utl::error FLW 935 "no clock gate to hang the memories on"
}

# each memory gets a buffer of its own, fed from the net that clocks the
# nearest clock gate and placed beside that gate. the gates are clocked
# about one buffer and a gate's delay before their flops, which the memory's
# buffer and wire take up. the long wire to the memory then hangs on the new
# buffer and not on the gate's net, whose other loads keep their slew
set memories {}
foreach iterm $::port_macro_clock_pins {
  dict lappend memories [[$iterm getInst] getName] $iterm
}
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set count 0
dict for {name pins} $memories {
  lassign [centre [[lindex $pins 0] getBBox]] x y
  set best ""
  set best_distance inf
  dict for {gate place} $feeds {
    lassign $place feed leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $feed
      set best_distance $distance
      set best_place [list $leaf_x $leaf_y]
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$count]
  set net [odb::dbNet_create $block memory_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # beside the gate; legalization finds the site
  $buffer setLocation [lindex $best_place 0] [lindex $best_place 1]
  $buffer setPlacementStatus PLACED
  utl::info FLW 932 [format "%s clocked from %s, %.1f um from its gate" $name [$best getName] [expr {$best_distance / double($dbu)}]]
  incr count
}

# an output that shares its net with inner loads gets a buffer of its own;
# the chain ends are such outputs, joined to their last flop by the stitch
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$count]
  set port_net [odb::dbNet_create $block port_net_$count]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [centre [$bterm getBBox]] x y
  $buffer setLocation $x [expr {min(max($y, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 933 "[$bterm getName] buffered from [$driver getName]"
  incr count
}

# the stitch moved the scan outputs off the nets that tied them low, and
# such a net keeps the port's name, which the written netlist would join to
# the port again
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    set name [string map {[ _ ] {}} [$net getName]]_inner
    utl::info FLW 934 "net [$net getName] renamed $name"
    $net rename $name
  }
}

global_connect
detailed_placement
if {$count > 0} {
  set_dont_touch [get_cells port_buffer_*]
}

# port budgets follow the built tree, so the constraints are read again;
# the later stages read them as written here
source [file join [file dirname [info script]] port_hold_margins.tcl]
read_port_constraints

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# an input that reaches the logic through one buffer or inverter keeps it.
# The timing repair would otherwise move loads onto the port's own net to
# win time (drain_ready lost its buffer so), so those nets are kept as they
# are and only their cell may be sized. Inputs that drive a flop directly,
# such as the scan inputs, stay open to hold repair
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(BUF|INV)} [$master getName]]} {
    continue
  }
  $net setDoNotTouch 1
  incr count
}
utl::info FLW 935 "$count input nets kept with their one buffer"

tighten_hold_targets
source [file join [file dirname [info script]] slvt_repair.tcl]
repair_timing_with_slvt
read_port_constraints
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
