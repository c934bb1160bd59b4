.PHONY: check-place-ibw_port check-place-ibw_port-bad

# legal macros and connected supplies after placement
check-place-ibw_port: $(PORT_RESULTS)/3_place.odb flow/scripts/check_place.tcl
	$(PORT_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/check_place.tcl) RUN_LOG_NAME_STEM=3_check

# the same check must refuse overlapping macros and a cut supply pin
check-place-ibw_port-bad: $(PORT_RESULTS)/3_place.odb flow/scripts/check_place.tcl flow/scripts/check_place_bad.tcl
	! $(PORT_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/check_place_bad.tcl) RUN_LOG_NAME_STEM=3_check_bad
	grep -q "overlap" $(PORT_LOGS)/3_check_bad.log
	grep -q "supply pins unconnected" $(PORT_LOGS)/3_check_bad.log
