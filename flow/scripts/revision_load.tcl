# release 3.1: the spliced DEF as the database that the flow's final report
# and GDS steps of the revision variant start from
foreach lef $::env(LOAD_LEFS) {
  read_lef $lef
}
read_def $::env(LOAD_DEF)
set_thread_count $::env(LOAD_THREADS)

# checks
set drc [drt::check_drc -output_file $::env(LOAD_DRC)]
set markers 0
foreach category [[ord::get_db_block] getMarkerCategories] {
  incr markers [$category getMarkerCount]
}
set antennas [check_antennas -report_file $::env(LOAD_ANTENNAS)]
set routed [design_is_routed -verbose]
utl::report "drc violations $markers, antenna violations $antennas, routed $routed"
if {$markers || $antennas || !$routed} {
  utl::error FLW 986 "the spliced layout fails its checks"
}

write_db $::env(LOAD_ODB)
