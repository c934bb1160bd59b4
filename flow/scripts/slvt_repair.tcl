# SLVT is barred from the logic until the tree is built. The setup repair
# after the tree may then swap cells of failing paths to SLVT, which keeps
# the leakage of the faster cells to the paths that need them. Flops, clock
# gates, delay cells and the weakest sizes stay barred, and the bar returns
# once the repair is done
proc slvt_repair_cells {} {
  set cells {}
  foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
    set name [get_name $cell]
    if {[regexp {x1p|xp|^(SDF|ICG|DFF|DHL|DLL|HB|TAP|FILL|DECAP|TIE)} $name]} {
      continue
    }
    lappend cells $cell
  }
  if {![llength $cells]} {
    utl::error FLW 940 "no SLVT cell found for the repair"
  }
  return $cells
}

proc repair_timing_with_slvt {} {
  set cells [slvt_repair_cells]
  unset_dont_use $cells
  utl::info FLW 941 "[llength $cells] SLVT cells open to the repair after the tree"
  repair_timing_helper
  set_dont_use $cells
}
