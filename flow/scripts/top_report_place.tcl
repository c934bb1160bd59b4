source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] top_test_controls.tcl]
source [file join [file dirname [info script]] report_place.tcl]
