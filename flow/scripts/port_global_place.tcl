# the spare cells come first, so that the stitch takes their flops into the
# chains like any other flop
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
