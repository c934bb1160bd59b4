# threshold swaps toward SLVT on the paths that miss setup at SS with the
# parasitics that sign-off extracted. A swap keeps each cell's footprint and
# pins, so no wire changes. The flow's last repair stopped short of these
# paths on this layout, because a shift path to a partition, which
# extraction later showed met, missed by more than 4% of the period on the
# router's estimates. The descriptor outputs get a wider margin, because the
# flat check times them from the tile's mean clock, which comes before the
# spine's
set setup_margin $::env(ECO_SETUP_MARGIN)
set east_margin $::env(ECO_EAST_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# data cells of a path, from its end back to its launch
proc path_data_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set library_cell [get_lib_cells -of_objects $cell]
    if {[get_property $library_cell is_sequential] || [get_property $library_cell is_macro]} {
      break
    }
    lappend cells $cell
  }
  return $cells
}

proc end_margin {path_end} {
  set pin [get_property $path_end endpoint]
  if {[$pin is_top_level_port] && [string match desc_data* [get_full_name $pin]]} {
    return $::east_margin
  }
  return $::setup_margin
}

proc swap_master {cell from to} {
  set master [get_property $cell ref_name]
  if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" swapped]} {
    return 0
  }
  replace_cell $cell $swapped
  return 1
}

set east_start [find_timing_paths -path_delay max -corner slow -to [get_ports desc_data*] -group_path_count 1]
utl::info FLW 984 "descriptor outputs at [format %.2f [get_property $east_start slack]] ps before the swaps"

# each round takes every end short of its margin and swaps the RVT and LVT
# cells of its worst path
set swapped [dict create]
for {set round 0} {$round < 8} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 \
    -slack_max $east_margin]
  set changed 0
  foreach path_end $ends {
    if {[get_property $path_end slack] >= [end_margin $path_end]} {
      continue
    }
    foreach cell [path_data_cells $path_end] {
      set name [get_full_name $cell]
      if {[dict exists $swapped $name] || [[[ord::get_db_block] findInst $name] isDoNotTouch]} {
        continue
      }
      set master [get_property $cell ref_name]
      if {[swap_master $cell R SL] || [swap_master $cell L SL]} {
        dict set swapped $name $master
        incr changed
      }
    }
  }
  utl::info FLW 985 "round $round: [llength $ends] ends within $east_margin ps, $changed cells swapped"
  if {$changed == 0} {
    break
  }
}

# a swap that takes a hold path below its margin at FF goes back
set restored 0
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 400 -endpoint_path_count 1 \
                    -slack_max $hold_margin] {
  foreach cell [path_data_cells $path_end] {
    set name [get_full_name $cell]
    if {[dict exists $swapped $name]} {
      replace_cell $cell [dict get $swapped $name]
      dict unset swapped $name
      incr restored
    }
  }
}

dict for {name master} $swapped {
  utl::info FLW 986 "$name $master -> [get_property [get_cells $name] ref_name]"
}
utl::info FLW 987 "[dict size $swapped] cells swapped to SLVT, $restored restored for hold"
foreach corner $::env(CORNERS) {
  utl::info FLW 988 [format "%s: setup %.2f ps, hold %.2f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
set east_end [find_timing_paths -path_delay max -corner slow -to [get_ports desc_data*] -group_path_count 1]
utl::info FLW 989 "descriptor outputs at [format %.2f [get_property $east_end slack]] ps after the swaps"
