# the edit of release 3.1's ECO stage on the top, which ran at commit a683da1
# as flow/scripts/top_eco_hold.tcl. Its cells and paths are those of that
# layout, so make no longer runs it
# the flat tile times the east ports from the tile's mean clock, which comes
# before the spine's, and picks the register nearest that mean as its
# reference, which moves by a few ps from one extraction to the next. Two
# verdict paths missed hold at SS there by up to 1.4 ps, and the worst
# descriptor output had 0.8 ps of setup. The edit swaps threshold voltages
# alone, which keeps each cell's footprint and pins, so no wire changes

# data cells of a path, from its end back to its launch
proc path_data_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      break
    }
    lappend cells $cell
  }
  return $cells
}

proc swap_threshold {cell from to} {
  set master [get_property $cell ref_name]
  if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" swapped]} {
    utl::error FLW 981 "[get_full_name $cell] is $master, not a ${from} cell"
  }
  replace_cell $cell $swapped
  utl::info FLW 982 "[get_full_name $cell] $master -> $swapped"
}

# verdict_data[46] reaches arrive[4] and arrive[5] through one inverter and
# a gate for each. The gates also carry verdict_valid, whose setup is short,
# so the inverter before them goes from SLVT to RVT
set hold_end [find_timing_paths -path_delay min -corner slow \
  -to [get_pins {u_spine.u_verdict.arrive\[5\]$_SDFF_PP0_/D}]]
set inverter [lindex [path_data_cells $hold_end] 1]
swap_threshold $inverter SL R

# the repeaters and the inverter of desc_data[48] go from LVT to SLVT
set setup_end [find_timing_paths -path_delay max -corner slow -to [get_ports {desc_data[48]}]]
foreach cell [path_data_cells $setup_end] {
  if {[string match *_ASAP7_75t_L [get_property $cell ref_name]]} {
    swap_threshold $cell L SL
  }
}

foreach corner $::env(CORNERS) {
  foreach pin [list [get_pins {u_spine.u_verdict.arrive\[4\]$_SDFF_PP0_/D}] \
                 [get_pins {u_spine.u_verdict.arrive\[5\]$_SDFF_PP0_/D}] [get_ports {desc_data[48]}]] {
    report_checks -to $pin -path_delay min_max -corner $corner -format end
  }
}
